# Detailed route of the top on the saved global routes, the markers mended,
# antenna check, extracted timing
set stage 8_route
set stage_input 7_groute
source flow/common/setup.tcl
source flow/common/design.tcl

detailed_route -output_drc $build/$stage.drc.rpt -droute_end_iter 10 -verbose 1

# After ten rounds the count falls by a few markers a round (529 to 421 from
# the sixth to the eleventh), so the rest is mended in place. The router also
# stops early where its markers sit at pins, obstructions and supply wires
# (5,053 at the first top with 144 rows).
set markers [mend_route_markers]
puts "route: $markers markers left after mending"

# A second call goes on from these wires. The first top with 144 rows kept 405
# markers after mending, nearly all where the AXI port's wires come down to
# the north edge beside the channel between slices 2 and 3.
if {$markers > 0} {
  detailed_route -output_drc $build/$stage.drc.rpt -droute_end_iter 20 -verbose 1
  set markers [mend_route_markers]
  puts "route: $markers markers left after the second call"
}

source flow/common/routed_save.tcl
