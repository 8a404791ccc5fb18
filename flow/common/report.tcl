# Functional timing at the end of a stage, with the worst paths by unit
set_case_analysis 0 [get_ports $scan_enable]

set timing_report $build/$stage.timing.rpt
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 1 > $timing_report
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 >> $timing_report
report_wns -digits 1 >> $timing_report
report_tns -digits 1 >> $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report

# Endpoints within 100 ps of failing, by unit (the first level of the instance name)
set endpoints $build/$stage.endpoints.rpt
report_checks -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1 -slack_max 100 \
  -format end -digits 1 > $endpoints
set near {}
set failing {}
set worst {}
set file [open $endpoints]
foreach line [split [read $file] \n] {
  if {![regexp {^(\S+)(?:\s+\(\S+\))?\s+\S+\s+\S+\s+(-?[\d.]+)\s+\((?:MET|VIOLATED)\)} $line -> endpoint slack]} continue
  set unit [lindex [split $endpoint ./] 0]
  if {![string match u_* $unit]} {
    set unit (slice)
  }
  dict incr near $unit
  if {$slack < 0} {
    dict incr failing $unit
  }
  if {![dict exists $worst $unit] || $slack < [dict get $worst $unit]} {
    dict set worst $unit $slack
  }
}
close $file

set file [open $build/$stage.units.rpt w]
puts $file [format "%-20s %12s %10s %10s" unit under_100ps failing worst_ps]
foreach unit [lsort [dict keys $near]] {
  set count [expr {[dict exists $failing $unit] ? [dict get $failing $unit] : 0}]
  puts $file [format "%-20s %12d %10d %10.1f" $unit [dict get $near $unit] $count [dict get $worst $unit]]
}
close $file
