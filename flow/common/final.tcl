# Filler cells in every gap of the rows, then the final database, DEF and netlist
set stage final
set stage_input 8_route
if {[file exists flow/$::env(DESIGN)/eco.tcl]} {
  set stage_input 8_eco
}
source flow/common/setup.tcl
source flow/common/design.tcl

filler_placement $filler_cells
global_connect
check_placement

write_db $build/$stage.odb
write_def $build/$stage.def
write_verilog -remove_cells [concat $filler_cells $tap_cell] $build/$stage.v

# Timing on extracted wires at both corners, after the database is saved
source flow/common/extract.tcl
source flow/common/report.tcl
source flow/common/clock_report.tcl
source flow/common/summary.tcl
