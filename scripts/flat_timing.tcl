# Setup and hold of the flat design at one corner, with the worst paths across the
# slice boundary and along the L2 return bus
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

# The L2 return bus: into the first station, between the stations and out of the second
set l2_first [get_cells u_l2_station0.*]
set l2_second [get_cells u_l2_station1.*]
if {![llength $l2_first] || ![llength $l2_second]} {
  puts "flat_timing: FAIL at $corner, no L2 station registers"
  exit 1
}
set scopes [list \
  "into slices" into_slices [list -through $into_slices] \
  "out of slices" out_of_slices [list -through $out_of_slices] \
  "l2 in" l2_in [list -from [get_ports l2_in*] -to $l2_first] \
  "l2 stations" l2_stations [list -from $l2_first -to $l2_second] \
  "l2 out" l2_out [list -from $l2_second -to [get_ports l2_out*]]]

# Full reports
set report $reports/timing_$corner.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
foreach delay {max min} {
  foreach {scope file selection} $scopes {
    report_checks -path_delay $delay {*}$selection -group_path_count 3 -digits 1 > $reports/${file}_${delay}_$corner.rpt
  }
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
  foreach {scope file selection} $scopes {
    set slack [worst $delay {*}$selection]
    puts [format "%-6s %-18s %10s %10s" $check $scope [expr {$slack eq "" ? "none" : [format %.1f $slack]}] ""]
  }
}
puts "flat: paths in $reports"
if {$failures} {
  puts "flat_timing: FAIL at $corner"
  exit 1
}
puts "flat_timing: PASS at $corner"
