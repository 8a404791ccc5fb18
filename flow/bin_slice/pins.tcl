# Signal pins along the spine-facing (south) edge, in data-flow order from west to
# east, alternating between M3 and M5. The top flips south slices about the x
# axis, so every slice shows the same x order to the spine.
set pin_order {
  entry_valid entry_class entry_tile* entry_data*
  retire_ptr* flush_req tile_chunks_log2*
  rec_req_valid rec_req_tile*
  rst scan_en clk
  credit_valid credit_class
  rec_rsp_valid rec_rsp_count*
  append_pulse drop_pulse flush_done slice_ready
  spill_credit spill_valid spill_last spill_keep* spill_tile* spill_chunk* spill_data*
}

set pins {}
foreach pattern $pin_order {
  set names [lmap port [get_ports $pattern] { get_full_name $port }]
  if {![llength $names]} {
    error "pins: no port matches $pattern"
  }
  lappend pins {*}[lsort -dictionary $names]
}

# Each chain's input and output pins stand under its own strip of the slice, a
# quarter and three quarters of the way across it.
set chains [llength [get_ports scan_in*]]
set total [expr {[llength $pins] + 2 * $chains}]
for {set chain 0} {$chain < $chains} {incr chain} {
  dict set scan_slots [expr {round(($chain + 0.25) * $total / $chains)}] "scan_in\[$chain\]"
  dict set scan_slots [expr {round(($chain + 0.75) * $total / $chains)}] "scan_out\[$chain\]"
}
set ordered {}
for {set slot 0} {$slot < $total} {incr slot} {
  if {[dict exists $scan_slots $slot]} {
    lappend ordered [dict get $scan_slots $slot]
  } else {
    set pins [lassign $pins next]
    lappend ordered $next
  }
}

# The clock pin stands at the middle of the edge, below the root of the slice's
# own tree, so its branches to both bank columns are alike.
set pins [lsearch -all -inline -not -exact $ordered clk]
set pins [linsert $pins [expr {[llength $pins] / 2}] clk]

set unplaced [lmap port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $pins || $name in {VDD VSS}} continue
  set name
}]
if {[llength $unplaced]} {
  error "pins: no place for [join $unplaced]"
}

# Pins spread evenly between the macro columns' outer channels, each on a track
set track_offset {M3 0.009 M5 0.012}
set track_pitch {M3 0.036 M5 0.048}
set pin_width {M3 0.018 M5 0.024}
set first [expr {$bank_width / 2}]
set step [expr {($width - 2 * $first) / ([llength $pins] - 1)}]
foreach name $pins {
  set index [lsearch -exact $pins $name]
  set layer [lindex $pin_layers [expr {$index % 2}]]
  set offset [dict get $track_offset $layer]
  set pitch [dict get $track_pitch $layer]
  set x [expr {$offset + round(($first + $index * $step - $offset) / $pitch) * $pitch}]
  place_pin -pin_name $name -layer $layer -location [list $x 0] \
    -pin_size [list [dict get $pin_width $layer] 0.2] -force_to_die_boundary
}
