# ---------------------------------------------------------------------------
# route.tcl  Session layer top routing, fill and final layout
# ---------------------------------------------------------------------------
# One stage a session (ROUTE_STAGE: groute, route, reroute, eco or final),
# each from the database of the stage before.

set route_stage $::env(ROUTE_STAGE)
set stages      {groute {6_1_cts 6_2_groute} route {6_2_groute 6_3_route} reroute {6_3_route 6_4_reroute}
                 eco {6_4_reroute 6_5_eco} final {6_5_eco 6_final}}
lassign [dict get $stages $route_stage] previous_stage this_stage

source flow/seq_top/setup.tcl
source flow/seq_top/reports.tcl
source flow/seq_top/wire_plan.tcl

# Slow and fast corners, each with its own slice view. The stages that
# repair hold on extracted wires, eco and final, also time the scan shift
# mode, whose open clock gates and 10 fF output loads give it hold ends and
# slews of its own: on run r40 the final stage's hold ECO, timing the
# functional mode alone, left -3.4 ps of hold at FF in shift mode from the
# input host_rx_tready to u_merge.out_valid_q, and the eco stage's repair
# left two output buffers over the slew limit at SS in shift mode.
foreach lib [cell_libs FF] {
  read_liberty $lib
}
read_liberty $slice_views/seq_slice_ff.lib
set modes [expr {$route_stage in {eco final} ? {func shift} : {func}}]
set mode_sdc [dict create func $func_sdc shift flow/sdc/seq_top_shift.sdc]
set mode_suffix [dict create func "" shift _shift]
foreach mode $modes {
  set_mode $mode
  foreach {scene corner} {ss SS ff FF} {
    define_scene $scene[dict get $mode_suffix $mode] -mode $mode -liberty [concat [cell_libs $corner] \
      [macro_libs $level_macros] [list $slice_views/seq_slice_$scene.lib]]
  }
}
set_mode func

# The tree stands, so port delays count from the registers' mean arrival.
set ::clock_tree_built 1
load_stage $previous_stage
set_wire_rc -signal -layer M5

# Constraints read again on the parasitics at hand, which choose the
# register that port delays count from
proc read_constraints {} {
  foreach mode $::modes {
    set_mode $mode
    read_sdc -mode $mode [dict get $::mode_sdc $mode]
    set_propagated_clock [all_clocks]
    group_slices
  }
  set_mode func
}

# ===========================================================================
# Clock trim at the slice pins
# ===========================================================================
# Port delays count from the top registers' mean clock arrival, and each
# slice's own budgets from its registers' mean, so a slice's registers must
# be clocked at the top's mean. The tree's stage trims the slice pins to it
# on placement estimates. On the global routes of run r40 the top's own tree
# came out 135 ps later at SS, while the core_clk pins of slices 0 and 1,
# near the clock port, kept their arrival: their registers stood 118 and
# 131 ps before the top's mean (125 and 134 ps on the extracted wires of
# the final stage), so the inputs into them and, once hold repair at FF had
# delayed their outputs, the outputs out of them missed setup at SS.
# Each slice pin whose registers come more than half a trim buffer before
# the mean at SS gets as many trim buffers in series, beside the pin, as its
# offset asks for: on the global routes before their repair, and again on
# the extracted wires of the routed top before the hold ECO. A pin that
# comes late is left as it is.
set trim_buffer BUFx2_ASAP7_75t_R
set trim_step   30.0
set trim_most   8

# Offset of each slice's registers from the top registers' mean at a scene,
# in ps, by slice pin
proc slice_offsets {scene} {
  set offsets [dict create]
  foreach clock {core_clk ring_clk} {
    set times [register_arrivals $clock $scene]
    set mean  [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    foreach slice [lsort [lmap cell [get_cells -filter "ref_name == seq_slice" *] { get_full_name $cell }]] {
      set pin [get_pins $slice/$clock]
      dict set offsets $slice/$clock \
        [expr {[clock_arrival $pin $scene] + [view_insertion $scene $clock [clock_slew $pin $scene]] - $mean}]
    }
  }
  return $offsets
}

# Trim buffers that each early pin asks for, by pin, from the offsets at
# SS and the delay of one buffer
proc slice_trims {offsets} {
  set trims [dict create]
  dict for {pin offset} $offsets {
    if {$offset > -$::trim_step / 2} continue
    dict set trims $pin [expr {min($::trim_most, int(round(-$offset / $::trim_step)))}]
  }
  return $trims
}

# Trim buffers that the pins trimmed in a round still ask for, with the
# delay of a buffer that the round measured at each pin
proc slice_trims_again {before offsets trims} {
  set next [dict create]
  dict for {pin cells} $trims {
    set step [expr {max(([dict get $offsets $pin] - [dict get $before $pin]) / $cells, 5.0)}]
    set more [expr {int(round(-[dict get $offsets $pin] / $step))}]
    if {[dict get $offsets $pin] < -$step / 2 && $more > 0} {
      dict set next $pin [expr {min($::trim_most, $more)}]
    }
  }
  return $next
}

proc report_slice_offsets {stage offsets} {
  dict for {pin offset} $offsets {
    puts [format "%s: %s registers %+.1f ps from the top's mean at SS" $stage $pin $offset]
  }
}

# Inserts the trim buffers beside each pin, on the side away from its slice,
# and keeps them from repair
proc insert_trims {stage trims} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set count 0
  dict for {name cells} $trims {
    lassign [split $name /] slice clock
    set inst  [$block findInst $slice]
    lassign [[$inst findITerm $clock] getAvgXY] -> x y
    set side  [expr {[$inst getOrient] eq "MY" ? 2.0 : -2.0}]
    for {set n 0} {$n < $cells} {incr n} {
      set label  ${clock}_trim_${stage}_${slice}_$n
      set buffer [insert_buffer -buffer_cell $::trim_buffer -load_pins [get_pins $name] -buffer_name $label \
        -net_name $label -location [list [expr {double($x) / $dbu + $side}] [expr {double($y) / $dbu}]]]
      set_dont_touch $buffer
      incr count
    }
    puts "$stage: $name $cells trim buffers"
  }
  return $count
}

# The buffers that the ports drive or are driven by
proc port_buffers {} {
  set insts {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] getType] eq "CORE"} {
        lappend insts $inst
      }
    }
  }
  return [lsort -unique $insts]
}

# ===========================================================================
# Global route
# ===========================================================================
if {$route_stage eq "groute"} {
  # The plain channels' tracks are given to the router. They were closed
  # only to the estimates of placement and repair.
  set block [ord::get_db_block]
  set opened 0
  foreach obstruction [lsort -unique [$block getObstructions]] {
    set box [$obstruction getBBox]
    if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] in [plain_channels]} {
      odb::dbObstruction_destroy $obstruction
      incr opened
    }
  }
  if {$opened != [llength [plain_channels]] * [llength $channel_layers]} {
    error "groute: $opened channel obstructions found, not [expr {[llength [plain_channels]] * [llength $channel_layers]}]"
  }

  # Without -allow_congestion the router stops on any overflow that it
  # cannot remove, so a database written here has none.
  set congestion $build_dir/6_2_groute_congestion.rpt
  global_route -congestion_report_file $congestion -verbose
  estimate_parasitics -global_routing
  read_constraints
  report_groups "groute, before repair"
  report_sections "groute, before repair"

  # Clock trim, in two rounds at most: the second takes up what the first
  # left, with the delay of a buffer that the first one measured at its pin
  set offsets [slice_offsets ss]
  report_slice_offsets "groute, before trim" $offsets
  set trims [slice_trims $offsets]
  for {set round 1} {$round <= 2 && [dict size $trims] > 0} {incr round} {
    global_route -start_incremental
    insert_trims groute$round $trims
    detailed_placement
    global_route -end_incremental -congestion_report_file $congestion
    estimate_parasitics -global_routing
    read_constraints
    set before  $offsets
    set offsets [slice_offsets ss]
    report_slice_offsets "groute, trim round $round" $offsets
    set trims [slice_trims_again $before $offsets $trims]
  }

  # Repair on the global routes
  # Hold is left as the tree's stage repaired it. On these routes the tree
  # came out about 210 ps later at SS, with its skew up from 42 to 207 ps,
  # and hold repair against that stopped at its cap of 15,866 buffers
  # without closing, in the corners of the bands that detailed routing
  # then could not clear.
  global_route -start_incremental
  repair_design -max_wire_length $wire_limit
  repair_timing -setup
  plan_hops hop_groute
  detailed_placement
  global_route -end_incremental -congestion_report_file $congestion
  check_placement -verbose

  estimate_parasitics -global_routing
  read_constraints
  report_groups groute
  report_balance groute
  report_sections groute
  report_checks -path_delay max -group_path_count 20 -format end
  report_checks -path_delay min -group_path_count 20 -format end
  report_checks -path_delay max -group_path_count 10 > $build_dir/6_2_groute_paths.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_wire_length -summary -global_route
  report_design_area
  save_stage $this_stage
}

# ===========================================================================
# Detailed route
# ===========================================================================
# M1 serves pin access only. The slices' abstracts close M1 to M6 over
# them, so the top crosses them on M7.
lassign [split $signal_layers -] bottom_layer top_layer
set route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1]

# A route that does not close ends after its iteration route_iterations,
# with what is left, which the final stage's check counts. On run 4 the
# violations stood at about 1,000 from the 12th iteration on (53 minutes),
# and the hour's limit then cut the router off in mid pass with 21,907,
# most of them nets left open. The time limit stays as a bound.
set route_time_limit 4200

# Late long nets
# The south band to slice 3 holds about as many long nets as its M4 and M6
# tracks, and routed in plain order the router drew many late ones in long
# runs of M2 and M3 under global routes on M4 and M6 (run r35: net20418,
# 68.5 um of M2 under 128 um of M6). Nets with a load late_net_length um or
# more from the driver and a setup slack under late_net_slack on the global
# routes are routed first, with their layers chosen by slack, and give way
# last. The order is given by the layout tool's own hook.
set late_net_length 40
set late_net_slack  0

proc late_long_nets {} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set nets  {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} continue
    lassign [$driver getAvgXY] -> driver_x driver_y
    set far 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] -> x y
        set far [expr {max($far, abs($x - $driver_x) + abs($y - $driver_y))}]
      }
    }
    if {$far < $::late_net_length * $dbu} continue
    set slack [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] slack_max]
    if {$slack ne "" && $slack < $::late_net_slack} {
      lappend nets [$net getName]
    }
  }
  return $nets
}

if {$route_stage eq "route"} {
  if {![grt::have_routes]} {
    error "route: $previous_stage has no global routes"
  }
  if {![info exists ::env(ROUTE_HOOK)]} {
    error "route: ROUTE_HOOK names no script for the routing order"
  }
  estimate_parasitics -global_routing
  read_constraints
  set first_nets [late_long_nets]
  puts "route: [llength $first_nets] late long nets routed first"
  source $::env(ROUTE_HOOK)

  detailed_route -output_drc $build_dir/6_3_route_drc.rpt -droute_end_iter $route_iterations \
    -droute_time_limit $route_time_limit {*}$route_args {*}$route_order_args

  # Further calls go on from the wires left, and a first one took the
  # violations from 184 to 83 in 7 minutes. They run only on a route that
  # is nearly closed, for 10 minutes each, and stop once a call gains
  # nothing.
  set violations [detailed_route_num_drvs]
  for {set call 2} {$call <= 3 && $violations > 0 && $violations < 1000} {incr call} {
    detailed_route -output_drc $build_dir/6_3_route_drc.rpt -droute_time_limit 600 {*}$route_args
    set left [detailed_route_num_drvs]
    puts "route: call $call of the router left $left violations"
    if {$left >= $violations} break
    set violations $left
  }
  puts "route: [detailed_route_num_drvs] violations left by the router"
  report_wire_length -summary -detailed_route

  # The final stage extracts the filled layout.
  save_stage $this_stage
}

# ===========================================================================
# Reroute
# ===========================================================================
# Nets that the router leaves in violation are routed again from scratch,
# in a session of their own: their wires are taken out, each gets a new
# global route and the router runs once more, in at most reroute_rounds
# rounds. On the CI run of 64c1efc one round took the 35 violations that
# the route stage left (49 nets) to none in 5 minutes; run inside the route
# stage's session, the same round left 54.
set reroute_rounds 3

# Signal nets named in a violation report of the router, supplies left
# out; a name that the design lacks is an error
proc violation_nets {report} {
  set block   [ord::get_db_block]
  set channel [open $report]
  set names   {}
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      foreach source $sources {
        if {[regexp {^net:(.+)$} $source -> name]} {
          lappend names $name
        }
      }
    }
  }
  close $channel
  set nets {}
  foreach name [lsort -unique $names] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "reroute: the violation report names $name, which is no net of the design"
    }
    if {[$net getSigType] ni {POWER GROUND}} {
      lappend nets $net
    }
  }
  return $nets
}

if {$route_stage eq "reroute"} {
  set report $build_dir/6_4_reroute_drc.rpt
  file copy -force $build_dir/${previous_stage}_drc.rpt $report
  set channel [open $report]
  set violations [regexp -all {violation type:} [read $channel]]
  close $channel
  for {set round 1} {$round <= $reroute_rounds && $violations > 0} {incr round} {
    set nets [violation_nets $report]
    if {[llength $nets] == 0} {
      puts "reroute: the report names no signal net, so none is routed again"
      break
    }
    global_route -start_incremental
    foreach net $nets {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    global_route -end_incremental
    detailed_route -output_drc $report -droute_time_limit 1200 {*}$route_args
    set violations [detailed_route_num_drvs]
    puts "reroute: round $round of [llength $nets] nets left $violations violations"
  }
  puts "reroute: $violations violations left by the router"
  save_stage $this_stage
}

# ===========================================================================
# Repair on extracted wires
# ===========================================================================
# Slew and hold are repaired on the routed wires, which only extraction
# gives: the global routes' estimate put the tree's far stages 130 ps late.
# The repair hook extracts, repairs, routes the changed nets again and keeps
# a round only if it leaves the route clean. Hold may take the kit's HB
# delay cells, which the platform's bar on every xp cell keeps out.
if {$route_stage eq "eco"} {
  if {![info exists ::env(ECO_HOOK)]} {
    error "eco: ECO_HOOK names no repair script"
  }
  read_constraints
  define_process_corner -ext_model_index 0 X
  set delay_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R */HB3xp67_ASAP7_75t_R */HB4xp67_ASAP7_75t_R}]
  unset_dont_use $delay_cells
  # The final stage's fill and extraction took hold at FF from +0.3 to
  # -7.1 ps on a trial, and a margin of 5 ps left -3.9 ps at the input ports
  # on another. Sign-off's extraction then put the top's clock tree later
  # than this one does: on run r24, repaired to 10 ps, u_merge's registers
  # were clocked 15.7 ps later at FF there, and slice 0's outputs into
  # u_merge, +11.5 ps here, missed hold by 5.0 ps there. Hold is repaired
  # to a margin of 20 ps.
  set eco_rounds      5
  set eco_hold_margin 20
  set extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules]
  # The port buffers keep their cells through the repair. On run r40 it
  # resized 110 of the 1,838 output buffers into HB delay cells for hold,
  # and two of them, HB1xp67 and HB2xp67, broke the 320 ps slew limit at SS
  # with the shift mode's 10 fF load; hold is then mended ahead of them.
  set port_buffers [port_buffers]
  foreach inst $port_buffers {
    $inst setDoNotTouch 1
  }
  puts "eco: [llength $port_buffers] port buffers kept from the repair"
  source $::env(ECO_HOOK)
  foreach inst $port_buffers {
    $inst setDoNotTouch 0
  }
  set delay_ports 0
  foreach inst $port_buffers {
    if {[string match HB* [[$inst getMaster] getName]]} {
      incr delay_ports
    }
  }
  if {$delay_ports > 0} {
    error "eco: $delay_ports port buffers are delay cells after the repair"
  }
  puts "eco: [detailed_route_num_drvs] violations left by the router"
  save_stage $this_stage
}

# ===========================================================================
# Fill and final layout
# ===========================================================================
if {$route_stage eq "final"} {
  source flow/seq_top/hold_eco.tcl
  define_process_corner -ext_model_index 0 X
  set extract {
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef $::build_dir/6_5_eco_hold.spef
    read_spef $::build_dir/6_5_eco_hold.spef
    read_constraints
  }

  # Output ports driven by a delay cell: the eco stage's hold repair puts
  # its cells ahead of a port as well (on run r40 an HB1xp67 drove
  # tcp1_tx_tdata[200]), and a delay cell is too weak for the shift mode's
  # 10 fF. Each such driver becomes a buffer, and the hold ECO below makes
  # up the delay ahead of it.
  set port_buffer BUFx2_ASAP7_75t_R
  port_drivers_to_buffers $port_buffer

  # Clock trim on the extracted wires, in two rounds at most, as on the
  # global routes
  eval $extract
  set offsets [slice_offsets ss]
  report_slice_offsets "final, before trim" $offsets
  set trims [slice_trims $offsets]
  for {set round 1} {$round <= 2 && [dict size $trims] > 0} {incr round} {
    eco_insert trim_final_$round $trim_buffer $trims 1
    eval $extract
    set before  $offsets
    set offsets [slice_offsets ss]
    report_slice_offsets "final, trim round $round" $offsets
    set trims [slice_trims_again $before $offsets $trims]
  }

  # Hold ECO at FF in both modes, margins in ps. On run r40 sign-off read
  # the shift mode's worst end 10 ps later than the flow's extraction did
  # (-3.4 ps against +6.6 ps), hence the margin.
  set hold_eco_margin 12
  set hold_eco_scenes {ff ff_shift}
  set hold_eco_floor  -100
  set hold_eco_cost   35
  set hold_eco_cell   BUFx2_ASAP7_75t_R
  set hold_eco_gain   12
  set hold_eco_rounds 4
  hold_eco $extract
  set delay_drivers [lmap inst [output_drivers] {
    expr {[string match HB* [[$inst getMaster] getName]] ? [$inst getName] : [continue]}
  }]
  if {[llength $delay_drivers] > 0} {
    error "final: output ports driven by delay cells: $delay_drivers"
  }

  # Fillers of all three threshold flavours and no decap cells, which can
  # break spacing to the wires once these are drawn
  set fillers {}
  foreach flavour {L R SL} {
    lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
  }
  filler_placement $fillers
  global_connect
  check_placement -verbose
  save_stage $this_stage

  # The router's own check on the filled layout
  detailed_route -check_only -output_drc $build_dir/6_final_drc.rpt {*}$route_args
  puts "final: [detailed_route_num_drvs] violations left by the router"

  # Long hops left by the repair on extracted wires, which plans none anew
  set hops [plan_long_hops]
  foreach entry $hops {
    puts "final: long hop [[lindex $entry 0] getName]"
  }
  puts "final: [llength $hops] long hops of $hop_limit um or more across a slice, memory or channel"

  # Extraction refuses a layout with shorts. The layout and its GDS then
  # stand without timing on extracted wires, and the final slack check
  # passes only where the open items list names that. The extraction
  # corner is the one defined for the hold ECO above.
  set extracted [expr {![catch {extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules} message]}]
  if {$extracted} {
    write_spef $build_dir/$this_stage.spef
    read_spef $build_dir/$this_stage.spef
    read_constraints
  } else {
    puts "final: no extraction ($message), so no timing on extracted wires"
  }
}

# ===========================================================================
# Timing on extracted wires
# ===========================================================================
if {$route_stage eq "final" && $extracted} {
  report_groups $route_stage
  foreach scene {ss_shift ff_shift} {
    set corner [sta::find_scene $scene]
    puts [format "%s: %s setup WNS %.1f ps, hold WNS %.1f ps TNS %.2f ns" $route_stage $scene \
      [expr {[sta::worst_slack_scene $corner max] * 1e12}] [expr {[sta::worst_slack_scene $corner min] * 1e12}] \
      [expr {[sta::total_negative_slack_scene_cmd $corner min] * 1e9}]]
  }
  report_balance $route_stage
  foreach scene {ss ff} {
    report_clock_latency -scenes $scene
  }
  report_checks -path_delay max -group_path_count 20 -format end
  report_checks -path_delay min -group_path_count 20 -format end
  report_checks -path_delay max -group_path_count 10 > $build_dir/${this_stage}_paths.txt
  report_checks -path_delay min -group_path_count 10 > $build_dir/${this_stage}_hold_paths.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
