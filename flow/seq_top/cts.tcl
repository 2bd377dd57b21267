# ---------------------------------------------------------------------------
# cts.tcl  Session layer top clock trees and timing repair
# ---------------------------------------------------------------------------

source flow/seq_top/setup.tcl
source flow/seq_top/reports.tcl
source flow/seq_top/wire_plan.tcl

# Corners
# SS and FF, each with the slice view of its own corner, whose clock pins
# carry the slice's insertion delay at that corner. The template memories
# have a typical view only, which both corners share.
foreach lib [cell_libs FF] {
  read_liberty $lib
}
read_liberty $slice_views/seq_slice_ff.lib
set_mode func
foreach {scene corner} {ss SS ff FF} {
  define_scene $scene -mode func -liberty [concat [cell_libs $corner] [macro_libs $level_macros] \
    [list $slice_views/seq_slice_$scene.lib]]
}

load_stage 5_place
set_wire_rc -signal -layer M5
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ===========================================================================
# Clock trees
# ===========================================================================
# Common trunk
# Every path between two of the top's registers pays the 5% derates on both
# clock branches from the point where they part. The tree builder parted
# the west band's branch from the far stages' about 140 ps below the root
# at SS (17.5 ps of reconvergence credit on run r12), and then padded each
# branch with its own delay buffers, since the top's registers must come
# about 370 ps after the slices' clock pins. Here all the top's own sinks
# of core_clk (registers, clock gates, memories, spares) hang below a chain
# of trunk_count buffers at the clock pin, which only the slices' pins
# bypass, so those paths share about 200 ps more of the tree (44 ps of
# credit on run r16). The ring clock's paths have several ns in hand.
set port   [$block findBTerm core_clk]
set sinks  {}
foreach iterm [[$port getNet] getITerms] {
  if {[[[$iterm getInst] getMaster] getName] ne "seq_slice"} {
    lappend sinks [get_pins [$iterm getName]]
  }
}
set box    [$port getBBox]
set trunk_x [expr {double([$box xMax]) / $dbu + 6.0}]
set trunk_y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
for {set step 1} {$step <= $trunk_count} {incr step} {
  set name   core_clk_trunk_$step
  set buffer [insert_buffer -buffer_cell $trunk_cell -load_pins $sinks -buffer_name $name -net_name $name \
    -location [list [expr {$trunk_x + $step}] $trunk_y]]
  set_dont_touch $buffer
}
puts "cts: [llength $sinks] sinks of core_clk below a trunk of $trunk_count buffers"
detailed_placement

# Memory clock pins off the macro tree
# The tree builder puts memories and slices on one tree of their own. Each
# template memory's clock pin is moved behind a buffer of its own at the
# pin, whose input the builder takes as a sink among the registers around
# it, so the memory is clocked with the top's registers.
set memory_buffer BUFx12_ASAP7_75t_SL
set memory 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $top_macros} continue
  set iterm [$inst findITerm clk]
  lassign [$iterm getAvgXY] -> x y
  set name   clkmem_$memory
  set buffer [insert_buffer -buffer_cell $memory_buffer -load_pins [get_pins [$iterm getName]] \
    -buffer_name $name -net_name $name -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]]
  set_dont_touch $buffer
  incr memory
}
puts "cts: $memory memories clocked through buffers of their own"
detailed_placement

# Trees
# Each slice's clock pins are sinks whose insertion delay the slice view
# gives as its clock tree path, so the builder reaches them that much ahead
# of the top's registers. A clock path slew limit of 55 ps at SS keeps the
# clock pins under 60 ps at TT once the clock nets are routed.
set clock_slew 55
set_max_transition -clock_path $clock_slew [all_clocks]
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root

# Slice pin buffers
# With the trunk, the builder left the buffer that drives each slice's
# core_clk pin 50 to 60 um from it, and on run r16 the router took slice
# 3's wire round by M7 for 209 um, which left 106 ps of slew at the pin on
# extracted wires. A buffer that drives a slice's clock pin alone is put
# beside the pin, on the side away from the slice.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "seq_slice"} continue
  foreach clock {core_clk ring_clk} {
    set iterm  [$inst findITerm $clock]
    set driver ""
    set loads  0
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      } else {
        incr loads
      }
    }
    if {$driver eq "" || $loads != 1} {
      error "cts: [$inst getName]/$clock is not driven by a buffer of its own"
    }
    lassign [$iterm getAvgXY] -> x y
    set x [expr {$x + ([$inst getOrient] eq "MY" ? 2 : -2) * $dbu}]
    lassign [$driver getLocation] old_x old_y
    $driver setLocation $x $y
    puts [format "cts: %s %s pin buffer moved %.1f um to the pin" [$inst getName] $clock \
      [expr {double(abs($old_x - $x) + abs($old_y - $y)) / $dbu}]]
  }
}
detailed_placement

# Port delays count from the registers' mean clock arrival once the tree
# stands, so the constraints are read again on estimated wires.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc -mode func $func_sdc
set_propagated_clock [all_clocks]
group_slices

estimate_parasitics -placement
report_balance "cts, tree"

# Trim at the slice pins
# The builder reaches the slices' core_clk pins early by their insertion
# delay, but their ring_clk pins about 100 ps earlier than that at SS.
# Buffers in series at a slice pin take up what stays early by more than
# half a buffer's delay (about 30 ps each at SS, with their wire), judged
# at SS. A pin that comes late is left as it is.
set trim_buffer BUFx2_ASAP7_75t_R
set trim_most   8
foreach clock {core_clk ring_clk} {
  set times [register_arrivals $clock ss]
  set mean  [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "seq_slice"} continue
    set slice [$inst getName]
    set pin   [get_pins $slice/$clock]
    lassign [[$inst findITerm $clock] getAvgXY] -> x y
    set side  [expr {[$inst getOrient] eq "MY" ? 2.0 : -2.0}]
    set count 0
    set step  30.0
    while {$count < $trim_most} {
      set offset [expr {[clock_arrival $pin ss] + [view_insertion ss $clock [clock_slew $pin ss]] - $mean}]
      if {$count > 0} {
        set step [expr {$offset - $before}]
      }
      if {$offset > -$step / 2} break
      set before $offset
      set name   ${clock}_trim_$slice
      set buffer [insert_buffer -buffer_cell $trim_buffer -load_pins $pin -buffer_name $name -net_name $name \
        -location [list [expr {double($x) / $dbu + $side}] [expr {double($y) / $dbu}]]]
      set_dont_touch $buffer
      estimate_parasitics -placement
      incr count
    }
    set offset [expr {[clock_arrival $pin ss] + [view_insertion ss $clock [clock_slew $pin ss]] - $mean}]
    puts [format "cts: %s %s %d trim buffers, %+.1f ps from the top's mean at SS" $slice $clock $count $offset]
  }
}
detailed_placement
estimate_parasitics -placement
report_balance "cts, trimmed"
report_groups "cts, before repair"

# ===========================================================================
# Useful skew
# ===========================================================================
# A leaf whose registers' inputs miss while their outputs keep slack in hand
# (slice 3's far stages, about 700 um from the west band) gets its clock
# later, through buffers in series ahead of those registers' clock pins. The
# delay brings the inputs up to the target or takes the outputs down to it,
# whichever is less, in buffers of about skew_step each at SS on estimated
# wires. The extracted wires of the routed top came out about 60 ps slower
# than these estimates on such paths, hence the target. The delay must also
# leave the inputs' hold at FF its margin: on a trial without that bound, a
# stage's payload registers got 100 ps more than its control registers, and
# hold repair then put 146 ps of buffers on the payload inputs.
set skew_buffer BUFx4_ASAP7_75t_SL
set skew_target 60.0
set skew_step   20.0
set skew_step_ff 15.0
set skew_most   8

proc pin_slack {inst pin_name} {
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    return ""
  }
  return [get_property [get_pins [$iterm getName]] slack_max]
}

estimate_parasitics -placement
set skew_leaves {}
foreach net [$block getNets] {
  if {![string match clknet_leaf_* [$net getName]]} continue
  set pins  {}
  set late  1e9
  set early 1e9
  set hold  1e9
  set sum_x 0
  set sum_y 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
    set inst   [$iterm getInst]
    set input  [pin_slack $inst D]
    set output [pin_slack $inst QN]
    if {$input eq "" || $output eq ""} continue
    set hold  [expr {min($hold, [get_property [get_pins [[$inst findITerm D] getName]] slack_min])}]
    lappend pins [get_pins [$iterm getName]]
    set late  [expr {min($late, $input)}]
    set early [expr {min($early, $output)}]
    lassign [$iterm getAvgXY] -> x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  if {[llength $pins] == 0 || $late >= 0} continue
  set delay [expr {min($skew_target - $late, $early - $skew_target)}]
  set count [expr {min($skew_most, int($delay / $skew_step), int(($hold - $hold_margin) / $skew_step_ff))}]
  if {$count < 1} continue
  lappend skew_leaves [list [$net getName] $pins $count $late $early $hold \
    [list [expr {$sum_x / [llength $pins] / $dbu}] [expr {$sum_y / [llength $pins] / $dbu}]]]
}

set skew_buffers 0
set skew_done    {}
foreach leaf $skew_leaves {
  lassign $leaf net_name pins count late early hold location
  set before [clock_arrival [lindex $pins 0] ss]
  for {set step 1} {$step <= $count} {incr step} {
    set name   ${net_name}_skew_$step
    set buffer [insert_buffer -buffer_cell $skew_buffer -load_pins $pins -buffer_name $name -net_name $name \
      -location $location]
    set_dont_touch $buffer
    incr skew_buffers
  }
  lappend skew_done [list $net_name [llength $pins] $count $late $early $hold $before [lindex $pins 0]]
}
detailed_placement
estimate_parasitics -placement
foreach leaf $skew_done {
  lassign $leaf net_name registers count late early hold before pin
  puts [format "cts: skew %s %d registers, inputs %.1f ps, outputs %.1f ps, hold %.1f ps, %d buffers, %+.1f ps at SS" \
    $net_name $registers $late $early $hold $count [expr {[clock_arrival $pin ss] - $before}]]
}
puts "cts: $skew_buffers skew buffers on [llength $skew_leaves] leaves"
report_balance "cts, skewed"
report_groups "cts, skewed"

# ===========================================================================
# Repair
# ===========================================================================
estimate_parasitics -placement
repair_design -max_wire_length $wire_limit
detailed_placement

estimate_parasitics -placement
repair_timing -setup
plan_hops hop_cts
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# ===========================================================================
# Reports
# ===========================================================================
estimate_parasitics -placement
foreach scene {ss ff} {
  report_clock_skew -scenes $scene
  report_clock_latency -scenes $scene
}
report_balance cts
report_groups cts
report_checks -path_delay max -group_path_count 20 -format end
report_checks -path_delay min -group_path_count 20 -format end
report_checks -path_delay max -group_path_count 10 > $build_dir/6_1_cts_paths.txt
report_checks -path_delay min -group_path_count 10 > $build_dir/6_1_cts_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

save_stage 6_1_cts
