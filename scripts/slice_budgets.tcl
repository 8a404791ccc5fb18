# Worst slack through each slice's port groups at one corner, beside the slice's own budgets
source scripts/flat_load.tcl

set reports [expr {[info exists ::env(FLAT_REPORTS)] ? $::env(FLAT_REPORTS) : "build/checks/flat"}]
file mkdir $reports

proc fail {text} {
  global corner
  puts "slice_budgets: FAIL at $corner, $text"
  exit 1
}

# Budgets of the slice's own sign-off
# Every data input and every output of the slice shares one set of delays, so
# each is read once from the slice's functional constraints.
set slice_sdc [expr {[info exists ::env(SLICE_SDC)] ? $::env(SLICE_SDC) : "constraints/bin_slice.func.sdc"}]
if {![file exists $slice_sdc]} {
  fail "missing SLICE_SDC $slice_sdc"
}
set channel [open $slice_sdc]
set slice_text [read $channel]
close $channel
foreach {direction ports} {in data_inputs out data_outputs} {
  foreach side {max min} {
    set pattern [format {set_%sput_delay \{\*\}\$outside -%s (-?[0-9.]+) \$%s} $direction $side $ports]
    set found [regexp -all -inline -line $pattern $slice_text]
    if {[llength $found] != 2} {
      fail "$slice_sdc sets the $side ${direction}put delay of \$$ports [expr {[llength $found] / 2}] times, once expected"
    }
    dict set budget $direction $side [lindex $found 1]
  }
}

# Port groups of bin_slice
set groups {
  entries        in  {entry_valid entry_data* entry_tile* entry_class}
  "retire pointer" in {retire_ptr*}
  credits        out {credit_valid credit_class}
  "spill link"   out {spill_valid spill_data* spill_tile* spill_chunk* spill_keep* spill_last}
  "spill credit" in  {spill_credit}
  records        in  {rec_req_valid rec_req_tile*}
  records        out {rec_rsp_valid rec_rsp_count*}
  control        in  {rst tile_chunks_log2* flush_req}
  status         out {append_pulse drop_pulse flush_done slice_ready}
  scan           in  {scan_in*}
  scan           out {scan_out*}
}
set instance_filter [expr {[info exists ::env(SLICE_INSTANCES)] ? $::env(SLICE_INSTANCES) : "*"}]
set instances [lsort [lmap slice $slices { get_full_name $slice }]]
set instances [lsearch -all -inline -glob $instances $instance_filter]
if {![llength $instances]} {
  fail "no bin_slice instance matches $instance_filter"
}

set checks [dict get {slow {setup max hold min} fast {hold min}} $corner]

# Worst path through each instance's group
set table $reports/slice_budgets_$corner.tsv
set channel [open $table w]
puts $channel [join {instance group direction check corner slack_ps budget_max_ps budget_min_ps startpoint endpoint} \t]
foreach instance $instances {
  foreach {group direction patterns} $groups {
    set pins {}
    foreach pattern $patterns {
      set matched [get_pins -quiet $instance/$pattern]
      if {![llength $matched]} {
        fail "no pin $instance/$pattern"
      }
      lappend pins {*}$matched
    }
    foreach pin $pins {
      if {[get_property $pin direction] ne "${direction}put"} {
        fail "[get_full_name $pin] is not an ${direction}put of $group"
      }
    }
    foreach {check delay} $checks {
      set ends [find_timing_paths -path_delay $delay -through $pins -sort_by_slack -group_path_count 1]
      if {![llength $ends]} {
        fail "no $check path through $instance $group ($direction)"
      }
      set end [lindex $ends 0]
      set slack [get_property $end slack]
      if {![string is double -strict $slack]} {
        fail "$check slack through $instance $group ($direction) reads '$slack'"
      }
      puts $channel [join [list $instance $group $direction $check $corner_tag [format %.1f $slack] \
        [dict get $budget $direction max] [dict get $budget $direction min] \
        [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]] \t]
    }
  }
}
close $channel
puts "slice_budgets: [llength $instances] instances at $corner in $table"
