# Timing, area and cell figures at the end of a stage
# Figures are for the functional mode.
set_case_analysis 0 [get_ports $scan_enable]
set report [open $build/$stage.summary w]
puts $report "stage $stage"
puts $report "setup_wns [format %.1f [worst_slack -max]]"
puts $report "setup_tns [format %.1f [total_negative_slack -max]]"
puts $report "hold_wns [format %.1f [worst_slack -min]]"
puts $report "std_cell_area [format %.1f [std_cell_area]]"

# Threshold mix, taps and fillers aside
set counts {R 0 L 0 SL 0}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt]} {
    dict incr counts $vt
  }
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
puts $report "cells $cells"
puts $report "slvt_share [format %.1f [expr {100.0 * [dict get $counts SL] / $cells}]]"
puts $report "lvt_share [format %.1f [expr {100.0 * [dict get $counts L] / $cells}]]"

# Hold repair names its buffers hold*, and the specification keeps them under 10%
# of the cell area.
set hold_area 0
set hold_count 0
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match hold* [$inst getName]]} continue
  set master [$inst getMaster]
  set hold_area [expr {$hold_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  incr hold_count
}
puts $report "hold_buffers $hold_count"
puts $report "hold_buffer_share [format %.1f [expr {100.0 * $hold_area / [std_cell_area]}]]"
close $report
