# ---------------------------------------------------------------------------
# place.tcl  Session layer top repeater plan, port buffers and design repair
# ---------------------------------------------------------------------------

source flow/seq_top/setup.tcl
load_stage 5_1_global

# The top's long wires are routed on M4 to M7, not on the lower layers that
# the platform's estimate averages, so estimates take M5's values.
set_wire_rc -signal -layer M5
set block [ord::get_db_block]

# The timing-driven global placement buffered nets on Steiner trees over
# the slices, and legalization put those buffers at the slices' edges. They
# are taken out, and the plan buffers their nets anew.
set placement_buffers [get_cells -quiet rebuffer*]
puts "place: [llength $placement_buffers] buffers of the global placement taken out"
if {[llength $placement_buffers] > 0} {
  remove_buffers $placement_buffers
}

# Repeaters of the long nets along the bands, legalized
source flow/seq_top/wire_plan.tcl
plan_repeaters [plan_long_nets] $plan_buffer $plan_spacing plan
detailed_placement

# Port buffers and design repair
# Wires are cut every 150 um at most, for the hops of slice 3's buses, which
# run 400 to 600 um from stage to stage.
buffer_ports
estimate_parasitics -placement
repair_design -max_wire_length $wire_limit

# Legal placement and setup repair
detailed_placement
estimate_parasitics -placement
repair_timing -setup
plan_hops hop_place
detailed_placement
improve_placement
check_placement -verbose

# ===========================================================================
# Reports
# ===========================================================================
# Paths into and out of the slices are reported apart from the top's own,
# since their far ends are the slices' timing views.
set slices [get_cells -filter "ref_name == seq_slice" *]
group_path -name into_slices -to   $slices
group_path -name from_slices -from $slices

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 20 -format end
report_checks -path_delay max -group_path_count 10 > $build_dir/5_place_paths.txt
report_design_area

save_stage 5_place
