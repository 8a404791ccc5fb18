# Feed points for the sign-off drop analysis
# Each rail's bumps are 16 um pads on a 40 um grid, VDD centred at
# (20 + 40i, 15 + 40j) and VSS at (40i, 40j - 5) from the die's corner. A pad
# is modelled by four points 4 um apart along every M9 strap of its own rail
# that runs under it.
#
# The rows of bumps sit 5 um south of a grid from the corner so that each
# rail has a row within about 15 um of both rows of slices' centre lines,
# where the slices' current comes up. From the corner itself the north row's
# VSS strap lay 19.7 um from the nearest VSS row, and its drop was the
# highest.

read_db $::env(TOP_DB)
set output $::env(TOP_SOURCES)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set pad 16.0
set pitch 40.0
set offsets {-6.0 -2.0 2.0 6.0}

proc straps {net_name layer_name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set found {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} continue
      lappend found [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                          [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
  return $found
}

set file [open $output w]
puts $file "# Feed points under the bumps, from flow/tile_sorter/power_sources.tcl"
puts $file "\[power\]"
set row_shift -5.0
foreach {net first} {VDD 20.0 VSS 0.0} {
  set points {}
  set strap_list [straps $net M9]
  set first_y [expr {$first + $row_shift}]
  while {$first_y - $pitch + $pad / 2 > 0} {
    set first_y [expr {$first_y - $pitch}]
  }
  for {set centre_y $first_y} {$centre_y - $pad / 2 < $die_height} {set centre_y [expr {$centre_y + $pitch}]} {
    for {set centre_x $first} {$centre_x - $pad / 2 < $die_width} {set centre_x [expr {$centre_x + $pitch}]} {
      foreach strap $strap_list {
        lassign $strap x0 y0 x1 y1
        set left [expr {max($x0, $centre_x - $pad / 2)}]
        set right [expr {min($x1, $centre_x + $pad / 2)}]
        if {$right <= $left} continue
        set x [expr {($left + $right) / 2.0}]
        foreach offset $offsets {
          set y [expr {$centre_y + $offset}]
          if {$y < $y0 || $y > $y1} continue
          lappend points [format {["M9", %.3f, %.3f]} $x $y]
        }
      }
    }
  }
  if {[llength $points] == 0} {
    error "power sources: no M9 strap of $net under a bump"
  }
  puts $file "sources.$net = \["
  puts $file "  [join $points ",\n  "],"
  puts $file "\]"
  puts "power sources: $net [llength $points] points"
}
close $file
