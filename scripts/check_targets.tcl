# Area, threshold and channel targets of a placed or routed level, from its databases
set design $::env(DESIGN)
source flow/$design/setup.tcl

# Targets of the requirements
set slvt_limit 32.0
set hold_area_limit 10.0
set utilisation_target 54.0
set utilisation_band 4.0
set channel_limit 12.0

# Hold buffers are the repair's own instances and the kit's delay cells.
set hold_instance_pattern hold*
set hold_master_pattern HB*

foreach input {DB SCAN_DB} {
  if {![info exists ::env($input)] || ![file exists $::env($input)]} {
    puts "check_targets: FAIL, no database to read ($input [expr {[info exists ::env($input)] ? $::env($input) : {unset}}])"
    exit 1
  }
}

# Standard cells of the scan netlist at the floorplan, taps left out, for the
# utilisation below. Only one design can be loaded at a time, so the scan stage
# is counted and cleared before the level itself is read.
read_db $::env(SCAN_DB)
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set scan_area 0.0
set scan_cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
  incr scan_cells
  set scan_area [expr {$scan_area + [$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
}
if {$scan_cells == 0} {
  puts "check_targets: FAIL, no standard cells in $::env(SCAN_DB)"
  exit 1
}
ord::clear

read_db $::env(DB)
set block [ord::get_db_block]
set failures 0

proc target {name passed figure} {
  global failures
  puts [format "%-5s %-18s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $figure]
  if {!$passed} {
    incr failures
  }
}

proc box_area {box} {
  global dbu
  expr {([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) / ($dbu * $dbu)}
}

# Cells by kind
# Fillers and decaps take no part. Taps count towards utilisation only.
set macros {}
set logic_cells 0
set logic_area 0.0
set tap_area 0.0
set slvt_cells 0
set hold_cells 0
set hold_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    lappend macros $inst
    continue
  }
  if {![$master isCore] || [regexp {^(FILLER|DECAP)} $name]} continue
  set area [expr {[$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
  if {[string match TAPCELL* $name]} {
    set tap_area [expr {$tap_area + $area}]
    continue
  }
  incr logic_cells
  set logic_area [expr {$logic_area + $area}]
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt_cells
  }
  if {[string match $hold_instance_pattern [$inst getName]] || [string match $hold_master_pattern $name]} {
    incr hold_cells
    set hold_area [expr {$hold_area + $area}]
  }
}
if {$logic_cells == 0} {
  puts "check_targets: FAIL, no standard cells in $::env(DB)"
  exit 1
}

# SLVT share of cells
set slvt_share [expr {100.0 * $slvt_cells / $logic_cells}]
target slvt_share [expr {$slvt_share <= $slvt_limit}] \
  [format "%.1f%% (%d of %d cells, at most %.0f%%)" $slvt_share $slvt_cells $logic_cells $slvt_limit]

# Hold-buffer share of cell area
set hold_share [expr {100.0 * $hold_area / $logic_area}]
target hold_buffer_area [expr {$hold_share < $hold_area_limit}] \
  [format "%.2f%% (%d cells, %.1f of %.1f um2, under %.0f%%)" $hold_share $hold_cells $hold_area $logic_area $hold_area_limit]

# Utilisation: the scan netlist's cells over the outline less macros, which at
# the top leaves the spine and the channels. Both levels count so, as the
# floorplans size them.
set outline_area [box_area [$block getDieArea]]
set macro_area 0.0
foreach inst $macros {
  set macro_area [expr {$macro_area + [box_area [$inst getBBox]]}]
}
set free_area [expr {$outline_area - $macro_area}]
set utilisation [expr {100.0 * $scan_area / $free_area}]
target utilisation [expr {abs($utilisation - $utilisation_target) <= $utilisation_band}] \
  [format "%.1f%% (%.1f um2 of the scan netlist's cells at the floorplan over %.1f um2, %.0f%% +/- %.0f)" \
     $utilisation $scan_area $free_area $utilisation_target $utilisation_band]
set placed_utilisation [expr {100.0 * ($logic_area + $tap_area) / $free_area}]
puts [format "      %-18s %.1f%% of the same area, as placed with taps" "" $placed_utilisation]

# Channels between neighbouring slices of each row
set slices [lsearch -all -inline -exact -index 0 [lmap inst $macros { list [[$inst getMaster] getName] $inst }] bin_slice]
if {[llength $slices]} {
  set rows [dict create]
  foreach entry $slices {
    set box [[lindex $entry 1] getBBox]
    dict lappend rows [$box yMin] [list [expr {[$box xMin] / $dbu}] [expr {[$box xMax] / $dbu}] [[lindex $entry 1] getName]]
  }
  set widths {}
  set names {}
  dict for {y row} $rows {
    set row [lsort -real -index 0 $row]
    foreach left [lrange $row 0 end-1] right [lrange $row 1 end] {
      lappend widths [expr {[lindex $right 0] - [lindex $left 1]}]
      lappend names "[lindex $left 2]-[lindex $right 2]"
    }
  }
  if {[llength $widths]} {
    set widest [tcl::mathfunc::max {*}$widths]
    set narrowest [tcl::mathfunc::min {*}$widths]
    target channel_width [expr {$widest <= $channel_limit && $narrowest >= 0}] \
      [format "%.2f to %.2f um over %d channels, widest %s (at most %.0f um)" $narrowest $widest \
         [llength $widths] [lindex $names [lsearch -exact $widths $widest]] $channel_limit]
  } else {
    target channel_width 0 "[llength $slices] slices, no two in one row"
  }
} elseif {$design eq "tile_sorter"} {
  target channel_width 0 "no bin_slice instances in the top"
}

if {$failures} {
  puts "check_targets: FAIL, $failures targets missed"
  exit 1
}
puts "check_targets: PASS"
