# ---------------------------------------------------------------------------
# hold_eco.tcl  Hold ECO on the routed top, on extracted wires
# ---------------------------------------------------------------------------
# Sourced by the final stage before fill, which also uses eco_insert for
# the clock trim at the slice pins. The repair rounds of the eco stage
# do not delay a path whose end also misses setup, and the input ports'
# paths into the split's port stage are such: their early ends count from
# the top registers' mean clock arrival while the port registers are
# clocked late, so the same end can miss setup at SS and hold at FF. Here a
# hold miss gets a delay cell on the one pin of its path that has the most
# setup slack in hand, which is a branch that the late path does not take.
#
# hold_eco_margin  hold slack aimed at FF, in ps
# hold_eco_scenes  the scenes timed for hold: FF in each mode
# hold_eco_floor   least setup slack at SS left at the chosen pin, in ps
# hold_eco_cell    delay cell
# hold_eco_cost    its setup cost at SS, in ps, counted against the floor
# hold_eco_gain    its hold gain at FF, in ps: a miss of several gains
#                  gets as many cells in a chain, as far as the floor allows

# Cell inputs on a path, from its end backwards
proc hold_eco_load_pins {path_end} {
  set pins {}
  foreach point [lreverse [get_property $path_end points]] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} continue
    if {[get_property $pin direction] ne "input"} continue
    lappend pins $pin
  }
  return $pins
}

# One round: the ends that miss the margin at FF and the pins chosen for
# them, as a list of {end slack pin setup_slack}, and the ends left
proc hold_eco_choose {} {
  set chosen {}
  set left   {}
  set ends [find_timing_paths -path_delay min -scenes $::hold_eco_scenes -group_path_count 10000 \
    -endpoint_path_count 1 -slack_max $::hold_eco_margin -sort_by_slack]
  foreach path_end $ends {
    set end   [get_full_name [get_property $path_end endpoint]]
    set slack [get_property $path_end slack]
    set best        {}
    set best_setup  -1e9
    foreach pin [hold_eco_load_pins $path_end] {
      set setup [get_property $pin slack_max]
      if {$setup eq "" || $setup eq "INF"} continue
      if {$setup > $best_setup} {
        set best       $pin
        set best_setup $setup
      }
    }
    set need [expr {int(ceil(($::hold_eco_margin - $slack) / $::hold_eco_gain))}]
    set room [expr {int(floor(($best_setup - $::hold_eco_floor) / $::hold_eco_cost))}]
    set cells [expr {max(1, min($need, $room))}]
    if {$best ne {} && $best_setup - $::hold_eco_cost >= $::hold_eco_floor} {
      lappend chosen [list $end $slack [get_full_name $best] $best_setup $cells]
    } else {
      lappend left [list $end $slack]
    }
  }
  return [list $chosen $left]
}

# Cells at each pin: the most that any of its ends asks for
proc hold_eco_cells {chosen} {
  set cells_at [dict create]
  foreach entry $chosen {
    lassign $entry end slack name setup cells
    if {![dict exists $cells_at $name] || [dict get $cells_at $name] < $cells} {
      dict set cells_at $name $cells
    }
  }
  return $cells_at
}

# Legalizes the moving cells among locked neighbours and routes the touched
# nets and the nets of the moving cells again, inside an incremental global
# route that the caller has started; fails on any router violation left
proc eco_route {label moving touched} {
  set block  [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $moving} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      # insert_buffer may name the new net with a suffix
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  foreach inst $moving {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
          odb::dbWire_destroy $wire
        }
      }
    }
  }
  global_route -end_incremental
  detailed_route {*}$::route_args
  set violations [detailed_route_num_drvs]
  for {set call 2} {$call <= 3 && $violations > 0} {incr call} {
    detailed_route {*}$::route_args
    set violations [detailed_route_num_drvs]
  }
  puts "$label: [llength $moving] cells placed, $violations router violations left"
  if {$violations > 0} {
    error "$label: $violations router violations left"
  }
}

# Inserts the given number of cells in series at each load pin, named
# after prefix, and places and routes them; with keep, the new cells are
# kept from later repair
proc eco_insert {prefix cell cells_at {keep 0}} {
  set block [ord::get_db_block]
  set touched {}
  global_route -start_incremental
  set count 0
  dict for {name cells} $cells_at {
    for {set n 0} {$n < $cells} {incr n} {
      set pin [get_pins $name]
      set net [get_full_name [get_property $pin net]]
      lappend touched $net
      set buffer [insert_buffer -buffer_cell $cell -load_pins $pin \
        -buffer_name ${prefix}_${count} -net_name ${prefix}_${count}_net]
      if {$keep} {
        set_dont_touch $buffer
      }
      lappend touched "${prefix}_${count}_net"
      incr count
    }
  }
  set new {}
  foreach inst [$block getInsts] {
    if {[string match ${prefix}_* [$inst getName]]} {
      lappend new $inst
    }
  }
  puts "$prefix: put $count cells"
  eco_route $prefix $new $touched
  return $count
}

# Cells that drive an output port, by instance
proc output_drivers {} {
  set drivers {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getType] eq "CORE"} {
        lappend drivers [$iterm getInst]
      }
    }
  }
  return [lsort -unique $drivers]
}

# Output ports driven by a delay cell get a buffer of the given cell in its
# place, placed and routed; hold is then the hold ECO's
proc port_drivers_to_buffers {cell} {
  set master [[ord::get_db] findMaster $cell]
  set swapped {}
  global_route -start_incremental
  foreach inst [output_drivers] {
    set old [[$inst getMaster] getName]
    if {![string match HB* $old]} continue
    if {![$inst swapMaster $master]} {
      error "port_drivers: [$inst getName] ($old) could not take $cell"
    }
    puts "port_drivers: [$inst getName] $old to $cell"
    lappend swapped $inst
  }
  if {[llength $swapped] > 0} {
    eco_route port_drivers $swapped {}
  } else {
    global_route -end_incremental
  }
  return [llength $swapped]
}

proc hold_eco {extract} {
  for {set round 1} {$round <= $::hold_eco_rounds} {incr round} {
    eval $extract
    lassign [hold_eco_choose] chosen left
    foreach entry $chosen {
      lassign $entry end slack pin setup cells
      puts [format "hold_eco: round %d end %s hold %.1f ps, %d cells at %s (setup %.1f ps)" \
        $round $end $slack $cells $pin $setup]
    }
    foreach entry $left {
      lassign $entry end slack
      puts [format "hold_eco: round %d end %s hold %.1f ps, no pin with setup in hand" $round $end $slack]
    }
    if {[llength $chosen] == 0} {
      puts "hold_eco: round $round found [llength $left] ends under $::hold_eco_margin ps that it can delay no further"
      return
    }
    eco_insert hold_eco_$round $::hold_eco_cell [hold_eco_cells $chosen]
  }
  eval $extract
  lassign [hold_eco_choose] chosen left
  puts "hold_eco: after $::hold_eco_rounds rounds [expr {[llength $chosen] + [llength $left]}] ends under $::hold_eco_margin ps at FF"
}
