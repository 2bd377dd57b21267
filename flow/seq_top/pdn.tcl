# ---------------------------------------------------------------------------
# pdn.tcl  Session layer top power grid and bump mesh
# ---------------------------------------------------------------------------

source flow/seq_top/setup.tcl
load_stage 3_scan

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ===========================================================================
# Core grid
# ===========================================================================
# M1 and M2 rails in the bands, M5 and M6 straps over the bands' rows, M7
# straps over everything, slices included, and the M8 and M9 mesh under the
# bumps. Offsets place a strap's centre and count from the core's corner at
# (2.16, 2.16).
set bump_x       [lindex $bump_origin 0]
set bump_y       [lindex $bump_origin 1]
set m7_spacing   [expr {$m7_pitch / 2 - $m7_width}]

# M7 straps clear of the slices' pin edges
# An M7 strap at a slice's west or east edge sits on the M6 wires into the
# slice pins there, and the router left its violations along slice 3's east
# edge, where a VSS strap stood. The straps repeat every half pitch,
# alternating VDD and VSS, so the offset is set midway between the two
# nearest edges counted modulo that half pitch.
set half_pitch  [expr {$m7_pitch / 2}]
set edge_phases {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "seq_slice"} continue
  set box [$inst getBBox]
  foreach edge [list [$box xMin] [$box xMax]] {
    set phase [expr {fmod(double($edge) / $dbu - $core_margin, $half_pitch)}]
    lappend edge_phases [expr {$phase < 0 ? $phase + $half_pitch : $phase}]
  }
}
set edge_phases [lsort -real -unique $edge_phases]
set widest 0.0
foreach phase $edge_phases next [concat [lrange $edge_phases 1 end] [expr {[lindex $edge_phases 0] + $half_pitch}]] {
  if {$next - $phase > $widest} {
    set widest    [expr {$next - $phase}]
    set m7_offset [expr {fmod(($phase + $next) / 2, $half_pitch)}]
  }
}
puts [format "pdn: M7 straps at offset %.3f um, %.3f um from the nearest slice edge" $m7_offset [expr {$widest / 2}]]

set m5_offset 0.300
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width   -spacing 0.072         -pitch $m5_pitch   -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width   -spacing 0.096         -pitch $m6_pitch   -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_width   -spacing $m7_spacing   -pitch $m7_pitch   -offset $m7_offset

# M8 and M9 mesh
# Each rail has five straps in every bump pitch, its bump strap among them,
# placed (um from the VDD bump) so that the rails alternate every 5 um.
# With each rail's straps bunched on one side of its bumps, the template
# memories at the west edge had VSS straps on their east side only, and
# VSS dropped 2.62% there. M8 and M9 carry no signal, so the straps cost no
# routing.
set mesh_places {
  VDD {0.0 -20.0 -10.0 10.0 20.0}
  VSS {25.0 -15.0 -5.0 5.0 15.0}
}
foreach {net places} $mesh_places {
  foreach place $places {
    foreach layer {M8 M9} origin [list $bump_y $bump_x] {
      set offset [expr {fmod($origin + $place - $core_margin + 2 * $bump_pitch, $bump_pitch)}]
      add_pdn_stripe -grid core -layer $layer -nets $net -width $mesh_width -pitch $bump_pitch -offset $offset
    }
  }
}

# M5 straps at row ends
# A row that runs on over half a pitch past its last M5 strap feeds the
# cells there along its M1 and M2 rails alone, which drop about 70 ohm/um.
# The west band's rows ended 8.3 um past their last strap, and two clock
# buffers there dropped 17 mV of VSS. Each such end gets a strap pair of
# its own, its outer strap 0.3 um inside the end.
set m5_pair    [expr {2 * $m5_width + 0.072}]
set end_straps {}
foreach row [$block getRows] {
  set box   [$row getBBox]
  set left  [expr {double([$box xMin]) / $dbu - $core_margin}]
  set right [expr {double([$box xMax]) / $dbu - $core_margin}]
  set first [expr {$m5_offset + ceil(($left - $m5_offset) / $m5_pitch) * $m5_pitch}]
  set last  [expr {$m5_offset + floor(($right - $m5_pair - $m5_offset) / $m5_pitch) * $m5_pitch + $m5_pair}]
  if {$first - $left > $m5_pitch / 2} {
    lappend end_straps [format %.3f [expr {$left + 0.3}]]
  }
  if {$right - $last > $m5_pitch / 2} {
    lappend end_straps [format %.3f [expr {$right - 0.3 - $m5_pair}]]
  }
}
foreach offset [lsort -real -unique $end_straps] {
  puts [format "pdn: M5 strap pair at a row end, x = %.3f um" [expr {$offset + $core_margin}]]
  add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing 0.072 -pitch $m5_pitch -offset $offset -number_of_straps 1
}

# M5 and M7 both run north, so the bands' rows reach M7 only through the
# M6 straps, which pdngen cuts at the slices. Cut pitches on M6-M7 and M8-M9
# keep the via arrays to the kit's spacing rules, which the default arrays
# break.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ===========================================================================
# Slice and memory grids
# ===========================================================================
# A slice's supply pins are its M6 straps, which the M7 straps cross.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells {seq_slice}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

# The template memories' pins are M4 bars, reached from the M5 straps.
define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fakeram7_256x256} -halo $memory_halo
add_pdn_connect -grid memories -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# ===========================================================================
# Bumps
# ===========================================================================
# Sign-off feeds each rail at its bumps. A bump stands where an M9 strap
# crosses an M8 strap of its own net on the rail's bump lattice, with the
# whole pad inside the die, and is given as five points along the M9 strap
# under the pad.
proc strap_centres {net_name layer_name direction} {
  set centres {}
  set net [[ord::get_db_block] findNet $net_name]
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne $layer_name} continue
      if {$direction eq "x"} {
        lappend centres [expr {([$wire xMin] + [$wire xMax]) / 2}]
      } else {
        lappend centres [expr {([$wire yMin] + [$wire yMax]) / 2}]
      }
    }
  }
  return [lsort -integer -unique $centres]
}

set die_corners [[$block getDieAreaPolygon] getPoints]

# Even-odd rule on the die's corners
proc point_inside {x y} {
  set inside 0
  set count [llength $::die_corners]
  for {set i 0; set j [expr {$count - 1}]} {$i < $count} {set j $i; incr i} {
    lassign [lindex $::die_corners $i] xi yi
    lassign [lindex $::die_corners $j] xj yj
    if {($yi > $y) != ($yj > $y) && $x < double($xj - $xi) * ($y - $yi) / ($yj - $yi) + $xi} {
      set inside [expr {!$inside}]
    }
  }
  return $inside
}

proc pad_inside {x y half} {
  foreach {sx sy} {-1 -1 1 -1 1 1 -1 1} {
    if {![point_inside [expr {$x + $sx * $half}] [expr {$y + $sy * $half}]]} { return 0 }
  }
  return 1
}

set half_pad [expr {round($bump_pad / 2 * $dbu)}]

# VDD's bumps stand at the origin and VSS's half a pitch away in both axes
proc on_lattice {value origin} {
  set pitch [expr {round($::bump_pitch * $::dbu)}]
  return [expr {($value - round($origin * $::dbu)) % $pitch == 0}]
}
set lattice_origin(VDD) [list $bump_x $bump_y]
set lattice_origin(VSS) [list [expr {$bump_x + $bump_pitch / 2}] [expr {$bump_y + $bump_pitch / 2}]]
set bumps_file [open $build_dir/bumps.toml w]
set rule "# [string repeat - 75]"
puts $bumps_file $rule
puts $bumps_file "# bumps.toml  Top supply bump feed points, written by pdn.tcl"
puts $bumps_file $rule
puts $bumps_file "\[power.sources\]"
foreach net_name {VDD VSS} {
  set points {}
  set count  0
  lassign $lattice_origin($net_name) origin_x origin_y
  foreach x [strap_centres $net_name M9 x] {
    if {![on_lattice $x $origin_x]} continue
    foreach y [strap_centres $net_name M8 y] {
      if {![on_lattice $y $origin_y] || ![pad_inside $x $y $half_pad]} continue
      incr count
      foreach step {-2 -1 0 1 2} {
        set point_y [expr {$y + $step * $half_pad / 2}]
        lappend points [format {["M9", %.3f, %.3f]} [expr {double($x) / $dbu}] [expr {double($point_y) / $dbu}]]
      }
    }
  }
  if {$count == 0} {
    error "pdn: no bump of $net_name lies inside the die"
  }
  puts "pdn: $count bumps on $net_name"
  puts $bumps_file "$net_name = \[\n  [join $points ",\n  "]\n\]"
}
close $bumps_file

save_stage 4_pdn
