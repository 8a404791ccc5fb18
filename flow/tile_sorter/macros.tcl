# Slices: s in column s mod 4 from the west, 0 to 3 north of the spine in R0
# and 4 to 7 south of it in MX, so that every slice faces the spine with its
# pins in the same x order and each column's two slices stand opposite.
dict for {index name} $slices {
  set x [expr {($index % 4) * $column_pitch}]
  if {$index < 4} {
    place_macro -macro_name $name -location [list $x $spine_top] -orientation R0
  } else {
    place_macro -macro_name $name -location [list $x [expr {$spine_bottom - $slice_height}]] \
      -orientation MX
  }
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

# Channels as placed
set channels {}
foreach west {0 1 2} {
  set west_box [[[ord::get_db_block] findInst [dict get $slices $west]] getBBox]
  set east_box [[[ord::get_db_block] findInst [dict get $slices [expr {$west + 1}]]] getBBox]
  lappend channels [format %.3f [micron [expr {[$east_box xMin] - [$west_box xMax]}]]]
}
puts "macros: channels [join $channels {, }] um"

# Rows along the die's north and south edges go, so that no rail, and no
# strap that ends on a rail, lies on the die's edge.
set die_box [[ord::get_db_block] getDieArea]
foreach row [[ord::get_db_block] getRows] {
  set box [$row getBBox]
  if {[$box yMin] <= [$die_box yMin] || [$box yMax] >= [$die_box yMax]} {
    odb::dbRow_destroy $row
  }
}
