# Tap skew, domain skew and insertion of clk at each corner, in ps
source flow/tile_sorter/clock_sinks.tcl

set_case_analysis 0 [get_ports $scan_enable]
set report [open $build/$stage.clock.rpt w]

set taps {}
for {set s 0} {$s < 8} {incr s} { lappend taps u_slice$s/clk }
for {set q 0} {$q < 4} {incr q} { lappend taps clk_tree_quarter$q/A }
set quarter_sinks {}
for {set q 0} {$q < 4} {incr q} {
  lassign [clock_sinks [[[[ord::get_db_block] findInst clk_tree_quarter$q] findITerm Y] getNet]] registers -
  lappend quarter_sinks $registers
}

foreach corner [dict keys $corners] {
  puts $report "$corner corner"

  # Taps: each slice's clk pin and each quarter buffer's input
  set tap_arrivals {}
  foreach tap $taps {
    set arrival [clock_arrival_at $tap $corner]
    lappend tap_arrivals $arrival
    puts $report [format "  tap %-22s %7.1f" $tap $arrival]
  }
  set tap_skew [expr {[tcl::mathfunc::max {*}$tap_arrivals] - [tcl::mathfunc::min {*}$tap_arrivals]}]

  # Domain: the top's registers, and the slices' registers one insertion behind their pins
  set arrivals {}
  foreach registers $quarter_sinks q {0 1 2 3} {
    set quarter [lmap pin $registers { clock_arrival_at $pin $corner }]
    set mean [expr {[tcl::mathop::+ {*}$quarter] / [llength $quarter]}]
    puts $report [format "  quarter %d: %d registers, arrival %.1f to %.1f, mean %.1f, %.1f below its tap" $q \
      [llength $quarter] [tcl::mathfunc::min {*}$quarter] [tcl::mathfunc::max {*}$quarter] $mean \
      [expr {$mean - [clock_arrival_at clk_tree_quarter$q/A $corner]}]]
    lappend arrivals {*}$quarter
  }
  for {set s 0} {$s < 8} {incr s} {
    set slew [get_property [get_pins u_slice$s/clk] slew_max]
    lassign [slice_insertion $slice_views/bin_slice_$corner.lib $slew] insertion source
    puts $report [format "  slice %d: pin slew %.1f, insertion %.1f (%s)" $s $slew $insertion $source]
    lappend arrivals [expr {[clock_arrival_at u_slice$s/clk $corner] + $insertion}]
  }
  set domain_skew [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
  set latest [tcl::mathfunc::max {*}$arrivals]

  puts $report [format "  tap_skew %.1f (limit 20)" $tap_skew]
  puts $report [format "  domain_skew %.1f (limit 100)" $domain_skew]
  puts $report [format "  insertion %.1f (limit 595)" $latest]
  puts [format "clock: %s, tap skew %.1f, domain skew %.1f, insertion %.1f ps" $corner $tap_skew $domain_skew $latest]
}
close $report
