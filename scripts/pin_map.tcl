# Pin map of the routed top by interface, as a reStructuredText table for the
# integration notes. PIN_DB names the database and PIN_MAP the table written.
read_db $::env(PIN_DB)
set output $::env(PIN_MAP)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]

# Interfaces in the order of the interface description
set interfaces {
  "core clock"        {clk}
  "core reset"        {rst_n}
  "APB clock, reset"  {pclk presetn}
  "scan"              {scan_en scan_in* scan_out*}
  "interrupt"         {irq}
  "lane 0"            {tess0_*}
  "lane 1"            {tess1_*}
  "lane 2"            {tess2_*}
  "lane 3"            {tess3_*}
  "L2 bus, entry"     {l2_in*}
  "L2 bus, exit"      {l2_out*}
  "drain"             {drain_*}
  "AXI write"         {axi_aw* axi_w* axi_b*}
  "AXI read"          {axi_ar* axi_r*}
  "APB"               {apb_*}
}

# Edge and position of each signal pin, from its shape on the outline
set pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1} {
    error "pin_map: $name has [llength $bpins] pins"
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set layer [[$box getTechLayer] getName]
  if {[$box xMin] <= 0} {
    set edge west
    set position $y
  } elseif {[$box xMax] >= [$die xMax]} {
    set edge east
    set position $y
  } elseif {[$box yMin] <= 0} {
    set edge south
    set position $x
  } elseif {[$box yMax] >= [$die yMax]} {
    set edge north
    set position $x
  } else {
    error "pin_map: $name stands inside the outline at ($x, $y)"
  }
  dict set pins $name [list $edge $layer $position]
}

# One row for each interface and edge
set rows {}
set placed {}
foreach {interface patterns} $interfaces {
  set names {}
  foreach pattern $patterns {
    lappend names {*}[lsort -dictionary [dict keys $pins $pattern]]
  }
  if {![llength $names]} {
    error "pin_map: no pin for $interface ($patterns)"
  }
  lappend placed {*}$names
  set edges {}
  foreach name $names {
    dict lappend edges [lindex [dict get $pins $name] 0] $name
  }
  dict for {edge members} $edges {
    set layers {}
    set ranked {}
    foreach name $members {
      lassign [dict get $pins $name] - layer position
      dict incr layers $layer
      lappend ranked [list $position $name]
    }
    set ranked [lsort -real -index 0 $ranked]
    set along [expr {$edge in {west east} ? "from the south" : "from the west"}]
    set layer_text [join [lmap layer [lsort [dict keys $layers]] { format "%s (%d)" $layer [dict get $layers $layer] }] ", "]
    lassign [lindex $ranked 0] low first
    lassign [lindex $ranked end] high last
    if {[llength $ranked] == 1} {
      set span [format "%.3f %s" $low $along]
      set order "one pin"
    } else {
      set span [format "%.3f to %.3f %s" $low $high $along]
      set order [expr {[lmap entry $ranked { lindex $entry 1 }] eq [lsort -dictionary $members] ? "name order" : "mixed"}]
      set order "``$first`` to ``$last``, $order"
    }
    lappend rows [list $interface [llength $members] $edge $layer_text $span $order]
  }
}
set missing [lmap name [dict keys $pins] { expr {$name in $placed ? [continue] : $name} }]
if {[llength $missing]} {
  error "pin_map: no interface for [join $missing]"
}

# Supply straps
foreach net {VDD VSS} {
  set straps {}
  foreach bpin [[$block findBTerm $net] getBPins] {
    foreach box [$bpin getBoxes] {
      lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {[$box dx] / double($dbu)}] [[$box getTechLayer] getName]]
    }
  }
  set straps [lsort -real -index 0 $straps]
  lassign [lindex $straps 0] first strap_width layer
  lassign [lindex $straps end] last
  lappend rows [list "supply $net" [llength $straps] "face" "$layer ([llength $straps])" \
    [format "%.1f to %.1f from the west" $first $last] [format "straps %.1f um wide, at their centres, full height" $strap_width]]
}

# Table
set header {interface pins edge layers "position (um)" "order along the edge"}
set widths {}
foreach column [lsearch -all $header *] {
  set size [string length [lindex $header $column]]
  foreach row $rows {
    set size [expr {max($size, [string length [lindex $row $column]])}]
  }
  lappend widths $size
}
set rule [join [lmap size $widths { string repeat = $size }] " "]
proc table_line {cells widths} {
  set padded {}
  foreach cell $cells size $widths {
    lappend padded [format "%-*s" $size $cell]
  }
  string trimright [join $padded " "]
}
set file [open $output w]
puts $file ".. Written by scripts/pin_map.tcl from the routed top ([file tail $::env(PIN_DB)],"
puts $file "   [format "%.2f x %.2f" $width $height] um); make $output writes it again."
puts $file ""
puts $file $rule
puts $file [table_line $header $widths]
puts $file $rule
foreach row $rows {
  puts $file [table_line $row $widths]
}
puts $file $rule
close $file
puts "pin_map: [dict size $pins] signal pins in [llength $rows] rows written to $output"
