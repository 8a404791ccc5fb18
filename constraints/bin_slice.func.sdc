# bin_slice, functional mode (ps, fF)

# Core clock
create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Functional mode holds scan shift off.
set_case_analysis 0 [get_ports scan_en]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros come with a typical view only, so they carry 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]

# Drivers and loads
set data_inputs [all_inputs -no_clocks]
set data_outputs [all_outputs]
if {![info exists ::env(VIEW_WITHOUT_DRIVERS)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 $data_outputs

# Port budgets
# The top keeps 60% of the period for its link registers and wires (566 ps), which
# leaves 377 ps inside the slice on either side of its port registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 566 $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max 566 $data_outputs

# A negative minimum output delay makes the slice hold each output until 50 ps after
# its mean clock arrival, so hold repair for the slice-to-spine links lands inside
# the slice and not in the crowded spine. The 50 ps covers a spine link register
# clocked late against the slice's registers: 20 ps of tap-to-tap skew, 10 ps
# between a link register and its tap, and 20 ps of 5% OCV on the two unshared
# branches of about 200 ps each below the H-tree.
set_output_delay {*}$outside -min -50 $data_outputs
