# Buffering, legal placement and setup repair
set stage 5_placed
set stage_input 4_place
source flow/common/setup.tcl
source flow/common/design.tcl

# Sign-off wants a buffer between every switching input and the logic behind it.
buffer_ports -inputs

# A level may place some port buffers itself
if {[file exists flow/$design/port_buffers.tcl]} {
  source flow/$design/port_buffers.tcl
}

# A level may keep some nets to a range of layers
if {[file exists flow/$design/layer_plan.tcl]} {
  source flow/$design/layer_plan.tcl
}

estimate_parasitics -placement
repair_design
detailed_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin 0
detailed_placement
check_placement

source flow/common/report.tcl
source flow/common/save.tcl
