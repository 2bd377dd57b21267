# ---------------------------------------------------------------------------
# netlist.tcl  Session layer top netlist of a layout stage
# ---------------------------------------------------------------------------

source flow/seq_top/setup.tcl
set netlist_stage $::env(NETLIST_STAGE)
read_db $build_dir/$netlist_stage.odb

# Taps and fill carry no signal
set physical_cells [list $tap_cell]
foreach flavour {L R SL} {
  lappend physical_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
write_verilog -remove_cells $physical_cells $build_dir/$netlist_stage.v
