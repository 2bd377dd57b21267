# ---------------------------------------------------------------------------
# setup.tcl  Session layer top layout settings by stage
# ---------------------------------------------------------------------------

set level         seq_top
set build_dir     build/seq_top
set func_sdc      flow/sdc/seq_top_func.sdc
if {[info exists ::env(LAYOUT_DIR)]} {
  set build_dir $::env(LAYOUT_DIR)
}

# The top routes M1 to M7, and crosses a slice only on M7
set signal_layers M2-M7
set clock_layers  M4-M7

source flow/lib/platform.tcl
set level_macros $top_macros
source flow/lib/setup.tcl

# Slice abstract and timing view
set slice_views   build/seq_slice/views
if {[info exists ::env(SLICE_VIEWS)]} {
  set slice_views $::env(SLICE_VIEWS)
}
set slice_lef     $slice_views/seq_slice.lef
read_liberty      $slice_views/seq_slice_ss.lib

# ===========================================================================
# Floorplan
# ===========================================================================
set site_name     asap7sc7p5t
set core_margin   2.16

# Bands and channels, widths in um
set west_band     75.60
set south_band    58.32
set east_band     54.00
set bus_channel   73.66
set port_channel  8.64

# Slices stand on an 8.64 um grid in y, where their M4 and M6 pins meet the
# top's tracks and rows. Stacked slices are the least whole number of steps
# apart, which leaves a plain channel under 8.64 um.
set slice_grid    8.64

# Slice places: column (0 west leg, 1 south leg east), row from the south,
# orientation
set slice_places {
  0 {0 2 R0}
  1 {0 1 R0}
  2 {0 0 R0}
  3 {1 0 R0}
}

# Plain channels between stacked slices, from south to north, as boxes in
# database units
proc plain_channels {} {
  set block    [ord::get_db_block]
  set channels {}
  foreach {lower upper} {2 1 1 0} {
    set lower_box [[$block findInst u_slice$lower] getBBox]
    set upper_box [[$block findInst u_slice$upper] getBBox]
    lappend channels [list [$lower_box xMin] [$lower_box yMax] [$lower_box xMax] [$upper_box yMin]]
  }
  return $channels
}
set channel_layers {M2 M3 M4 M5 M6}

# Template memories: stacked at the west edge, pins facing east
set memory_halo   2.16
set memory_gap    4.32

# Pins
set west_pins     {host_* time_* scan_* core_clk ring_clk core_rst_n ring_rst_n}
set south_pins    {ring_in_* ring_out_*}
set pin_layers_h  {M4 M6}
set pin_layers_v  {M5 M7}
set pin_depth     0.3
set notch_setback 0.1

# ===========================================================================
# Scan
# ===========================================================================
# Flip-flops and their scan twins, and the top's own chains of each clock
set scan_pairs    {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_exclude  *meta_q*
set scan_chains   {core_clk {16} ring_clk {17}}
set scan_enable   scan_en

# ===========================================================================
# Power grid
# ===========================================================================
# Bumps of each rail on a 50 um square, VSS offset by half a pitch in both
# directions. M9 and M8 straps run through every bump of their net.
set bump_pitch    50.0
set bump_origin   {25.0 25.0}
set bump_pad      16.0
# M8 and M9 straps at the kit's widest, 2 um
set mesh_width    2.0
set m7_width      0.544
set m7_pitch      21.6
set m5_width      0.12
set m5_pitch      10.8
set m6_width      0.288
set m6_pitch      10.8

# ===========================================================================
# Placement
# ===========================================================================
set tap_cell      TAPCELL_ASAP7_75t_R
set tap_distance  25
set place_density 0.50
set wire_limit    150

# Units whose per-slice stages are fenced beside their slice, and the depth
# of each slice's column of stages in um
set stage_units   {u_split u_merge u_time u_tmpl}
set stage_depth   24.0

# ===========================================================================
# Clock tree
# ===========================================================================
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_root    BUFx16f_ASAP7_75t_SL
set hold_margin   10
# Common trunk of the top's own sinks at the core clock pin
set trunk_cell    BUFx12f_ASAP7_75t_SL
set trunk_count   12

# ===========================================================================
# Routing
# ===========================================================================
set route_iterations 12

# ===========================================================================
# Repeater plan
# ===========================================================================
# Nets whose pins span over plan_length um (half perimeter), with at most
# plan_fanout loads, get a repeater every plan_spacing um of their route
# through the free bands, on a grid of plan_pitch that keeps plan_clearance
# from blocks and row ends. A grid point's cost doubles once plan_capacity
# planned nets pass it, which spreads a bus over the width of its band.
set plan_length    150
set plan_fanout    64
set plan_spacing   100
set plan_pitch     5.4
set plan_clearance 1.0
set plan_capacity  40
set plan_buffer    BUFx8_ASAP7_75t_SL
# After each stage's setup repair, a net with a load hop_limit um or more
# from its driver, across a slice, memory or channel, is planned anew
# (wire_plan.tcl, long hops).
set hop_limit      150
set hop_edge       2.16
