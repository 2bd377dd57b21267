# ---------------------------------------------------------------------------
# ir_drop.tcl  Static drop of each rail within one level
# ---------------------------------------------------------------------------
# Run by the layout tool with the settings of figure_session.tcl, for one
# corner and the functional mode, and IR_REPORT naming the report.
# The slice is fed at its own supply pins. The top is fed at the bump
# points of IR_BUMPS and also needs SLICE_IR_REPORT, the slice's report,
# whose power each slice draws.

source scripts/figure_session.tcl
if {[llength [get_scenes]] != 1} {
  error "ir drop: give one corner and one mode, not [llength [get_scenes]] scenes"
}
set scene [get_name [lindex [get_scenes] 0]]
set_mode [lindex [split $scene _] 1]

proc read_text {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  return $text
}

# Supply of the corner, from its cell libraries' operating conditions
set corner_lib [lindex [cell_libs [lindex $corners 0]] 0]
set supply ""
foreach lib [get_libs *] {
  if {[get_property $lib filename] eq $corner_lib} {
    set supply [[$lib default_operating_conditions] voltage]
  }
}
if {$supply eq "" || $supply <= 0} {
  error "ir drop: no supply voltage in $corner_lib"
}

# M8 and M9
# The technology LEF gives them no resistance, which stops the analysis.
# They get 0.4 ohm a square (0.01 kohm/um at their 40 nm width), the value
# that sign-off takes.
foreach layer_name {M8 M9} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  if {[$layer getResistance] == 0} {
    $layer setResistance 0.4
  }
}

# Memory power
# Each memory draws its model's power and the figure stated for it in the
# level's limits, as sign-off counts it.
set limits [read_text signoff/$level.limits.toml]
if {![regexp -line {^macro_mw\s*=\s*\{(.*)\}\s*$} $limits -> stated_list]} {
  error "ir drop: no macro_mw in signoff/$level.limits.toml"
}
set stated {}
foreach entry [split $stated_list ,] {
  if {![regexp {^\s*(\w+)\s*=\s*([0-9.]+)\s*$} $entry -> macro milliwatts]} {
    error "ir drop: cannot read '$entry' in macro_mw of signoff/$level.limits.toml"
  }
  dict set stated $macro [expr {$milliwatts / 1000.0}]
}
set added 0.0
set memories 0
dict for {macro watts} $stated {
  foreach inst [get_cells -quiet -filter "ref_name == $macro" *] {
    set model [lindex [sta::instance_power $inst [sta::find_scene $scene]] 3]
    set_pdnsim_inst_power -inst [get_full_name $inst] -power [expr {$model + $watts}]
    set added [expr {$added + $watts}]
    incr memories
  }
}
if {!$memories} {
  error "ir drop: no memory of [dict keys $stated] in $database"
}
set power [expr {[lindex [sta::design_power [sta::find_scene $scene]] 3] + $added}]

# Slices at the top, each drawing the slice's own total
# With SLICE_POWER_CSV, that total is the slice's power at the workload from
# its own whole sign-off run, as sign-off loads a hardened block; otherwise
# it is the slice report's estimate.
set slice_note ""
if {$level eq "seq_top"} {
  if {[info exists ::env(SLICE_POWER_CSV)]} {
    set slice_report $::env(SLICE_POWER_CSV)
    if {![regexp -line {^seq_slice,power_mw,([0-9.]+)$} [read_text $slice_report] -> slice_mw]} {
      error "ir drop: no seq_slice power_mw in $slice_report"
    }
    set slice_power [format %.6f [expr {$slice_mw / 1000.0}]]
  } else {
    set slice_report $::env(SLICE_IR_REPORT)
    if {![regexp -line {^ir: seq_slice .* power ([0-9.]+) W$} [read_text $slice_report] -> slice_power]} {
      error "ir drop: no slice power in $slice_report"
    }
  }
  set slices [get_cells -filter "ref_name == seq_slice" *]
  foreach slice $slices {
    set_pdnsim_inst_power -inst [get_full_name $slice] -power $slice_power
  }
  set power [expr {$power + [llength $slices] * $slice_power}]
  set slice_note ", [llength $slices] slices at $slice_power W from $slice_report"

  # The top's own cells, scaled to the top's power at the workload that the
  # same file records, less the slices' and the memories' shares, since the
  # session's default activity overstates them. Cells that drive a clock
  # net keep their own power, since the clock's activity is exact; scaled
  # with the rest on run r35, the clock tree's buffers drew a fifth of it,
  # and the worst drop read 1.714% where sign-off found 2.927% at one of
  # them.
  if {[info exists ::env(SLICE_POWER_CSV)]} {
    if {![regexp -line {^seq_top,power_mw,([0-9.]+)$} [read_text $slice_report] -> top_mw]} {
      error "ir drop: no seq_top power_mw in $slice_report"
    }
    set memory_power 0.0
    foreach inst [get_cells -filter "ref_name =~ fakeram*" *] {
      set memory_power [expr {$memory_power + [lindex [sta::instance_power $inst [sta::find_scene $scene]] 3]}]
    }
    set memory_power [expr {$memory_power + $added}]
    set block       [ord::get_db_block]
    set cells       {}
    set cell_power  0.0
    set clock_cells 0
    set clock_power 0.0
    foreach inst [get_cells -filter "ref_name != seq_slice && ref_name !~ fakeram*" *] {
      set watts [lindex [sta::instance_power $inst [sta::find_scene $scene]] 3]
      if {$watts <= 0} continue
      set clock_cell 0
      foreach iterm [[$block findInst [get_full_name $inst]] getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
          set clock_cell 1
        }
      }
      if {$clock_cell} {
        set_pdnsim_inst_power -inst [get_full_name $inst] -power $watts
        incr clock_cells
        set clock_power [expr {$clock_power + $watts}]
      } else {
        lappend cells $inst $watts
        set cell_power [expr {$cell_power + $watts}]
      }
    }
    if {!$clock_cells} {
      error "ir drop: no cell of the top drives a clock net"
    }
    set own [expr {$top_mw / 1000.0 - [llength $slices] * $slice_power - $memory_power}]
    set rest [expr {$own - $clock_power}]
    if {$rest <= 0 || $cell_power <= 0} {
      error "ir drop: the recorded top power leaves nothing for the top's cells beside the clock's"
    }
    set scale [expr {$rest / $cell_power}]
    foreach {inst watts} $cells {
      set_pdnsim_inst_power -inst [get_full_name $inst] -power [expr {$watts * $scale}]
    }
    set power [expr {$top_mw / 1000.0}]
    append slice_note [format ", %d clock cells at %.4f W, the top's other cells scaled by %.3f to %.4f W" \
      $clock_cells $clock_power $scale $rest]
  }
}

# Sources
# The bump points, as sign-off takes them, each as a square as wide as the
# M9 strap under it.
if {$level eq "seq_top"} {
  set bumps [read_text $::env(IR_BUMPS)]
  foreach net_name {VDD VSS} {
    if {![regexp "(?n)^$net_name = \\\[\n((?:  \\\[\"M9\", \[0-9.\]+, \[0-9.\]+\\\],?\n)+)\\\]" $bumps -> points]} {
      error "ir drop: no $net_name points in $::env(IR_BUMPS)"
    }
    dict set sources $net_name [regexp -all -inline {[0-9.]+, [0-9.]+} $points]
  }
}

set report [open $::env(IR_REPORT) w]
puts $report [format "ir: %s %s, scene %s, parasitics %s, %d memories with their stated power%s, power %.4f W" \
  $level $database $scene $parasitics $memories $slice_note $power]
foreach net_name {VDD VSS} {
  set arguments [list -net $net_name -corner $scene]
  if {$level eq "seq_top"} {
    set file [file rootname $::env(IR_REPORT)]_$net_name.vsrc
    set handle [open $file w]
    set volts [expr {$net_name eq "VDD" ? $supply : 0.0}]
    foreach point [dict get $sources $net_name] {
      puts $handle "$point, 1.6, $volts"
    }
    close $handle
    lappend arguments -vsrc $file
  } else {
    lappend arguments -fed_at_ports
  }
  set voltages [file rootname $::env(IR_REPORT)]_$net_name.csv
  lappend arguments -voltage_file $voltages
  with_output_to_variable text [list analyze_power_grid {*}$arguments]
  puts $text
  if {![regexp -line {^Worstcase IR drop\s*:\s*(\S+) V$} $text -> drop]} {
    error "ir drop: no worst drop for $net_name in the analysis"
  }
  puts $report [format "rail: %s worst %.3f mV, %.3f %% of %.3f V" $net_name [expr {$drop * 1000}] \
    [expr {100.0 * $drop / $supply}] $supply]

  # Drop at the slices, which adds to their own
  if {$level eq "seq_top"} {
    set names [lmap slice $slices {get_full_name $slice}]
    set worst ""
    foreach line [lrange [split [read_text $voltages] \n] 1 end] {
      set fields [split $line ,]
      if {[lindex $fields 0] ni $names} continue
      set at_slice [expr {$net_name eq "VDD" ? $supply - [lindex $fields 5] : [lindex $fields 5]}]
      if {$worst eq "" || $at_slice > $worst} {
        set worst $at_slice
      }
    }
    if {$worst eq ""} {
      error "ir drop: no slice in $voltages"
    }
    puts $report [format "rail: %s at slices %.3f mV, %.3f %% of %.3f V" $net_name [expr {$worst * 1000}] \
      [expr {100.0 * $worst / $supply}] $supply]
  }
}
close $report
puts [read_text $::env(IR_REPORT)]
