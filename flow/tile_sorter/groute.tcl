# Global route with the H-tree on M6 and M7, then setup and hold repair on its wires
set stage 7_groute
set stage_input 6_cts
source flow/common/setup.tcl
source flow/common/design.tcl

# The tree's own nets keep to M6 and M7, under the rule that the database
# holds for them, and each level's nets to one length unless the clock stage
# drew them. These settings are given again in every session that routes.
keep_nets_on_layers [get_nets clk_tree_*] M6 M7
if {!$clock_wires} {
  foreach group $tree_length_groups {
    match_net_lengths [get_nets $group] 2
  }
}

foreach {layers adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -allow_congestion -verbose -congestion_report_file $build/$stage.congestion.rpt

# Repair, with the routes of moved and new cells redone at the end
estimate_parasitics -global_routing
source flow/common/report.tcl
file rename -force $build/$stage.timing.rpt $build/$stage.before_repair.timing.rpt
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
check_placement
global_route -end_incremental -allow_congestion

estimate_parasitics -global_routing
source flow/tile_sorter/clock_report.tcl
source flow/common/report.tcl
source flow/common/save.tcl
