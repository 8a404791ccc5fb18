# Tap-to-tap skew, skew over the clk domain and insertion of the flat design at one corner
source scripts/flat_load.tcl

set tap_skew_limit 20.0
set domain_skew_limit 100.0
set insertion_limit 595.0

# Taps: on each of the four tap nets of the H-tree, the clk pins of a north and
# a south slice and the buffer of that spine quarter
set tap_nets {}
foreach slice $slices {
  set net [get_full_name [get_nets -of_objects [get_pins [get_full_name $slice]/clk]]]
  if {$net ni $tap_nets} {
    lappend tap_nets $net
  }
}
set taps {}
foreach net [lsort $tap_nets] {
  set slice_pins {}
  set buffer_pins {}
  foreach pin [get_pins -of_objects [get_nets $net]] {
    if {[get_property $pin direction] ne "input"} continue
    if {[get_property $pin is_hierarchical]} {
      lappend slice_pins $pin
    } else {
      lappend buffer_pins $pin
    }
  }
  foreach pin [concat $slice_pins $buffer_pins] {
    lappend taps [list $pin $net]
  }
  if {[llength $slice_pins] != 2 || [llength $buffer_pins] != 1} {
    puts "clock_figures: FAIL at $corner, tap net $net holds [llength $slice_pins] slice pins and [llength $buffer_pins] buffers, 2 and 1 expected"
    exit 1
  }
}
if {[llength $tap_nets] != 4 || [llength $taps] != 12} {
  puts "clock_figures: FAIL at $corner, [llength $taps] taps on [llength $tap_nets] nets, 12 on 4 expected"
  exit 1
}

# A slice pin has no arrival of its own in the flat design. It takes the
# arrivals at the cells that the pin drives inside the slice, normally the
# root buffer of the slice's own tree.
proc tap_arrival {pin side} {
  set property arrival_${side}_rise
  if {![get_property $pin is_hierarchical]} {
    return [get_property $pin $property]
  }
  set arrival ""
  foreach inner [get_pins -of_objects [get_nets [get_full_name $pin]]] {
    if {[get_property $inner is_hierarchical] || [get_property $inner direction] ne "input"} continue
    set time [get_property $inner $property]
    if {$arrival eq "" || ($side eq "max" ? $time > $arrival : $time < $arrival)} {
      set arrival $time
    }
  }
  return $arrival
}

set arrivals {}
puts [format "%-22s %-18s %10s %10s" tap net early_ps late_ps]
foreach tap $taps {
  lassign $tap pin net
  set early [tap_arrival $pin min]
  set late [tap_arrival $pin max]
  if {$early eq "" || $late eq ""} {
    puts "clock_figures: FAIL at $corner, no arrival at tap [get_full_name $pin]"
    exit 1
  }
  lappend arrivals $late
  puts [format "%-22s %-18s %10.1f %10.1f" [get_full_name $pin] $net $early $late]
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
set sink_names [dict create]
foreach pin $sinks {
  set arrival [get_property $pin arrival_max_rise]
  dict set sink_names [get_full_name $pin] $arrival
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

# Registers below each tap
# A slice's registers are those inside it. A quarter's are found by walking its
# tree down through buffers, inverters and clock gates to register clock pins.
proc tree_sinks {pin} {
  global sink_names
  set found {}
  set pending [list $pin]
  set seen [dict create]
  while {[llength $pending]} {
    set pending [lassign $pending driver]
    foreach load [get_pins -of_objects [get_nets -of_objects $driver]] {
      set name [get_full_name $load]
      if {[dict exists $seen $name] || [get_property $load direction] ne "input"} continue
      dict set seen $name 1
      if {[dict exists $sink_names $name]} {
        lappend found $name
        continue
      }
      set cell [get_cells -of_objects $load]
      if {[regexp {^(BUF|INV|HB|ICG)} [get_property $cell ref_name]]} {
        lappend pending {*}[get_pins -of_objects $cell -filter "direction == output"]
      }
    }
  }
  return $found
}
puts [format "%-22s %8s %10s %10s %10s" tap registers earliest latest below_tap]
foreach tap $taps {
  lassign $tap pin net
  set name [get_full_name $pin]
  if {[get_property $pin is_hierarchical]} {
    set below [lmap sink [dict keys $sink_names] { expr {[string match "[file dirname $name]/*" $sink] ? $sink : [continue]} }]
  } else {
    set below [tree_sinks [get_pins [file dirname $name]/Y]]
  }
  if {![llength $below]} {
    puts "clock_figures: FAIL at $corner, no register below tap $name"
    exit 1
  }
  set times [lmap sink $below { dict get $sink_names $sink }]
  set tap_late [tap_arrival $pin max]
  puts [format "%-22s %8d %10.1f %10.1f %10.1f" $name [llength $below] \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [expr {[tcl::mathfunc::max {*}$times] - $tap_late}]]
}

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
