# Setup and hold of the flat design at one corner, with the worst paths across the
# slice boundary
source scripts/flat_load.tcl

set reports [expr {[info exists ::env(FLAT_REPORTS)] ? $::env(FLAT_REPORTS) : "build/checks/flat"}]
file mkdir $reports

# Slice pins, the clock aside
set into_slices {}
set out_of_slices {}
foreach slice $slices {
  foreach pin [get_pins [get_full_name $slice]/*] {
    if {[get_property $pin is_clock]} continue
    if {[get_property $pin direction] eq "input"} {
      lappend into_slices $pin
    } else {
      lappend out_of_slices $pin
    }
  }
}

proc worst {delay args} {
  set ends [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1 {*}$args]
  if {![llength $ends]} {
    return ""
  }
  get_property [lindex $ends 0] slack
}

# Full reports
set report $reports/timing_$corner.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
foreach delay {max min} {
  report_checks -path_delay $delay -through $into_slices -group_path_count 3 -digits 1 > $reports/into_slices_${delay}_$corner.rpt
  report_checks -path_delay $delay -through $out_of_slices -group_path_count 3 -digits 1 > $reports/out_of_slices_${delay}_$corner.rpt
}

# Summary
set failures 0
puts [format "%-6s %-18s %10s %10s" check paths wns_ps tns_ps]
foreach {check delay} {setup max hold min} {
  set wns [worst_slack -$delay]
  set tns [total_negative_slack -$delay]
  puts [format "%-6s %-18s %10.1f %10.1f" $check all $wns $tns]
  if {$wns < 0} {
    incr failures
  }
  foreach {scope pins} [list "into slices" $into_slices "out of slices" $out_of_slices] {
    set slack [worst $delay -through $pins]
    puts [format "%-6s %-18s %10s %10s" $check $scope [expr {$slack eq "" ? "none" : [format %.1f $slack]}] ""]
  }
}
puts "flat: paths in $reports"
if {$failures} {
  puts "flat_timing: FAIL at $corner"
  exit 1
}
puts "flat_timing: PASS at $corner"
