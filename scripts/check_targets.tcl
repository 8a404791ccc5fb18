# Area, threshold and channel targets of a placed or routed level, from its DEF
set design $::env(DESIGN)
set platform $::env(FLOW_HOME)/platforms/asap7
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

if {![info exists ::env(DEF)] || ![file exists $::env(DEF)]} {
  puts "check_targets: FAIL, no DEF to read ([expr {[info exists ::env(DEF)] ? $::env(DEF) : {DEF unset}}])"
  exit 1
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master {fakeram_256x64 fakeregfile_128x64} {
  read_lef $platform/lef/$master.lef
}
if {[info exists slice_views]} {
  if {![file exists $slice_views/bin_slice.lef]} {
    puts "check_targets: FAIL, no slice abstract $slice_views/bin_slice.lef"
    exit 1
  }
  read_lef $slice_views/bin_slice.lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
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
  puts "check_targets: FAIL, no standard cells in $::env(DEF)"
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

# Utilisation: the scan netlist's standard cells at the floorplan (SCAN_DEF,
# taps left out) over the outline less macros, which at the top leaves the
# spine and the channels. Both levels count so, as the floorplans size them.
if {![info exists ::env(SCAN_DEF)] || ![file exists $::env(SCAN_DEF)]} {
  puts "check_targets: FAIL, no scan-stage DEF to count the cells of (SCAN_DEF)"
  exit 1
}
set channel [open $::env(SCAN_DEF)]
set in_components 0
set scan_area 0.0
set scan_cells 0
while {[gets $channel line] >= 0} {
  if {[regexp {^COMPONENTS } $line]} { set in_components 1; continue }
  if {[regexp {^END COMPONENTS} $line]} break
  if {!$in_components || ![regexp {^\s*-\s+\S+\s+(\S+)} $line -> name]} continue
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    puts "check_targets: FAIL, $::env(SCAN_DEF) names $name, which no LEF holds"
    exit 1
  }
  if {![$master isCore] || [regexp {^(FILLER|DECAP|TAPCELL)} $name]} continue
  incr scan_cells
  set scan_area [expr {$scan_area + [$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
}
close $channel
if {$scan_cells == 0} {
  puts "check_targets: FAIL, no standard cells in $::env(SCAN_DEF)"
  exit 1
}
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
