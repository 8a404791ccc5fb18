# Design at the start of a stage, with the kit's wire values and the flow's SDC
if {$stage_input eq "netlist"} {
  read_verilog $build/synth.v
  link_design $design
} else {
  read_db $build/$stage_input.odb
}
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

read_sdc constraints/$design.func.sdc

# Shift paths need hold repair too, so the flow times them with scan_en free.
unset_case_analysis [get_ports $scan_enable]

set_dont_use $dont_use
if {$stage_input ne "netlist"} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
}
