# ---------------------------------------------------------------------------
# wire_plan.tcl  Repeaters of the top's long nets, planned along its bands
# ---------------------------------------------------------------------------
# Procedures, sourced by place.tcl on the legal global placement, ahead of
# design repair, and by cts.tcl for the clock trunks.
#
# Design repair buffers a long net along a Steiner tree over the pins, which
# crosses the slices. Legalization then pushes those buffers off the slices
# to their nearest edge, so on run 3 the time bus from the west band to
# slice 3's far stages ran through 24 buffers over some 2,000 um, up and
# down the bus channel and the west band, for a 600 um distance. Here a net
# is routed by scripts/wire_plan.py on a grid over the rows outside the
# slices, memories and plain channels, and gets a repeater every so many um
# of that route.

proc plan_um {value} {
  return [format %.3f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}

proc plan_box {box} {
  return [list [plan_um [$box xMin]] [plan_um [$box yMin]] [plan_um [$box xMax]] [plan_um [$box yMax]]]
}

proc plan_iterm_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [plan_um $x] [plan_um $y]]
}

# The driver's place of a net: its output pin or input port, or {} where
# the net has none or more than one
proc plan_driver {net} {
  set driver {}
  set drivers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
      set driver [plan_iterm_xy $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      incr drivers
      set driver [lrange [plan_box [$bterm getBBox]] 0 1]
    }
  }
  return [expr {$drivers == 1 ? $driver : {}}]
}

# The free area: rows, less blocks, plain channels and the strip between
# slice 3 and the notch, none of which takes a run of repeaters
proc plan_area_lines {} {
  set block [ord::get_db_block]
  set lines [list "core [plan_box [$block getCoreArea]]"]
  foreach row [$block getRows] {
    lappend lines "row [plan_box [$row getBBox]]"
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend lines "block [plan_box [$inst getBBox]]"
    }
  }
  foreach channel [plain_channels] {
    lappend lines "block [lmap value $channel { plan_um $value }]"
  }
  set slice3 [[$block findInst u_slice3] getBBox]
  set strip  [expr {[$slice3 yMax] + round($::slice_grid * [$block getDbUnitsPerMicron])}]
  lappend lines "block [plan_um [$slice3 xMin]] [plan_um [$slice3 yMax]] [plan_um [$slice3 xMax]] [plan_um $strip]"
  return $lines
}

proc plan_write_area {stream} {
  foreach line [plan_area_lines] {
    puts $stream $line
  }
}

# Plans repeaters of cell master on each net of nets, each a list of the
# net, its driver's place and the load pins to plan (others stay on the
# net), one every spacing um. Repeaters and their nets are named
# PREFIX_N and PREFIX_N_net. Returns the new repeaters.
proc plan_repeaters {nets master spacing prefix} {
  set block   [ord::get_db_block]
  set dbu     [$block getDbUnitsPerMicron]
  set plan_in  $::build_dir/${prefix}_in.txt
  set plan_out $::build_dir/${prefix}_out.txt

  set stream [open $plan_in w]
  plan_write_area $stream
  set id 0
  foreach entry $nets {
    lassign $entry net driver sinks
    set line "net $id $driver"
    set sid 0
    foreach iterm $sinks {
      append line " $sid [plan_iterm_xy $iterm]"
      incr sid
    }
    puts $stream $line
    incr id
  }
  close $stream

  set python [expr {[info exists ::env(PYTHON)] ? $::env(PYTHON) : "python3"}]
  puts [exec $python scripts/wire_plan.py --pitch $::plan_pitch --spacing $spacing \
    --clearance $::plan_clearance --capacity $::plan_capacity $plan_in $plan_out]

  # Repeaters, in the order of the plan, which lists a buffer after its
  # parent
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} {
    error "wire_plan: no cell $master"
  }
  set half_width  [expr {[$cell getWidth] / 2}]
  set half_height [expr {[$cell getHeight] / 2}]
  set made   {}
  set stream [open $plan_out]
  while {[gets $stream line] >= 0} {
    set fields [split $line]
    switch -- [lindex $fields 0] {
      buffer {
        lassign $fields - id bid x y parent
        set name ${prefix}_[llength $made]
        set inst [odb::dbInst_create $block $cell $name]
        set out  [odb::dbNet_create $block ${name}_net]
        if {$parent eq "-"} {
          [$inst findITerm A] connect [lindex $nets $id 0]
        } else {
          [$inst findITerm A] connect $planned($id,$parent)
        }
        [$inst findITerm Y] connect $out
        set planned($id,$bid) $out
        $inst setLocation [expr {round($x * $dbu) - $half_width}] [expr {round($y * $dbu) - $half_height}]
        $inst setPlacementStatus PLACED
        lappend made $inst
      }
      sink {
        lassign $fields - id sid parent
        if {$parent eq "-"} continue
        set iterm [lindex $nets $id 2 $sid]
        $iterm disconnect
        $iterm connect $planned($id,$parent)
      }
      default {
        error "wire_plan: cannot read line: $line"
      }
    }
  }
  close $stream
  puts [format "wire_plan: %d nets planned, %d repeaters of %s" [llength $nets] [llength $made] $master]
  return $made
}

# The signal nets that a plan may take: one driver, at most plan_fanout
# loads and no clock pin, as lists of the net, its driver's place and its
# loads. Output ports stay on the driver's net. Once repair has run
# (settled 1), nets under dont_touch and the spares' tie nets are left out
# too.
proc plan_candidates {settled} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
    if {$settled && [$net isDoNotTouch]} continue
    set sinks {}
    set clock 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        set clock 1
        break
      }
      if {[$iterm isInputSignal]} {
        lappend sinks $iterm
      } elseif {$settled && [$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        set clock 1
        break
      }
    }
    if {$clock || [llength $sinks] == 0 || [llength $sinks] > $::plan_fanout} continue
    set driver [plan_driver $net]
    if {$driver eq {}} continue
    lappend nets [list $net $driver $sinks]
  }
  return $nets
}

# The candidates whose pins span over plan_length um (half perimeter)
proc plan_long_nets {} {
  set nets {}
  foreach entry [plan_candidates 0] {
    lassign $entry net driver sinks
    set points [concat [list $driver] [lmap iterm $sinks { plan_iterm_xy $iterm }]]
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$span >= $::plan_length} {
      lappend nets $entry
    }
  }
  return $nets
}

# Long hops
# Timing repair takes planned repeaters off a net and buffers it again on a
# Steiner tree, which may cross a slice. No repeater can stand over a slice,
# so legalization leaves such a net one hop from edge to edge: on run r27
# eight hops of 309 to 323 um ran along the edges of slices 0 and 3, whose
# far ends sign-off's extraction put at up to 338 ps of slew at SS against
# the 320 ps limit, and the flow's own at about 210 ps. A long hop is a
# candidate with a load hop_limit um or more from its driver (Manhattan
# distance between the pins) whose box with that load spans an area that
# takes no repeater from side to side, within hop_edge um of it (a hop
# along the die's edge beside a slice runs just outside the slice). A long wire within the bands is left to design
# repair, which buffers it where it runs: planning those anew as well (run
# r29) put 129 more nets through the corner of the west and south bands,
# where the router then left 16 violations.

# Areas that take no repeater, as boxes in um
proc plan_blocked_boxes {} {
  set boxes {}
  foreach line [plan_area_lines] {
    if {[lindex $line 0] eq "block"} {
      lappend boxes [lrange $line 1 4]
    }
  }
  return $boxes
}

proc plan_long_hops {} {
  set blocked [plan_blocked_boxes]
  set nets {}
  foreach entry [plan_candidates 1] {
    lassign $entry net driver sinks
    lassign $driver driver_x driver_y
    set long 0
    foreach iterm $sinks {
      lassign [plan_iterm_xy $iterm] x y
      if {abs($x - $driver_x) + abs($y - $driver_y) < $::hop_limit} continue
      set x1 [expr {min($x, $driver_x)}]
      set x2 [expr {max($x, $driver_x)}]
      set y1 [expr {min($y, $driver_y)}]
      set y2 [expr {max($y, $driver_y)}]
      foreach box $blocked {
        lassign $box bx1 by1 bx2 by2
        set across [expr {$x1 <= $bx1 && $x2 >= $bx2 && $y2 >= $by1 - $::hop_edge && $y1 <= $by2 + $::hop_edge}]
        set along  [expr {$y1 <= $by1 && $y2 >= $by2 && $x2 >= $bx1 - $::hop_edge && $x1 <= $bx2 + $::hop_edge}]
        if {$across || $along} {
          set long 1
          break
        }
      }
      if {$long} break
    }
    if {$long} {
      lappend nets $entry
    }
  }
  return $nets
}

# Each long hop is planned anew along the free bands, its repeaters named
# PREFIX_N, and the placement legalized. Returns the count of hops planned.
proc plan_hops {prefix} {
  set hops [plan_long_hops]
  foreach entry $hops {
    lassign $entry net driver sinks
    puts [format "wire_plan: long hop %s from (%.1f, %.1f), %d loads" [$net getName] {*}$driver [llength $sinks]]
  }
  if {[llength $hops] > 0} {
    plan_repeaters $hops $::plan_buffer $::plan_spacing $prefix
    detailed_placement
  }
  puts "wire_plan: $prefix: [llength $hops] long hops planned anew"
  return [llength $hops]
}
