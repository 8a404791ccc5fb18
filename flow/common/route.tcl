# Detailed route on the saved global routes, antenna check, extracted timing
set stage 8_route
set stage_input 7_groute
source flow/common/setup.tcl
source flow/common/design.tcl

detailed_route -output_drc $build/$stage.drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $build/$stage.antenna.rpt

# Timing on extracted wires. The database is saved first, because extraction
# drops the router's patches.
write_db $build/$stage.odb
write_def $build/$stage.def
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/$stage.spef
read_spef $build/$stage.spef
source flow/common/report.tcl
source flow/common/summary.tcl
