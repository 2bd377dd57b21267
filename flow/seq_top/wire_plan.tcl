# ---------------------------------------------------------------------------
# wire_plan.tcl  Repeaters of the top's long nets, planned along its bands
# ---------------------------------------------------------------------------
# Sourced by place.tcl on the legal global placement, ahead of design
# repair.
#
# Design repair buffers a long net along a Steiner tree over the pins, which
# crosses the slices. Legalization then pushes those buffers off the slices
# to their nearest edge, so on run 3 the time bus from the west band to
# slice 3's far stages ran through 24 buffers over some 2,000 um, up and
# down the bus channel and the west band, for a 600 um distance. Here each
# net whose pins span more than plan_length is routed by scripts/wire_plan.py
# on a grid over the rows outside the slices, memories and plain channels,
# and gets a repeater every plan_spacing of that route. Design repair then
# sizes them and buffers only short nets.

set plan_in  $::build_dir/5_place_plan_in.txt
set plan_out $::build_dir/5_place_plan_out.txt
set dbu      [$block getDbUnitsPerMicron]

proc plan_um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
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

# ---------------------------------------------------------------------------
# The free area: rows, less blocks, plain channels and the strip between
# slice 3 and the notch, none of which takes a run of repeaters
# ---------------------------------------------------------------------------
set stream [open $plan_in w]
puts $stream "core [plan_box [$block getCoreArea]]"
foreach row [$block getRows] {
  puts $stream "row [plan_box [$row getBBox]]"
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    puts $stream "block [plan_box [$inst getBBox]]"
  }
}
foreach channel [plain_channels] {
  puts $stream "block [lmap value $channel { plan_um $value }]"
}
set slice3 [[$block findInst u_slice3] getBBox]
puts $stream "block [plan_um [$slice3 xMin]] [plan_um [$slice3 yMax]] [plan_um [$slice3 xMax]] [plan_um [expr {[$slice3 yMax] + round($slice_grid * $dbu)}]]"

# ---------------------------------------------------------------------------
# Nets: one driver, at most plan_fanout loads, no clock pin, pins spanning
# over plan_length. Output ports stay on the driver's net.
# ---------------------------------------------------------------------------
set plan_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
  set driver {}
  set sinks  {}
  set drivers 0
  set clock 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} { set clock 1; break }
    if {[$iterm isOutputSignal]} {
      incr drivers
      set driver [plan_iterm_xy $iterm]
    } elseif {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  if {$clock || [llength $sinks] == 0 || [llength $sinks] > $plan_fanout} continue
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      incr drivers
      set box [$bterm getBBox]
      set driver [list [plan_um [expr {([$box xMin] + [$box xMax]) / 2}]] \
                       [plan_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }
  }
  if {$drivers != 1} continue
  set points [list $driver]
  foreach iterm $sinks {
    lappend points [plan_iterm_xy $iterm]
  }
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                  + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$span < $plan_length} continue
  set id [llength $plan_nets]
  lappend plan_nets [list $net $sinks]
  set line "net $id $driver"
  set sid 0
  foreach point [lrange $points 1 end] {
    append line " $sid $point"
    incr sid
  }
  puts $stream $line
}
close $stream

set python [expr {[info exists ::env(PYTHON)] ? $::env(PYTHON) : "python3"}]
set result [exec $python scripts/wire_plan.py --pitch $plan_pitch --spacing $plan_spacing \
  --clearance $plan_clearance $plan_in $plan_out]
puts $result

# ---------------------------------------------------------------------------
# Repeaters, in the order of the plan, which lists a buffer after its parent
# ---------------------------------------------------------------------------
set master [[ord::get_db] findMaster $plan_buffer]
if {$master eq "NULL"} {
  error "wire_plan: no cell $plan_buffer"
}
set half_width  [expr {[$master getWidth] / 2}]
set half_height [expr {[$master getHeight] / 2}]
set count 0
set stream [open $plan_out]
while {[gets $stream line] >= 0} {
  set fields [split $line]
  switch -- [lindex $fields 0] {
    buffer {
      lassign $fields - id bid x y parent
      set net [lindex $plan_nets $id 0]
      set name plan_$count
      set inst [odb::dbInst_create $block $master $name]
      set out  [odb::dbNet_create $block ${name}_net]
      if {$parent eq "-"} {
        [$inst findITerm A] connect $net
      } else {
        [$inst findITerm A] connect $plan_net($id,$parent)
      }
      [$inst findITerm Y] connect $out
      set plan_net($id,$bid) $out
      $inst setLocation [expr {round($x * $dbu) - $half_width}] [expr {round($y * $dbu) - $half_height}]
      $inst setPlacementStatus PLACED
      incr count
    }
    sink {
      lassign $fields - id sid parent
      if {$parent eq "-"} continue
      set iterm [lindex $plan_nets $id 1 $sid]
      $iterm disconnect
      $iterm connect $plan_net($id,$parent)
    }
    default {
      error "wire_plan: cannot read line: $line"
    }
  }
}
close $stream
puts [format "wire_plan: %d nets planned, %d repeaters of %s" [llength $plan_nets] $count $plan_buffer]
