# ---------------------------------------------------------------------------
# pdn.tcl  Port slice power grid
# ---------------------------------------------------------------------------

source flow/seq_slice/setup.tcl
load_stage 3_scan

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# M1 and M2 follow the rows, M5 and M6 straps cross the slice, and the M6
# straps are the slice's supply pins for the top's M7 straps. M5 runs at
# a third of the M6 pitch: at 5.4 um the rows of some 10 um bank channels
# reached only one strap of a net, up to 5.4 um from a row end, and at
# 2.7 um the memory clock buffers at those row ends still read 3.4 to
# 4.0 mV at sign-off, against 3.5 mV.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 1.8 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Memory grids
# The memories' supply pins are M4 bars across their width, reached from the
# M5 straps that pass over them. The grids take no halo, so that the rails
# along the rows next to a memory keep their vias up to M5.
define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fakeram.*} -halo 0
add_pdn_connect -grid memories -layers {M4 M5}

# A counter memory draws more than a ring memory on a sixth of the area, so
# it gets its own wide M5 straps at 1.08 um, joined to the core's M6 straps.
# Their M4 bars are 96 nm tall. A via that fills a bar's crossing with a
# strap, as generated or as an array of three V4 cuts, lands on M4 96 nm
# tall, an even multiple of M4's least width, which the kit's rules forbid
# (M4.W.3, found by the top's drc check inside the slice). A row of two of
# the kit's V4 vias lands on 24 nm, as over the ring and index memories.
define_pdn_grid -name counters -voltage_domains CORE -macro -cells {fakeregfile.*} -halo 0
add_pdn_stripe -grid counters -layer M5 -width 0.216 -spacing 0.072 -pitch 1.08 -offset 0.300
add_pdn_connect -grid counters -layers {M4 M5} -fixed_vias VIA45 -max_rows 1 -max_columns 2
add_pdn_connect -grid counters -layers {M5 M6}

pdngen

# Memory pin edges
# Where an M5 strap crosses a memory's pin edge, its V4 vias land on the M4
# bars 38 nm from the ends of the wires onto the signal pins, under M4's
# 40 nm spacing (M4.S.2, found by the top's drc check at the slice's
# fakeram_256x128 memories whose pin edge lies under a strap). Those vias
# are taken out; the bars keep the vias of the straps farther in, every
# 1.8 um.
set pin_clearance 0.1
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set clear [expr {round($pin_clearance * $dbu)}]
set removed 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box   [$inst getBBox]
  set pin_x {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set pin [$iterm getBBox]
    lappend pin_x [$pin xMin] [$pin xMax]
  }
  if {[llength $pin_x] == 0} {
    error "pdn: [$inst getName] has no signal pin"
  }
  set edges {}
  foreach edge [list [$box xMin] [$box xMax]] {
    if {[tcl::mathfunc::min {*}[lmap x $pin_x { expr {abs($x - $edge)} }]] <= $clear} {
      lappend edges $edge
    }
  }
  if {[llength $edges] != 1} {
    error "pdn: [$inst getName] has its signal pins on [llength $edges] edges, not one"
  }
  set edge [lindex $edges 0]
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} continue
        set via  [$sbox getBlockVia]
        set name [expr {$via ne "NULL" ? [$via getName] : [[$sbox getTechVia] getName]}]
        if {![regexp {^(via4_5|VIA45)} $name]} continue
        if {[$sbox yMax] < [$box yMin] || [$sbox yMin] > [$box yMax]} continue
        if {[$sbox xMax] < $edge - $clear || [$sbox xMin] > $edge + $clear} continue
        odb::dbSBox_destroy $sbox
        incr removed
      }
    }
  }
}
puts "pdn: $removed V4 vias within $pin_clearance um of a memory's pin edge taken out"

check_power_grid -net VDD
check_power_grid -net VSS

save_stage 4_pdn
