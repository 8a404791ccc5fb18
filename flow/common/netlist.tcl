# Netlist of a saved stage, taps left out, for the equivalence check
set stage_input $::env(NETLIST_STAGE)
source flow/common/setup.tcl
read_db $build/$stage_input.odb
write_verilog -remove_cells [list $tap_cell] $build/$stage_input.v
