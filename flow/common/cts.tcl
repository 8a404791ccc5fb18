# Clock tree from the clk pin, port budgets against it, setup and hold repair
set stage 6_cts
set stage_input 5_placed
source flow/common/setup.tcl
source flow/common/design.tcl

# The tree builder takes the SRAM clock pins as sinks of the register tree, so
# they are balanced with the registers and get no macro tree of their own.
estimate_parasitics -placement
if {[info commands build_clock_tree] ne ""} {
  build_clock_tree $clock_root_buffer $clock_buffers $clock_max_skew $clock_max_slew
} else {
  clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers
}

# Port budgets count from the mean arrival at the registers, now that there is one.
estimate_parasitics -placement
set ::clock_tree_built 1
source flow/common/constraints.tcl
source flow/common/clock_report.tcl

# Setup, then hold at both corners with the kit's delay cells
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
check_placement

source flow/common/report.tcl
source flow/common/save.tcl
