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

# Tracks of a layer between two coordinates along an edge that no supply
# shape crosses between two coordinates across it, as slots
proc open_tracks {layer low high across_low across_high} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set vertical [expr {[$tech_layer getDirection] eq "VERTICAL"}]
  set reach [expr {[$tech_layer getWidth] / 2 + [$tech_layer getSpacing]}]
  set across_low [expr {round($across_low * $dbu)}]
  set across_high [expr {round($across_high * $dbu)}]

  # Straps and the layer's part of every via stack, as spans along the edge
  set blocked {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} { continue }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set shapes {}
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} { set via [$box getBlockVia] }
          lassign [$box getViaXY] x y
          foreach via_box [$via getBoxes] {
            if {[[$via_box getTechLayer] getName] eq $layer} {
              lappend shapes [list [expr {$x + [$via_box xMin]}] [expr {$y + [$via_box yMin]}] \
                [expr {$x + [$via_box xMax]}] [expr {$y + [$via_box yMax]}]]
            }
          }
        } elseif {[[$box getTechLayer] getName] eq $layer} {
          lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        foreach shape $shapes {
          lassign $shape x0 y0 x1 y1
          if {$vertical} {
            if {$y1 > $across_low && $y0 < $across_high} { lappend blocked [list $x0 $x1] }
          } elseif {$x1 > $across_low && $x0 < $across_high} {
            lappend blocked [list $y0 $y1]
          }
        }
      }
    }
  }
  set blocked [lsort -integer -index 0 $blocked]

  set grid [$block findTrackGrid $tech_layer]
  set tracks [lsort -integer [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]]
  set slots {}
  set next 0
  foreach track $tracks {
    set position [expr {$track / double($dbu)}]
    if {$position < $low || $position > $high} { continue }
    while {$next < [llength $blocked] && [lindex $blocked $next 1] + $reach <= $track} { incr next }
    set open 1
    for {set i $next} {$i < [llength $blocked]} {incr i} {
      lassign [lindex $blocked $i] start end
      if {$start - $reach >= $track} { break }
      if {$end + $reach > $track} { set open 0; break }
    }
    if {$open} { lappend slots [list $position $layer] }
  }
  return $slots
}

# Every step-th slot of a list, from its first
proc every {step slots} {
  set kept {}
  for {set i 0} {$i < [llength $slots]} {incr i $step} {
    lappend kept [lindex $slots $i]
  }
  return $kept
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
# Lanes come in on the west and the drain leaves on the east. M4 is free only
# beside the spine, M6 over the slices as well, so the pins gather around the
# spine's centre line.
set west [port_names {tess*}]
set east [port_names {drain_*}]
set side_slots [concat [edge_slots M4 [expr {$spine_bottom + $macro_halo}] [expr {$spine_top - $macro_halo}]] \
  [edge_slots M6 1.0 [expr {$die_height - 1.0}]]]
place_edge $west west $side_slots $spine_centre
place_edge $east east $side_slots $spine_centre

# L2 bus
# The bus runs on M6 over the north row of slices from edge to edge
# (layer_plan.tcl), so its pins stand at the middle of that row, on every
# second M6 track that no supply stack blocks along the row. The stacks under
# the row's centre pair of M8 straps block the tracks right at the middle.
set north_middle [expr {$spine_top + $slice_height / 2.0}]
set l2_slots [every 2 [open_tracks M6 [expr {$spine_top + 1.0}] [expr {$die_height - 1.0}] 0.0 $die_width]]
place_edge [port_names {l2_in*}] west $l2_slots $north_middle
place_edge [port_names {l2_out*}] east $l2_slots $north_middle

# North edge
# The AXI port stands over slice 3 on M7 only, because the slices block M5 up
# to the edge. The AXI master and the drain unit stand below it at the spine's
# east end, so the read channels take the east end, over the drain, and the
# write channels lie west of them. The pins take every third M7 track that no
# supply stack blocks, counted from the east end. Packed on every second track
# they took 40% of M7 over 113 um, and global routing found its tightest spot
# (221%) at the row of their buffers; on every fourth they would need more
# than the slice's width. Their buffers stand in the spine below them
# (port_buffers.tcl).
set north [concat [port_names {axi_aw* axi_w* axi_b*}] [port_names {axi_ar* axi_r*}]]
lassign [slice_box [dict get $slices 3]] axi_west axi_bottom axi_east -
set axi_tracks [open_tracks M7 $axi_west $axi_east $axi_bottom $die_height]
set axi_slots [lreverse [every 3 [lreverse $axi_tracks]]]
set axi_slots [lrange $axi_slots end-[expr {[llength $north] - 1}] end]
puts [format "pins: AXI port on %d of %d open M7 tracks over slice 3, %.1f to %.1f um" \
  [llength $north] [llength $axi_tracks] [lindex $axi_slots 0 0] [lindex $axi_slots end 0]]
place_edge $north north $axi_slots $axi_east

# South edge
# The clock enters at the mouth of the centre south channel. APB, resets and
# scan sit over the middle of slice 6, below the register block. Over slice 5
# their wires came up through the crossbar beside spill station 1, where global
# routing overflowed (attempt 1 of the outline record).
set channel_west [lindex [slice_box [dict get $slices 5]] 2]
set channel_east [lindex [slice_box [dict get $slices 6]] 0]
set clock_x [expr {($channel_west + $channel_east) / 2.0}]
place_pin -pin_name clk -layer M7 -location [list $clock_x 0] -force_to_die_boundary

set south [port_names {apb_* pclk presetn scan_* rst_n irq}]
lassign [slice_box [dict get $slices 6]] south_west - south_east -
set south_slots [edge_slots M7 [expr {$south_west + 2.0}] $south_east]
place_edge $south south $south_slots [expr {($south_west + $south_east) / 2.0}]

# Every port has an edge
set placed [concat $west $east [port_names {l2_in* l2_out*}] $north $south clk]
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name ni {VDD VSS} && [lsearch -exact $placed $name] < 0} {
    error "pins: port $name has no edge"
  }
}
