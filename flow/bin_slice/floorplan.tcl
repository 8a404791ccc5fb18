# Slice outline from the cell area and the macros' arrangement

proc instances_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [$inst getName]
    }
  }
  lsort -dictionary $found
}

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

proc snap {value grid} {
  expr {floor($value / $grid + 1e-9) * $grid}
}

# Cell area once the flops are swapped for scan flops
set scan_growth 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[regsub {^DFFHQNx(\d)_} $name {SDFHx\1_} scan_name]} {
    lassign [master_size $name] width height
    lassign [master_size $scan_name] scan_width
    set scan_growth [expr {$scan_growth + ($scan_width - $width) * $height}]
  }
}
set cell_area [expr {[std_cell_area] + $scan_growth}]

# Macros
set banks [instances_of fakeram_256x64]
set files [instances_of fakeregfile_128x64]
lassign [master_size fakeram_256x64] bank_width bank_height
lassign [master_size fakeregfile_128x64] file_width file_height
set macro_area [expr {[llength $banks] * $bank_width * $bank_height + [llength $files] * $file_width * $file_height}]

# Height from the bank columns and a logic strip below them along the pins
set row_height 0.27
set site_width 0.054
set logic_strip 11.0
set height [expr {ceil((2 * $bank_height + $macro_halo + $logic_strip) / $row_height) * $row_height}]

# Width from the utilisation, but no less than the macros need across
set width_for_area [expr {($cell_area / $utilisation + $macro_area) / $height}]
set bank_column [expr {$bank_width + $macro_pin_channel + $macro_halo}]
set file_pair [expr {2 * $file_width + $macro_pin_channel}]
set width_for_macros [expr {2 * $bank_column + $bump_pitch + $file_pair + 2 * $macro_halo}]
set width [expr {ceil(max($width_for_area, $width_for_macros) / 0.432) * 0.432}]

# The rows start one row above the spine-facing edge. A rail on the edge itself
# would carry via stacks whose M3 pads stand 17 nm outside the outline, where
# the top's M3 wires, which cannot see them, come within the corner spacing.
initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 $row_height $width $height] -site $site
puts [format "outline %.3f x %.3f um, cells %.0f um2 with scan, macros %.0f um2, utilisation %.1f%%" \
  $width $height $cell_area $macro_area [expr {100 * $cell_area / ($width * $height - $macro_area)}]]

