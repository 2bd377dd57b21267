# ---------------------------------------------------------------------------
# setup.tcl  Port slice layout settings by stage
# ---------------------------------------------------------------------------

set level         seq_slice
set build_dir     build/seq_slice
set func_sdc      flow/sdc/seq_slice_func.sdc
if {[info exists ::env(LAYOUT_DIR)]} {
  set build_dir $::env(LAYOUT_DIR)
}

# Slices route M1 to M6, with clocks from M4 up
set signal_layers M2-M6
set clock_layers  M4-M6

source flow/lib/platform.tcl
set level_macros $slice_macros
source flow/lib/setup.tcl

# ===========================================================================
# Floorplan
# ===========================================================================
set site_name        asap7sc7p5t
set utilization      0.63
set core_margin      2.16
set band_height      30.0
set bank_channel     12.0
set index_channel    10.0
set east_width       20.0
set west_min_width   30.0
set macro_halo       1.08

# Core width that 63% gave on the RTL of commit f54e547, frozen so that the
# top's die stays put
set core_width_frozen 296.298

# Pins: host side west, exchange on the northern half of the east edge
set pin_layers       {M4 M6}
set west_pins        {host_* time_* tmpl_* ring_* scan_* core_clk ring_clk core_rst_n ring_rst_n}
set east_pins        {tcp_tx_* tcp_rx_*}

# ===========================================================================
# Scan
# ===========================================================================
# Flip-flops and their scan twins, and the chains of each clock
set scan_pairs       {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_exclude     *meta_q*
set scan_chains      {core_clk {0 1 2} ring_clk {3}}
set scan_enable      scan_en

# ===========================================================================
# Placement
# ===========================================================================
set tap_cell         TAPCELL_ASAP7_75t_R
set tap_distance     25
# Between the bank rows the read aligner and the repair and hold buffers
# at the memories' pins crowd the routing. At 0.55, 35% of the slice asked
# for more than detailed routing can fill (143% at worst) and the router
# left 2,134 violations there; 0.52 leaves 25% (134%), which routes clean.
set place_density    0.52
