# Top outline from the top's cell area and the slices' size

proc micron {value} {
  expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}
}

set slices [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "bin_slice"} continue
  regexp {(\d+)$} [$inst getName] -> index
  dict set slices $index [$inst getName]
}
if {[dict size $slices] != 8} {
  error "floorplan: [dict size $slices] bin_slice instances, not 8"
}
set slice_master [[ord::get_db] findMaster bin_slice]
set slice_width [micron [$slice_master getWidth]]
set slice_height [micron [$slice_master getHeight]]

# Cell area once the flops are swapped for scan flops
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isCore]} continue
  set name [$master getName]
  if {[regsub {^DFFHQNx(\d)_} $name {SDFHx\1_} scan_name]} {
    set master [[ord::get_db] findMaster $scan_name]
  }
  set cell_area [expr {$cell_area + [micron [$master getWidth]] * [micron [$master getHeight]]}]
}

# Columns
# Slices step by a multiple of 0.144 um, so that place_macro keeps their M3
# and M5 pins on track, and the channels come out a little over 4 um.
set row_height 0.27
set site_width 0.054
set column_pitch [expr {ceil(($slice_width + $channel) / 0.144 - 1e-9) * 0.144}]
set die_width [expr {ceil((3 * $column_pitch + $slice_width) / $site_width - 1e-9) * $site_width}]

# Spine
# The top's cells of the scan netlist at the floorplan fill the spine and the
# six channels to the spine's utilisation, counted as a slice counts its own,
# so the spine gets what the channels leave of the free area, in an even
# number of rows.
set channel_area [expr {6 * ($column_pitch - $slice_width) * $slice_height}]
set free_area [expr {$cell_area / $spine_utilisation}]
set spine_rows [expr {int(ceil(($free_area - $channel_area) / $die_width / $row_height))}]
set spine_rows [expr {max(8, $spine_rows + $spine_rows % 2)}]
if {[info exists spine_rows_planned]} {
  set spine_rows $spine_rows_planned
}
set spine_bottom [expr {ceil($slice_height / $row_height - 1e-9) * $row_height}]
set spine_top [expr {$spine_bottom + $spine_rows * $row_height}]
set die_height [expr {ceil(($spine_top + $slice_height) / $row_height - 1e-9) * $row_height}]

initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]
puts [format "floorplan: cells %.0f um2 with scan, free area %.0f um2, channels %.0f um2" \
  $cell_area $free_area $channel_area]
puts [format "floorplan: spine %d rows (%.2f um), outline %.3f x %.3f um" \
  $spine_rows [expr {$spine_top - $spine_bottom}] $die_width $die_height]
