# ---------------------------------------------------------------------------
# route.tcl  Port slice routing, fill and final layout
# ---------------------------------------------------------------------------
# One stage a session (ROUTE_STAGE: groute, route or final), each from the
# database of the stage before.

set route_stage $::env(ROUTE_STAGE)
set stages      {groute {6_1_cts 6_2_groute} route {6_2_groute 6_3_route} final {6_3_route 6_final}}
lassign [dict get $stages $route_stage] previous_stage this_stage

source flow/seq_slice/setup.tcl

# Slow and fast corners, in both modes
# The memories have a typical view only, which every corner shares. Shift
# is timed too because its inputs have no minimum delay, 20 ps less than
# the host side has in the functional mode, and their hold is repaired
# only where that mode is loaded.
foreach lib [cell_libs FF] {
  read_liberty $lib
}
set shift_sdc flow/sdc/seq_slice_shift.sdc
set_mode func
foreach {scene corner} {ss SS ff FF} {
  define_scene $scene -mode func -liberty [concat [cell_libs $corner] [macro_libs $level_macros]]
}

# The tree stands, so port delays count from the registers' mean arrival.
set ::clock_tree_built 1
load_stage $previous_stage

# Constraints read again on the parasitics at hand, which choose the
# register that port delays count from
proc read_constraints {} {
  read_sdc -mode func $::func_sdc
  read_sdc -mode shift $::shift_sdc
  foreach mode {shift func} {
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
}
read_constraints
foreach {scene corner} {ss_shift SS ff_shift FF} {
  define_scene $scene -mode shift -liberty [concat [cell_libs $corner] [macro_libs $level_macros]]
}
set_mode func

# Worst and total slack by corner and mode
proc report_corners {stage} {
  foreach scene {ss ff ss_shift ff_shift} {
    set corner [sta::find_scene $scene]
    puts [format "%s: %s setup WNS %.1f ps TNS %.2f ns, hold WNS %.1f ps TNS %.2f ns" $stage $scene \
      [expr {[sta::worst_slack_scene $corner max] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $corner max] * 1e9}] \
      [expr {[sta::worst_slack_scene $corner min] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $corner min] * 1e9}]]
  }
}

# Hold is repaired with the same margin as after the tree.
set hold_margin 10

# ===========================================================================
# Global route
# ===========================================================================
if {$route_stage eq "groute"} {
  # Layer adjustments
  # The crowded places are the mouths of the bank channels and the band
  # between the bank rows, where the memories' M4 pins and the cells' M2 pin
  # access leave no spare track: a cut of 0.10 on M2 or M3, or of 0.05 on
  # M4, already leaves overflow there, and M6, half full, overflows first
  # under a cut on every layer. Only the vertical layers keep a little back,
  # for the via stacks into those pins.
  set_global_routing_layer_adjustment M3 0.05
  set_global_routing_layer_adjustment M5 0.05

  # Without -allow_congestion the router stops on any overflow that it
  # cannot remove, so a database written here has none.
  global_route -congestion_report_file $build_dir/6_2_groute_congestion.rpt -verbose
  estimate_parasitics -global_routing
  read_constraints
  report_corners "groute, before repair"

  # Repair on the global routes
  global_route -start_incremental
  repair_design
  repair_timing -setup
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  global_route -end_incremental -congestion_report_file $build_dir/6_2_groute_congestion.rpt
  check_placement -verbose

  estimate_parasitics -global_routing
  report_corners groute
  foreach scene {ss ff} {
    report_clock_latency -scenes $scene
  }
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
# Wires stay within the slice's own layers (M1 for pin access only). M7 and
# above belong to the top, which crosses the slice there.
lassign [split $signal_layers -] bottom_layer top_layer
set route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1]

if {$route_stage eq "route"} {
  if {![grt::have_routes]} {
    error "route: $previous_stage has no global routes"
  }
  detailed_route -output_drc $build_dir/6_3_route_drc.rpt {*}$route_args
  puts "route: [detailed_route_num_drvs] violations left by the router"
  report_wire_length -summary -detailed_route

  # The database is written before extraction, which drops the router's
  # patches. The final stage times its hold repair on these parasitics.
  save_stage $this_stage
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/$this_stage.spef
  read_spef $build_dir/$this_stage.spef
  read_constraints
}

# ===========================================================================
# Hold on extracted wires, fill and final layout
# ===========================================================================
if {$route_stage eq "final"} {
  read_spef $build_dir/$previous_stage.spef
  read_constraints
  report_corners "final, before hold repair"

  # Setup and hold repair, as an ECO on the routed design
  # Hold ends that the global routes left within the margin can come out
  # thinner on the extracted wires, and setup that repair could not close
  # before routing stays open. Where the worst setup end keeps less than
  # 10 ps (sign-off's extraction has read setup up to 4 ps lower than these
  # wires) or the worst hold end less than half the hold margin, both are
  # repaired here, setup first by threshold swap and sizing at a higher
  # price in area, and only the nets whose pins changed or moved lose their
  # wires and are routed again. The hold buffers and the new wires can take
  # back part of the setup gain, so the round is repeated on a fresh
  # extraction, three times at most.
  proc worst_of {scenes kind} {
    set worst 1.0
    foreach scene $scenes {
      set worst [expr {min($worst, [sta::worst_slack_scene [sta::find_scene $scene] $kind])}]
    }
    return [expr {$worst * 1e12}]
  }

  proc net_pins {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
      if {[$net getWire] eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      set terms {}
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend terms [list [$iterm getName] [$inst getLocation] [$inst getOrient]]
      }
      dict set pins [$net getName] [lsort $terms]
    }
    return $pins
  }

  # Clock arrival midway between early and late, in the first scene (SS)
  proc clock_pin_arrival {pin} {
    expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
  }

  # Useful skew at registers whose inputs miss setup
  # The egress's tcp_tx registers take tcp_tx_tready through a fan-out of
  # several hundred loads, and sizing alone can leave a few of them short.
  # A register that falls short of the margin by 30 ps or less, whose own
  # outputs keep 30 ps beyond the shortfall and whose inputs keep 20 ps of
  # hold, gets its clock through a buffer of its own (about 22 ps at SS and
  # 10 at FF), once. Sign-off holds a port register's clock within 37 ps
  # (5% of the period) of the registers' mean arrival, so a register whose
  # clock would then pass 31 ps after the mean at SS keeps its clock.
  proc delay_clocks_of_failing_registers {round margin} {
    set block   [ord::get_db_block]
    set delayed 0
    set total   0.0
    set sinks   0
    foreach clock_pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
      set total [expr {$total + [clock_pin_arrival $clock_pin]}]
      incr sinks
    }
    set latest [expr {$total / $sinks + 31.0 - 22.0}]
    foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max $margin] {
      set slack [get_property $path_end slack]
      set pin   [get_property $path_end endpoint]
      set inst  [get_cells -of_objects $pin]
      set name  [get_full_name $inst]
      set db_inst [$block findInst $name]
      if {$db_inst eq "NULL" || ![[$db_inst getMaster] isSequential] || $slack < $margin - 30} continue
      if {[string match clkskew_* [[[$db_inst findITerm CLK] getNet] getName]]} continue
      if {[clock_pin_arrival [get_pins $name/CLK]] > $latest} continue
      set launch [find_timing_paths -from $inst -path_delay max -group_path_count 1]
      set hold   [find_timing_paths -to $inst -path_delay min -group_path_count 1]
      if {![llength $launch] || ![llength $hold]} continue
      set launch_slack [get_property [lindex $launch 0] slack]
      set hold_slack   [get_property [lindex $hold 0] slack]
      if {$launch_slack < 30 + $margin - $slack || $hold_slack < 20} continue
      set buffer_name clkskew_${round}_$delayed
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins $name/CLK] \
        -buffer_name $buffer_name -net_name $buffer_name
      incr delayed
    }
    puts "final: round $round delays the clocks of $delayed registers short of the setup margin"
  }

  # The route stage's violations stand until a round routes again
  set report [open $build_dir/${previous_stage}_drc.rpt]
  set router_violations [regexp -all {violation type:} [read $report]]
  close $report

  define_process_corner -ext_model_index 0 X
  set block        [ord::get_db_block]
  set setup_margin 10
  for {set round 1} {$round <= 3} {incr round} {
    set worst_setup [worst_of {ss ss_shift} max]
    set worst_hold  [worst_of {ss ff ss_shift ff_shift} min]
    set slew_over   [sta::max_slew_violation_count]
    puts [format "final: before ECO round %d, setup %.1f ps, hold %.1f ps, %d pins over the slew limit" \
      $round $worst_setup $worst_hold $slew_over]
    if {$worst_setup >= $setup_margin && $worst_hold >= $hold_margin / 2.0 && $slew_over == 0} break

    # Hold buffers of an earlier round can sit far from their loads, and
    # their inputs then break the cells' 320 ps slew limit on the extracted
    # wires, so design repair runs first.
    set before [net_pins]
    global_route -start_incremental
    if {$slew_over > 0} {
      repair_design
    }
    if {$worst_setup < $setup_margin} {
      delay_clocks_of_failing_registers $round $setup_margin
    }
    if {$worst_setup < $setup_margin} {
      set_opt_config -area_per_period 20
      repair_timing -setup -setup_margin $setup_margin -sequence "vt_swap,sizeup,swap"
    }
    repair_timing -hold -hold_margin $hold_margin
    detailed_placement
    set after  [net_pins]
    set changed 0
    dict for {name terms} $before {
      if {![dict exists $after $name] || [dict get $after $name] ne $terms} {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
        incr changed
      }
    }
    puts "final: $changed routed nets changed by the repair are routed again"
    global_route -end_incremental

    # On a routed design the router can stop on a pin that it finds no way
    # into, on nets that the repair did not touch. Every signal wire is then
    # removed and the design routed once more on its guides.
    if {[catch {detailed_route -output_drc $build_dir/6_final_drc.rpt {*}$route_args} message]} {
      puts "final: the router stopped ($message), so every signal net is routed again"
      foreach net [$block getNets] {
        if {[$net getWire] ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          odb::dbWire_destroy [$net getWire]
        }
      }
      detailed_route -output_drc $build_dir/6_final_drc.rpt {*}$route_args
    }
    set router_violations [detailed_route_num_drvs]

    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $build_dir/6_final_eco.spef
    read_spef $build_dir/6_final_eco.spef
    read_constraints
  }
  puts "final: $router_violations violations left by the router"
  puts "final: [sta::max_slew_violation_count] pins over the slew limit"

  # Fill
  # Fillers of all three threshold flavours, since a gap is filled in the
  # flavour of the cells around it, and no decap cells, which can break
  # spacing to the wires once these are drawn.
  set fillers {}
  foreach flavour {L R SL} {
    lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
  }
  filler_placement $fillers
  global_connect
  check_placement -verbose
  save_stage $this_stage

  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/$this_stage.spef
  read_spef $build_dir/$this_stage.spef
  read_constraints
}

# ===========================================================================
# Timing on extracted wires
# ===========================================================================
if {$route_stage in {route final}} {
  report_corners $route_stage
  foreach scene {ss ff} {
    report_clock_latency -scenes $scene
    report_clock_skew -scenes $scene
  }
  report_checks -path_delay max -group_path_count 20 -format end
  report_checks -path_delay min -group_path_count 20 -format end
  report_checks -path_delay max -group_path_count 10 > $build_dir/${this_stage}_paths.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
