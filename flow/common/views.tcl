# Abstract and timing views of a hardened level for the level above, one corner a
# session. The SDC is read without its input drivers, which the timing model would
# otherwise count into every arc.
set stage_input $::env(VIEW_SOURCE)
source flow/common/setup.tcl
source flow/common/design.tcl

set_case_analysis 0 [get_ports $scan_enable]

# Routed wires where the stage has them, else the placement estimate
if {[file exists $build/$stage_input.spef]} {
  read_spef $build/$stage_input.spef
} else {
  estimate_parasitics -placement
}

set corner [dict keys $corners]
file mkdir $build/views
write_timing_model -corner $corner -library_name ${design}_$corner -cell_name $design $build/views/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/views/$design.lef
}
