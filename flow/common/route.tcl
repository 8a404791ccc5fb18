# Detailed route on the saved global routes, antenna check, extracted timing
set stage 8_route
set stage_input 7_groute
source flow/common/setup.tcl
source flow/common/design.tcl

detailed_route -output_drc $build/$stage.drc.rpt -droute_end_iter 64 -verbose 1

source flow/common/routed_save.tcl
