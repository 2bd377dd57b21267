# ---------------------------------------------------------------------------
# place_global.tcl  Session layer top taps, fences and global placement
# ---------------------------------------------------------------------------

source flow/seq_top/setup.tcl
load_stage 4_pdn

# The top's long wires are routed on M4 to M7, not on the lower layers that
# the platform's estimate averages, so estimates take M5's values.
set_wire_rc -signal -layer M5

# Taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $memory_halo -halo_width_y $memory_halo
global_connect

# ===========================================================================
# Fences
# ===========================================================================
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

# A gate that may join a fence: no register, clock gate or block
proc free_gate {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && ![regexp {^(DFF|SDF|ICG)} [$master getName]]}]
}

# Every pin of one direction on a net belongs to the group
proc only_group {net direction group} {
  foreach iterm [$net getITerms] {
    set match [expr {$direction eq "input" ? [$iterm isInputSignal] : [$iterm isOutputSignal]}]
    if {$match && [[$iterm getInst] getGroup] ne $group} {
      return 0
    }
  }
  return 1
}

# Every input of a gate is driven from the group
proc fed_by_group {gate group} {
  foreach iterm [$gate getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0 || ![only_group $net output $group]} {
      return 0
    }
  }
  return 1
}

# Fence over a box in um for the cells whose names begin with a prefix
proc fence {name box prefixes} {
  set block  [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  lassign [lmap value $box { expr {round($value * $::dbu)} }] x1 y1 x2 y2
  odb::dbBox_create $region $x1 $y1 $x2 $y2
  set group [odb::dbGroup_create $region $name]
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL"} continue
    set inst_name [string map {\\ {}} [$inst getName]]
    foreach prefix $prefixes {
      if {[string first $prefix $inst_name] == 0} {
        $group addInst $inst
        break
      }
    }
  }
  if {[llength [$group getInsts]] == 0} {
    error "place: fence $name holds no cell"
  }

  # Synthesis names many gates by their unit alone, or not at all. A gate
  # joins the fence where all its loads or all its drivers are fenced, until
  # no more join.
  set joined 1
  while {$joined > 0} {
    set joined 0
    foreach inst [$group getInsts] {
      foreach iterm [$inst getITerms] {
        if {[set net [$iterm getNet]] eq "NULL" || [llength [$net getBTerms]] > 0} continue
        foreach other [$net getITerms] {
          set gate [$other getInst]
          if {[$gate getGroup] ne "NULL" || ![free_gate $gate]} continue
          if {([$iterm isInputSignal] && [$other isOutputSignal] && [only_group $net input $group])
              || ([$iterm isOutputSignal] && [$other isInputSignal] && [fed_by_group $gate $group])} {
            $group addInst $gate
            incr joined
          }
        }
      }
    }
  }
  set count [llength [$group getInsts]]
  puts [format "place: fence %s (%.2f %.2f %.2f %.2f) holds %d cells" $name {*}$box $count]
  return [list $region $group]
}

set core       [$block getCoreArea]
set core_left  [microns [$core xMin]]
set core_right [microns [$core xMax]]
set core_foot  [microns [$core yMin]]
set core_top   [microns [$core yMax]]

foreach inst [$block getInsts] {
  if {[regexp {^u_slice(\d)$} [$inst getName] -> number]} {
    set box [$inst getBBox]
    set slice_box($number) [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { microns $value }]
    set slice_orient($number) [$inst getOrient]
  }
}

# A slice's own stages, and the last stage of its core reset, stand in a
# column along its host-side pins, which face west unless the slice is
# mirrored.
set fences {}
foreach number [lsort [array names slice_box]] {
  lassign $slice_box($number) x1 y1 x2 y2
  if {$slice_orient($number) eq "MY"} {
    set box [list $x2 $y1 [expr {$x2 + $stage_depth}] $y2]
  } else {
    set box [list [expr {$x1 - $stage_depth}] $y1 $x1 $y2]
  }
  set prefixes [lmap unit $stage_units { string cat $unit ".g_slice\[$number\]." }]
  lappend prefixes "u_reset.slice_core_rst_n_q\[$number\]"
  lappend fences [fence slice${number}_stages $box $prefixes]
}

# The far stages of slice 3, and the first stage of its core reset, stand on
# the south band below the bus channel and the east half of slice 2, on the
# route from the west band to slice 3's host side.
set lowest    [tcl::mathfunc::min {*}[lmap number [array names slice_box] { lindex $slice_box($number) 1 }]]
set far_left  [expr {([lindex $slice_box(2) 0] + [lindex $slice_box(2) 2]) / 2}]
set far_right [lindex $slice_box(3) 0]
set prefixes  [lmap unit $stage_units { string cat $unit ".g_far\[3\]." }]
lappend prefixes "u_reset.slice_core_stage_q\[3\]"
lappend fences [fence slice3_far_stages [list $far_left $core_foot $far_right $lowest] $prefixes]

# The rest of the units and the reset control, which serve all four slices,
# stand in the west band beside the host ports. Left free, the placer drew
# them to the middle of the L, into the bus channel below the exchange ports
# and the strips along the slices.
# The register ring's status synchronizer stands there too, beside the
# core state that it takes in (the core reset state and the time unit's
# valid flag), so that the crossing meets its bound of one core period.
# Left free, it stood with the rest of the ring root in the bus channel east
# of slice 0 (run r27), 1,280 um round the slices from the reset control.
# The rest of the ring root stays free: with all of it fenced here (run
# r28), the skew step delayed 16 leaves, the split's port registers among
# them, and hold at those registers missed by 51.8 ps at FF after routing.
set host_right [expr {[lindex $slice_box(0) 0] - $stage_depth}]
lappend fences [fence host_units [list $core_left $core_foot $host_right $core_top] \
  [concat [lmap unit [concat $stage_units u_reset] { string cat $unit . }] u_ring.u_status_sync.]]

# ===========================================================================
# Placement
# ===========================================================================
# Spare clusters on a 34 um lattice, of 14 cells each. The top's cells
# stand in long bands and channels, all of which the clusters must reach,
# so they are many and small.
set spare_pitch  34.0
set spare_counts {inv 2 buf 1 nand 2 nor 1 and 1 or 1 aoi 1 oai 1 xor 1 ao 1 core 1 ring 1}
source flow/lib/spares.tcl

# Keep-out strips under the slices' bottom edges
# The router runs out of room in the rows under slices 2 and 3, where the
# legalizer put the buffers of timing-driven placement that landed on the
# slices. Soft blockages keep global placement out of 12 rows there.
set keepout_depth 3.24
foreach number [lsort [array names slice_box]] {
  lassign $slice_box($number) x1 y1 x2 y2
  if {$y1 > $lowest} continue
  set strip [odb::dbBlockage_create $block [expr {round($x1 * $dbu)}] [expr {round(($y1 - $keepout_depth) * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y1 * $dbu)}]]
  $strip setSoft
}

# Global placement, then the top's own scan chains by location
global_placement -density $place_density -timing_driven
release_spares
source flow/seq_slice/scan_chains.tcl

# The fences have served once the stages are legal. They are taken off, so
# that repair and clock tree buffers are free to stand beside the stages.
detailed_placement

# Spares are held where this first legalization puts them, so that port
# buffers and repair, which crowd the narrow channels beside the notch,
# cannot push them out of reach of the cells there.
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}
foreach fence $fences {
  lassign $fence region group
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}

save_stage 5_1_global
