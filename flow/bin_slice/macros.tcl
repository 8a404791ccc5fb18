# Macros. Logic stands along the spine-facing (south) edge, the bin-cache banks
# in two columns at the side edges and the register files along the north edge.

# Bin-cache banks: two columns at the north ends of the side edges, pins facing inwards
set top_bank [snap [expr {$height - $bank_height}] $row_height]
set low_bank [snap [expr {$top_bank - $bank_height - $macro_halo}] $row_height]
set east_x [snap [expr {$width - $bank_width}] $site_width]
foreach name $banks {x y orientation} [list 0 $top_bank MY 0 $low_bank MY $east_x $top_bank R0 $east_x $low_bank R0] {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
}

# Register files along the north edge, in two pairs one bump pitch apart, each pair
# with its pins facing a shared channel
set file_y [snap [expr {$height - $file_height}] $row_height]
foreach {first second} $files pair {0 1} {
  set centre [expr {$width / 2 + ($pair - 0.5) * $bump_pitch}]
  set west_x [snap [expr {$centre - $macro_pin_channel / 2 - $file_width}] $site_width]
  set east_x [snap [expr {$centre + $macro_pin_channel / 2}] $site_width]
  place_macro -macro_name $first -location [list $west_x $file_y] -orientation MY
  place_macro -macro_name $second -location [list $east_x $file_y] -orientation R0
}

# Hold buffers for the macro inputs go in the channels on their pin sides, so
# placement fills those only half.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach name [concat $banks $files] {
  set inst [[ord::get_db_block] findInst $name]
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] / double($dbu)}]
  set x1 [expr {[$box xMax] / double($dbu)}]
  set y0 [expr {[$box yMin] / double($dbu)}]
  set y1 [expr {[$box yMax] / double($dbu)}]
  if {[$inst getOrient] eq "MY"} {
    set channel [list $x1 $y0 [expr {$x1 + $macro_pin_channel}] $y1]
  } else {
    set channel [list [expr {$x0 - $macro_pin_channel}] $y0 $x0 $y1]
  }
  create_blockage -region $channel -max_density 50
}

# The register-file pairs send about 300 wires each out of the bottom of their
# shared pin channel, so the rows below each pair are also filled only half.
set mouth_depth 8.0
foreach {first second} $files {
  set west [[[ord::get_db_block] findInst $first] getBBox]
  set east [[[ord::get_db_block] findInst $second] getBBox]
  set x0 [expr {[$west xMin] / double($dbu)}]
  set x1 [expr {[$east xMax] / double($dbu)}]
  set y1 [expr {[$west yMin] / double($dbu)}]
  create_blockage -region [list $x0 [expr {$y1 - $mouth_depth}] $x1 $y1] -max_density 50
}
