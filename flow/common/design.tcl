# Design at the start of a stage, with the kit's wire values and the flow's SDC
if {$stage_input eq "netlist"} {
  read_verilog $build/synth.v
  link_design $design
} else {
  read_db $build/$stage_input.odb
}
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# Port budgets count from the tree's mean arrival once it stands.
set ::clock_tree_built [expr {$stage_input ni {netlist 2_floorplan 3_scan 4_place 5_placed}}]
source flow/common/constraints.tcl

set_dont_use $dont_use
if {$stage_input ne "netlist"} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
}
