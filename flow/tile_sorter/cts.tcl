# H-tree, the trees below its taps, port budgets against them, setup and hold repair
set stage 6_cts
set stage_input 5_placed
source flow/common/setup.tcl
source flow/common/design.tcl

# Signal wires are priced 30% above the platform's values in this stage, so
# that setup repair sizes and buffers the long links for the routes to come.
# The global routes run 1.32 times the nets' half perimeter, and priced as
# placed, setup fell from -31 ps here to -374 ps on the global routes.
set_wire_rc -signal -resistance [expr {3.23151e-02 * 1.3}] -capacitance [expr {1.73323e-01 * 1.3}]

source flow/tile_sorter/clock.tcl
detailed_placement

# Trees below the quarter taps and on pclk
set pclk_nets [list pclk]
foreach iterm [[[ord::get_db_block] findNet pclk] getITerms] {
  set gate [$iterm getInst]
  if {[string match ICG* [[$gate getMaster] getName]] && [[$gate findITerm GCLK] getNet] ne "NULL"} {
    lappend pclk_nets [[[$gate findITerm GCLK] getNet] getName]
  }
}

# The trees behind the clock gates come first. Built in one call with the
# quarters, they were not balanced against them, and the quarters' registers
# spread over 200 ps (239 ps over the domain). Built after them, each quarter's
# tree counts the delay behind every gate and balances its registers to it.
# Only the root net of each tree gets the double spacing. By default every
# level got it (968 nets), which took tracks in the crowded spine.
estimate_parasitics -placement
clock_tree_synthesis -clk_nets [concat [lmap net $gated_nets { $net getName }] $pclk_nets] -buf_list $clock_buffers \
  -apply_ndr root_only
set_propagated_clock [all_clocks]
estimate_parasitics -placement
clock_tree_synthesis -clk_nets [lmap net $leaf_nets { $net getName }] -buf_list $clock_buffers -apply_ndr root_only
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Quarter delay lines
# The slices' registers sit one insertion delay behind their clk pins, so each
# quarter's registers are brought as far behind the quarter's tap by buffers
# between the quarter buffer and the tree that the tool built. They are of the
# tree's own size, because a smaller one on the quarter's wide net stepped by
# 60 ps.
source flow/tile_sorter/clock_sinks.tcl
set_case_analysis 0 [get_ports $scan_enable]
set slew [get_property [get_pins u_slice0/clk] slew_max]
lassign [slice_insertion $slice_views/bin_slice_slow.lib $slew] insertion insertion_source
puts [format "clock: slice insertion %.1f ps (%s)" $insertion $insertion_source]
set delay_cell $tree_buffer
for {set q 0} {$q < 4} {incr q} {
  set quarter [[ord::get_db_block] findInst clk_tree_quarter$q]
  lassign [$quarter getLocation] x y
  set location [list [expr {$x / 1000.0 + 2.0}] [expr {$y / 1000.0}]]
  set below [quarter_below $q]
  set step 0.0
  set added 0
  while {$below + $step / 2 < $insertion && $added < 20} {
    insert_buffer -buffer_cell $delay_cell -net [[[$quarter findITerm Y] getNet] getName] \
      -location $location -buffer_name clk_delay$q -net_name clk_delay$q
    estimate_parasitics -placement
    set next [quarter_below $q]
    set step [expr {$next - $below}]
    set below $next
    incr added
  }
  puts [format "clock: quarter %d, %d delay buffers, registers %.1f ps below the tap" $q $added $below]
}
detailed_placement
source flow/tile_sorter/scan_order.tcl
estimate_parasitics -placement

# Port budgets count from the mean arrival at the registers, now that there is one.
set ::clock_tree_built 1
source flow/common/constraints.tcl
source flow/tile_sorter/clock_report.tcl

# Slew and load at the stage's wire values, then setup, then hold at both
# corners with the kit's delay cells. The drivers of long nets were last sized
# before this stage, at the placement's wire values, and several hundred pins
# came out of global routing over the 320 ps slew limit, among them those of
# the worst paths (a BUFx2 driving 61 fF at 508 ps). The routed slews came out
# up to 63 ps over the limit at 33 pins (mostly scan inputs of the crossbar's
# queue registers), so the repairs keep 15% of the limit in hand.
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
check_placement

# H-tree wires, once no cell moves any more
if {$clock_wires} {
  source flow/tile_sorter/clock_wires.tcl
}

source flow/common/report.tcl
source flow/common/save.tcl
