# H-tree of clk from the pin at the south edge to the twelve taps along the spine

set block [ord::get_db_block]
set tree_buffer BUFx16f_ASAP7_75t_L
set tree_master [[ord::get_db] findMaster $tree_buffer]

proc micron {value} {
  expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}
}

proc box_centre {box} {
  list [micron [expr {([$box xMin] + [$box xMax]) / 2}]] [micron [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Points of the tree
set slices [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "bin_slice"} continue
  regexp {(\d+)$} [$inst getName] -> index
  dict set slices $index $inst
}
set spine_bottom [micron [[[dict get $slices 4] getBBox] yMax]]
set spine_top [micron [[[dict get $slices 0] getBBox] yMin]]
set spine_centre [expr {($spine_bottom + $spine_top) / 2.0}]
set column_x {}
foreach column {0 1 2 3} {
  lappend column_x [lindex [box_centre [[[dict get $slices $column] findITerm clk] getBBox]] 0]
}
set half_x [list [expr {([lindex $column_x 0] + [lindex $column_x 1]) / 2.0}] \
                 [expr {([lindex $column_x 2] + [lindex $column_x 3]) / 2.0}]]
set clock_port [$block findBTerm clk]
lassign [box_centre [$clock_port getBBox]] trunk_x -
set root_x [expr {([lindex $half_x 0] + [lindex $half_x 1]) / 2.0}]
if {abs($root_x - $trunk_x) > 1.0} {
  error "clock: the clk pin at x = $trunk_x is not under the spine's centre ($root_x)"
}

# Buffers
# Each buffer's centre is put on its point, in the row there, and fixed, so
# that legalisation moves the other cells and keeps the tree symmetric.
proc place_tree_buffer {name x y} {
  global block tree_master tree_buffer
  set width [micron [$tree_master getWidth]]
  set row_found ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$y >= [micron [$box yMin]] && $y < [micron [$box yMax]] \
        && $x - $width / 2 >= [micron [$box xMin]] && $x + $width / 2 <= [micron [$box xMax]]} {
      set row_found $row
    }
  }
  if {$row_found eq ""} {
    error "clock: no row for $name at $x $y"
  }
  set site [micron [[$row_found getSite] getWidth]]
  set row_box [$row_found getBBox]
  set left [expr {[micron [$row_box xMin]] + round(($x - $width / 2 - [micron [$row_box xMin]]) / $site) * $site}]

  # A tap cell on the point moves the buffer to the nearer side of it.
  foreach inst [$block getInsts] {
    if {![string match TAP* [$inst getName]]} continue
    set box [$inst getBBox]
    if {[micron [$box yMin]] != [micron [$row_box yMin]]} continue
    set tap_left [micron [$box xMin]]
    set tap_right [micron [$box xMax]]
    if {$left < $tap_right && $left + $width > $tap_left} {
      if {$x < ($tap_left + $tap_right) / 2} {
        set left [expr {$tap_left - ceil($width / $site - 1e-9) * $site}]
      } else {
        set left $tap_right
      }
    }
  }
  make_instance $name $tree_buffer
  place_inst -name $name -location [list $left [micron [$row_box yMin]]] \
    -orientation [$row_found getOrient] -status FIRM
  return [$block findInst $name]
}

set clock_net [$clock_port getNet]
set sinks {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] getName] ne "bin_slice"} {
    lappend sinks $iterm
  }
}

set pin_buffer [place_tree_buffer clk_tree_pin $trunk_x 0.5]
# The root is a pair of buffers, one for each half of the spine, so that each
# branch is a net of its own and the router can keep the two alike. As one net
# with two loads, the west branch came out 17 ps later after global routing.
set roots {}
foreach offset {-0.756 0.756} index {0 1} {
  lappend roots [place_tree_buffer clk_tree_root$index [expr {$root_x + $offset}] $spine_centre]
}
set halves {}
foreach x $half_x index {0 1} {
  lappend halves [place_tree_buffer clk_tree_half$index $x $spine_centre]
}
set taps {}
set quarters {}
foreach x $column_x index {0 1 2 3} {
  lappend taps [place_tree_buffer clk_tree_tap$index $x $spine_centre]
  lappend quarters [place_tree_buffer clk_tree_quarter$index [expr {$x + 2.16}] $spine_centre]
}

# Nets
# Net names end in _net, because netlist readers refuse a net and a cell of
# one name.
proc tree_net {name driver loads} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  [$driver findITerm Y] connect $net
  foreach load $loads {
    if {[$load getTypeName] eq "dbInst"} {
      [$load findITerm A] connect $net
    } else {
      $load connect $net
    }
  }
  return $net
}

foreach iterm [$clock_net getITerms] { $iterm disconnect }
[$pin_buffer findITerm A] connect $clock_net
set tree_nets {}
lappend tree_nets [tree_net clk_tree_trunk_net $pin_buffer $roots]
foreach root $roots half $halves index {0 1} {
  lappend tree_nets [tree_net clk_tree_spine${index}_net $root [list $half]]
}
foreach half $halves index {0 1} {
  lappend tree_nets [tree_net clk_tree_half${index}_net $half [lrange $taps [expr {2 * $index}] [expr {2 * $index + 1}]]]
}
foreach tap $taps quarter $quarters column {0 1 2 3} {
  set loads [list [[dict get $slices $column] findITerm clk] [[dict get $slices [expr {$column + 4}]] findITerm clk] $quarter]
  lappend tree_nets [tree_net clk_tree_tap${column}_net $tap $loads]
}

# Spine quarters
# A sink joins the quarter whose column centre is nearest.
set quarter_loads [dict create 0 {} 1 {} 2 {} 3 {}]
foreach iterm $sinks {
  lassign [[$iterm getInst] getLocation] x
  set x [micron $x]
  set quarter 0
  foreach boundary [list [lindex $half_x 0] $root_x [lindex $half_x 1]] {
    if {$x >= $boundary} { incr quarter }
  }
  dict lappend quarter_loads $quarter $iterm
}
set leaf_nets {}
foreach quarter $quarters index {0 1 2 3} {
  lappend leaf_nets [tree_net clk_leaf$index $quarter [dict get $quarter_loads $index]]
  puts "clock: quarter $index drives [llength [dict get $quarter_loads $index]] sinks"
}

# Wires of the tree
# Double width and spacing on M6 and M7, and equal lengths among the nets of
# each level. With clock_wires set, the stage draws the wires itself at
# 0.16 um with 0.072 um spacing (clock_wires.tcl), because the kit's width
# table for M6 and M7 has 0.032, 0.16, 0.288, 0.416 and 0.544 um and the router
# draws a double width of 0.064 um at the least width.
# A drawn tree is priced by the double rule until its wires are drawn. Under
# the 0.16 um rule the estimate put the taps 23 to 30 ps later than the drawn
# metal extracts (4 to 9 ps earlier under the double rule), and the stage's
# setup repair took another course from there, which cost the routed top
# 10.5 ps of setup.
if {$clock_wires} {
  create_ndr -name clock_tree_wide -width {M1:M5 *1 M6:M7 0.16 M8:Pad *1} -spacing {M1:M5 *1 M6:M7 0.072 M8:Pad *1}
}
create_ndr -name clock_tree_double -width *2 -spacing *2
set tree_rule clock_tree_double
foreach net $tree_nets {
  assign_ndr -ndr $tree_rule -net [$net getName]
}
keep_nets_on_layers [get_nets clk_tree_*] M6 M7
if {!$clock_wires} {
  foreach group $tree_length_groups {
    match_net_lengths [get_nets $group] 2
  }
}

# Nets below the taps
# The tree builder works on the quarter nets and on every net behind a clock
# gate that hangs on them, since it builds no tree on a gated net that it is
# not given.
set gated_nets {}
foreach net $leaf_nets {
  foreach iterm [$net getITerms] {
    set gate [$iterm getInst]
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    set output [[$gate findITerm GCLK] getNet]
    if {$output ne "NULL"} {
      lappend gated_nets $output
    }
  }
}
puts "clock: [llength $tree_nets] tree nets, [llength $leaf_nets] quarter nets, [llength $gated_nets] gated nets"
