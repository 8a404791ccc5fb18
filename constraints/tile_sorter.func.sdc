# tile_sorter, functional mode (ps, fF)

# Core clock
create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# APB clock
create_clock -name pclk -period 5000 [get_ports pclk]
set_clock_uncertainty -setup 28 [get_clocks pclk]
set_clock_uncertainty -hold 10 [get_clocks pclk]

# Functional mode holds scan shift off.
set_case_analysis 0 [get_ports scan_en]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
if {![info exists ::env(VIEW_WITHOUT_DRIVERS)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# Tessellator lanes
set_input_delay {*}$core -max 425 [get_ports {tess*_valid tess*_data*}]
set_input_delay {*}$core -min 0 [get_ports {tess*_valid tess*_data*}]
set_output_delay {*}$core -max 425 [get_ports tess*_ready]
set_output_delay {*}$core -min 0 [get_ports tess*_ready]

# L2 return bus
set_input_delay {*}$core -max 425 [get_ports l2_in*]
set_input_delay {*}$core -min 0 [get_ports l2_in*]
set_output_delay {*}$core -max 425 [get_ports l2_out*]
set_output_delay {*}$core -min 0 [get_ports l2_out*]

# Drain
set_input_delay {*}$core -max 380 [get_ports drain_ready]
set_input_delay {*}$core -min 0 [get_ports drain_ready]
set_output_delay {*}$core -max 380 [get_ports {drain_valid drain_data* drain_tile* drain_keep* drain_last}]
set_output_delay {*}$core -min 0 [get_ports {drain_valid drain_data* drain_tile* drain_keep* drain_last}]

# AXI master
set axi_inputs [get_ports -filter "direction == input" axi_*]
set axi_outputs [get_ports -filter "direction == output" axi_*]
set_input_delay {*}$core -max 470 $axi_inputs
set_input_delay {*}$core -min 0 $axi_inputs
set_output_delay {*}$core -max 470 $axi_outputs
set_output_delay {*}$core -min 0 $axi_outputs

# Interrupt and scan chains 0 to 15 on clk, half the period outside
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 471.5 [get_ports [concat scan_en $core_scan_in]]
set_input_delay {*}$core -min 0 [get_ports [concat scan_en $core_scan_in]]
set_output_delay {*}$core -max 471.5 [get_ports [concat irq $core_scan_out]]
set_output_delay {*}$core -min 0 [get_ports [concat irq $core_scan_out]]

# APB slave and its scan chain, half of pclk outside
set_input_delay {*}$apb -max 2500 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* scan_in[16]}]
set_input_delay {*}$apb -min 0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* scan_in[16]}]
set_output_delay {*}$apb -max 2500 [get_ports {apb_prdata* apb_pready apb_pslverr scan_out[16]}]
set_output_delay {*}$apb -min 0 [get_ports {apb_prdata* apb_pready apb_pslverr scan_out[16]}]

# Asynchronous resets. Into registers, rst_n reaches only the first stages of
# the core reset's synchroniser and of the APB bridge's copy of it, and presetn
# only the APB reset's, so each is bounded to one core period with no hold check.
set_max_delay 943 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# rst_n also gates axi_awvalid, axi_wvalid and axi_arvalid, which fall with it
# at any point of the cycle because the interconnect is reset with the core.
# It never raises them: the synchronised reset clears the registers behind the
# gate by the fourth clk edge, before the least reset ends (assertion
# valids_cleared_in_least_reset), so this path is not timed.
set_false_path -from [get_ports rst_n] -to [get_ports {axi_awvalid axi_wvalid axi_arvalid}]

# APB and core handshake. The request, acknowledge and reset copies cross through
# synchronisers of two stages, and the address, data and read data they qualify are
# held meanwhile, so each crossing is bounded to one core period, well inside the
# two cycles the synchroniser takes, and has no hold check.
set_max_delay 943 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
