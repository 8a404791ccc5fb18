# Tap-to-tap skew, skew over the clk domain and insertion of the flat design at one corner
source scripts/flat_load.tcl

set tap_skew_limit 20.0
set domain_skew_limit 100.0
set insertion_limit 595.0

# Taps: every slice's clk pin, and the buffers that hang on the same tree nets,
# one for each quarter of the spine
set taps {}
set tap_nets {}
foreach slice $slices {
  set pin [get_pins [get_full_name $slice]/clk]
  lappend taps $pin
  lappend tap_nets [get_full_name [get_nets -of_objects $pin]]
}
foreach net [lsort -unique $tap_nets] {
  foreach pin [get_pins -of_objects [get_nets $net]] {
    if {[get_property $pin direction] eq "input" && ![get_property $pin is_hierarchical]} {
      lappend taps $pin
    }
  }
}

if {[llength $taps] != 12} {
  puts "clock_figures: FAIL at $corner, [llength $taps] taps on [llength [lsort -unique $tap_nets]] nets, 12 expected"
  exit 1
}

# A slice pin has no arrival of its own in the flat design. It takes the latest
# arrival at the cells that the pin drives inside the slice, normally the root
# buffer of the slice's own tree.
set arrivals {}
puts [format "%-28s %10s" tap arrival_ps]
foreach pin $taps {
  set arrival 0.0
  if {[get_property $pin is_hierarchical]} {
    foreach inner [get_pins -of_objects [get_nets [get_full_name $pin]]] {
      if {![get_property $inner is_hierarchical] && [get_property $inner direction] eq "input"} {
        set arrival [expr {max($arrival, [get_property $inner arrival_max_rise])}]
      }
    }
  } else {
    set arrival [get_property $pin arrival_max_rise]
  }
  lappend arrivals $arrival
  puts [format "%-28s %10.1f" [get_full_name $pin] $arrival]
}
set tap_skew [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]

# Every register and macro clock pin of clk, through the slices
set sinks [all_registers -clock [get_clocks clk] -clock_pins]
if {![llength $sinks]} {
  puts "clock_figures: FAIL at $corner, no register clocked by clk"
  exit 1
}
set latest 0.0
set earliest ""
foreach pin $sinks {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival > $latest} {
    set latest $arrival
    set latest_pin [get_full_name $pin]
  }
  if {$earliest eq "" || $arrival < $earliest} {
    set earliest $arrival
    set earliest_pin [get_full_name $pin]
  }
}
set domain_skew [expr {$latest - $earliest}]

# Verdict
set failures 0
proc figure {name passed text} {
  global failures
  puts [format "%-5s %-16s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $text]
  if {!$passed} {
    incr failures
  }
}
figure tap_skew [expr {$tap_skew <= $tap_skew_limit}] [format "%.1f ps (at most %.0f)" $tap_skew $tap_skew_limit]
figure domain_skew [expr {$domain_skew <= $domain_skew_limit}] \
  [format "%.1f ps over %d sinks, %s to %s (at most %.0f)" $domain_skew [llength $sinks] $earliest_pin $latest_pin $domain_skew_limit]
figure insertion [expr {$latest <= $insertion_limit}] [format "%.1f ps at %s (at most %.0f)" $latest $latest_pin $insertion_limit]

if {$failures} {
  puts "clock_figures: FAIL at $corner"
  exit 1
}
puts "clock_figures: PASS at $corner"
