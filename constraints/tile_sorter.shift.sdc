# tile_sorter, scan shift (ps, fF)

# Shift clocks
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 28 [get_clocks pclk]
set_clock_uncertainty -hold 10 [get_clocks pclk]

# Shift mode holds scan_en high.
set_case_analysis 1 [get_ports scan_en]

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

# Ports on clk, half the shift period outside
set core_inputs [get_ports {tess*_valid tess*_data* l2_in* drain_ready scan_en}]
set core_outputs [get_ports {tess*_ready l2_out* drain_valid drain_data* drain_tile* drain_keep* drain_last irq}]
lappend core_inputs {*}[get_ports -filter "direction == input" axi_*]
lappend core_outputs {*}[get_ports -filter "direction == output" axi_*]
for {set chain 0} {$chain < 16} {incr chain} {
  lappend core_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 5000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 5000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# Ports on pclk, the APB slave and its scan chain
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* scan_in[16]}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr scan_out[16]}]
set_input_delay {*}$apb -max 5000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 5000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# Asynchronous resets. Into registers, rst_n reaches only the first stages of
# the core reset's synchroniser and of the APB bridge's copy of it, and presetn
# only the APB reset's, so each is bounded to one shift period with no hold check.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# rst_n also gates axi_awvalid, axi_wvalid and axi_arvalid, which fall with it
# at any point of the cycle because the interconnect is reset with the core.
# It never raises them: the synchronised reset clears the registers behind the
# gate by the fourth clk edge, before the least reset ends (assertion
# valids_cleared_in_least_reset), so this path is not timed.
set_false_path -from [get_ports rst_n] -to [get_ports {axi_awvalid axi_wvalid axi_arvalid}]

# APB and core handshake. The two shift clocks are no more related than the
# functional ones, so each crossing keeps a bound of one shift period and no hold check.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
