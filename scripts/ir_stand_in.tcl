# Static drop of the top's grid with each slice's current spread over its
# supply pins: the own check that stands in for the sign-off's ir check at the
# top (see the pending list, row tile_sorter:ir).
#
# The sign-off's grid analysis feeds each slice's whole current into the
# middle of its M5 supply straps, so that it leaves the slice through the few
# stacks beside the slice's centre line. The layout's own analysis spreads a
# hardened block's current over its pins. This script runs that analysis on
# the routed top with the same feed points, the same instance powers and the
# sign-off's layer resistances, and judges the drop against the top's share.
#
# Inputs (environment, all optional):
#   IR_DB       routed top database     (build/tile_sorter/final.odb)
#   IR_POWER    instance powers, the sign-off's power/instances.tsv
#               (build/signoff/tile_sorter/power/instances.tsv)
#   IR_SOURCES  feed points             (flow/tile_sorter/power_sources.toml)
#   IR_RECORD   hardened blocks' recorded power (runs/signoff.csv): a block
#               instance draws its own sign-off's power_mw, as at the sign-off
#   IR_LIMIT    limit in percent of the supply (2.5)
#   IR_OUT      folder for the voltage files (build/checks/ir)
#   IR_KEEP     feed points kept per rail, for the check's own failing run (all)
# Prints one line per rail and IR PASS or IR FAIL; any input that is missing
# or unread stops the script with an error.

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

set db_file [env_or IR_DB build/tile_sorter/final.odb]
set power_file [env_or IR_POWER build/signoff/tile_sorter/power/instances.tsv]
set sources_file [env_or IR_SOURCES flow/tile_sorter/power_sources.toml]
set record_file [env_or IR_RECORD runs/signoff.csv]
set limit [env_or IR_LIMIT 2.5]
set out [env_or IR_OUT build/checks/ir]
set keep [env_or IR_KEEP 0]
set supply 0.7

foreach file [list $db_file $power_file $sources_file $record_file] {
  if {![file readable $file]} { error "ir: cannot read $file" }
}
file mkdir $out

read_db $db_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Layer resistances: the kit's LEF, and M8 and M9, which it leaves at zero,
# at M7's sheet resistance as the sign-off takes them.
set m7 [[$tech findLayer M7] getResistance]
foreach layer {M8 M9} { [$tech findLayer $layer] setResistance $m7 }

# Instance powers
set powers [dict create]
set in [open $power_file]
gets $in header
if {[lindex [split $header "\t"] 0] ne "instance" || [lindex [split $header "\t"] end] ne "total_w"} {
  error "ir: $power_file has no instance and total_w columns"
}
set total 0.0
while {[gets $in line] >= 0} {
  set fields [split $line "\t"]
  if {[llength $fields] != 6} { error "ir: unread line in $power_file: $line" }
  dict set powers [lindex $fields 0] [lindex $fields end]
  set total [expr {$total + [lindex $fields end]}]
}
close $in

# Hardened blocks: their own recorded power, the last row of each
set block_mw [dict create]
set in [open $record_file]
while {[gets $in line] >= 0} {
  lassign [split $line ,] name figure value
  if {$figure eq "power_mw"} { dict set block_mw $name $value }
}
close $in

set matched 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![dict exists $powers $name]} continue
  set watts [dict get $powers $name]
  set master [[$inst getMaster] getName]
  if {[$inst isBlock]} {
    if {![dict exists $block_mw $master]} { error "ir: no recorded power for block $master in $record_file" }
    set watts [expr {$watts + [dict get $block_mw $master] / 1000.0}]
    set total [expr {$total + [dict get $block_mw $master] / 1000.0}]
  }
  set_pdnsim_inst_power -inst [$inst getName] -power $watts
  incr matched
}
if {$matched < [dict size $powers]} {
  error "ir: [expr {[dict size $powers] - $matched}] instances of $power_file are not in the layout"
}
puts [format "ir: %d instances, %.1f mW" $matched [expr {$total * 1000}]]

# Feed points: a square of the M9 strap's width about each point
set sources [dict create VDD {} VSS {}]
set rail ""
set in [open $sources_file]
while {[gets $in line] >= 0} {
  if {[regexp {^sources\.(\w+)\s*=} $line -> rail]} { continue }
  if {[regexp {^\s*\["(\w+)",\s*([0-9.]+),\s*([0-9.]+)\]} $line -> layer x y]} {
    if {$rail eq ""} { error "ir: feed point before its rail in $sources_file" }
    dict lappend sources $rail [list $layer $x $y]
  }
}
close $in

set half 1.6
set failed 0
foreach rail {VDD VSS} {
  set points [dict get $sources $rail]
  if {[llength $points] == 0} { error "ir: no feed points for $rail in $sources_file" }
  if {$keep > 0} { set points [lrange $points 0 [expr {$keep - 1}]] }
  set net [$block findNet $rail]
  if {$net eq "NULL" || $net eq ""} { error "ir: no net $rail" }
  # The net's pins become plain wires; the feed points become its only pin.
  set wire [odb::dbSWire_create $net ROUTED]
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $pin
    }
  }
  set port [lindex [$net getBTerms] 0]
  set pin [odb::dbBPin_create $port]
  foreach point $points {
    lassign $point layer x y
    odb::dbBox_create $pin [$tech findLayer $layer] \
      [expr {round(($x - $half) * $dbu)}] [expr {round(($y - $half) * $dbu)}] \
      [expr {round(($x + $half) * $dbu)}] [expr {round(($y + $half) * $dbu)}]
  }
  $pin setPlacementStatus FIRM
}
foreach rail {VDD VSS} {
  set_pdnsim_net_voltage -net $rail -voltage [expr {$rail eq "VDD" ? $supply : 0.0}]
}

foreach rail {VDD VSS} {
  set file $out/$rail.voltage.csv
  file delete -force $file
  analyze_power_grid -net $rail -voltage_file $file
  if {![file readable $file]} { error "ir: the analysis wrote no $file" }
  set in [open $file]
  gets $in header
  set worst 0.0
  set where ""
  set pins 0
  while {[gets $in line] >= 0} {
    set fields [split $line ,]
    if {[llength $fields] != 6} { error "ir: unread line in $file: $line" }
    set volts [lindex $fields 5]
    set drop [expr {$rail eq "VDD" ? $supply - $volts : $volts}]
    incr pins
    if {$drop > $worst} {
      set worst $drop
      set where [format "%s at %.1f, %.1f um" [lindex $fields 0] [lindex $fields 3] [lindex $fields 4]]
    }
  }
  close $in
  if {$pins == 0} { error "ir: no pin in $file" }
  set percent [expr {100.0 * $worst / $supply}]
  set verdict [expr {$percent <= $limit ? "pass" : "FAIL"}]
  if {$verdict ne "pass"} { set failed 1 }
  puts [format "ir: %s %s %.2f%% (%.1f mV) at most %.2f%%, worst %s, %d pins" \
    $rail $verdict $percent [expr {$worst * 1000}] $limit $where $pins]
}
puts [expr {$failed ? "IR FAIL" : "IR PASS"}]
if {$failed} { exit 1 }
