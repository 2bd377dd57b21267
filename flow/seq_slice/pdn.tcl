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
define_pdn_grid -name counters -voltage_domains CORE -macro -cells {fakeregfile.*} -halo 0
add_pdn_stripe -grid counters -layer M5 -width 0.216 -spacing 0.072 -pitch 1.08 -offset 0.300
add_pdn_connect -grid counters -layers {M4 M5}
add_pdn_connect -grid counters -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 4_pdn
