# Top pins by edge

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return [lsort -dictionary -unique $names]
}

proc slice_box {name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set box [[$block findInst $name] getBBox]
  return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
               [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# Every second track of a layer between two coordinates along an edge
proc edge_slots {layer low high} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set grid [$block findTrackGrid $tech_layer]
  if {[$tech_layer getDirection] eq "HORIZONTAL"} {
    set tracks [$grid getGridY]
  } else {
    set tracks [$grid getGridX]
  }
  set slots {}
  set take 1
  foreach track $tracks {
    set position [expr {$track / double($dbu)}]
    if {$position < $low || $position > $high} { continue }
    if {$take} { lappend slots [list $position $layer] }
    set take [expr {!$take}]
  }
  return $slots
}

# Ports in name order onto the slots nearest a centre line, in slot order
proc place_edge {ports edge slots centre} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set count [llength $ports]
  if {[llength $slots] < $count} {
    error "pins: $count ports but [llength $slots] slots on the $edge edge"
  }
  set ranked {}
  foreach slot $slots {
    lappend ranked [list [expr {abs([lindex $slot 0] - $centre)}] {*}$slot]
  }
  set chosen {}
  foreach slot [lrange [lsort -real -index 0 $ranked] 0 [expr {$count - 1}]] {
    lappend chosen [lrange $slot 1 2]
  }
  set chosen [lsort -real -index 0 $chosen]
  set die [[ord::get_db_block] getDieArea]
  set width [expr {[$die dx] / double($dbu)}]
  set height [expr {[$die dy] / double($dbu)}]
  foreach port $ports slot $chosen {
    lassign $slot position layer
    switch $edge {
      west  { set location [list 0 $position] }
      east  { set location [list $width $position] }
      south { set location [list $position 0] }
      north { set location [list $position $height] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
  }
}

set spine_centre [expr {($spine_bottom + $spine_top) / 2.0}]

# West and east edges
# Lanes and the L2 bus come in on the west, the bus and the drain leave on
# the east. M4 is free only beside the spine, M6 over the slices as well, so
# the pins gather around the spine's centre line.
set west [port_names {tess* l2_in*}]
set east [port_names {l2_out* drain_*}]
set side_slots [concat [edge_slots M4 [expr {$spine_bottom + $macro_halo}] [expr {$spine_top - $macro_halo}]] \
  [edge_slots M6 1.0 [expr {$die_height - 1.0}]]]
place_edge $west west $side_slots $spine_centre
place_edge $east east $side_slots $spine_centre

# North edge
# AXI stands over slices 1 and 2 on M7 only, because the slices block M5 up to
# the edge. Both units behind it lie east of the centre (the AXI master from
# 360 um, the drain unit at the east end), so the pins fill the span from its
# east end, the read channels east-most for the drain and the write channels
# west of them. They take every fourth track: packed on every second one, they
# took 40% of M7 over 113 um, and global routing found its tightest spot (221%)
# at that row. Their buffers stand in the spine below them (port_buffers.tcl).
# Spread evenly over both slices, the write data pins lay up to 200 um west
# of the AXI master, and its outputs missed setup by 90 ps at global route.
set north [concat [port_names {axi_aw* axi_w* axi_b*}] [port_names {axi_ar* axi_r*}]]
set axi_west [lindex [slice_box [dict get $slices 1]] 0]
set axi_east [lindex [slice_box [dict get $slices 2]] 2]
set slots [edge_slots M7 $axi_west $axi_east]
set spread {}
for {set i [expr {[llength $slots] - 1}]} {$i >= 0 && [llength $spread] < [llength $north]} {incr i -2} {
  set spread [linsert $spread 0 [lindex $slots $i]]
}
place_edge $north north $spread $axi_east

# South edge
# The clock enters at the mouth of the centre south channel. APB, resets and
# scan sit over slice 5, beside the clock.
set channel_west [lindex [slice_box [dict get $slices 5]] 2]
set channel_east [lindex [slice_box [dict get $slices 6]] 0]
set clock_x [expr {($channel_west + $channel_east) / 2.0}]
place_pin -pin_name clk -layer M7 -location [list $clock_x 0] -force_to_die_boundary

set south [port_names {apb_* pclk presetn scan_* rst_n irq}]
lassign [slice_box [dict get $slices 5]] south_west - south_east -
set south_slots [edge_slots M7 $south_west [expr {$south_east - 2.0}]]
place_edge $south south $south_slots [expr {($south_west + $south_east) / 2.0}]

# Every port has an edge
set placed [concat $west $east $north $south clk]
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name ni {VDD VSS} && [lsearch -exact $placed $name] < 0} {
    error "pins: port $name has no edge"
  }
}
