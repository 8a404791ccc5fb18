# Layer plan of the top, sourced by check_floorplan.tcl once it has read the stage's database

set plan_block [ord::get_db_block]
set plan_dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]

proc plan_box {box} {
  global plan_dbu
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / $plan_dbu} }
}

lassign [plan_box [$plan_block getDieArea]] - - plan_die_x1 plan_die_y1
foreach index {0 2 3} {
  set inst [$plan_block findInst u_slice$index]
  if {$inst eq "NULL"} {
    rule layer_plan 0 "no u_slice$index in the database"
    return
  }
  set plan_slice($index) [plan_box [$inst getBBox]]
}

# Registers by unit, with the escapes of the netlist's names taken out
set plan_units [dict create]
foreach inst [$plan_block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^(u_l2_station[01])\.l2_out\[(\d+)\]} $name -> unit bit]} {
    dict set plan_units $unit $bit $inst
  } elseif {[regexp {^(u_axi_master|u_bin_drain)\.} $name -> unit]} {
    dict lappend plan_units $unit $inst
  }
}

# L2 pins on M6 over the north row, l2_in on the west edge and l2_out on the east
set misplaced {}
set count 0
foreach port [$plan_block getBTerms] {
  set name [$port getName]
  if {![string match l2_* $name]} { continue }
  incr count
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      lassign [plan_box $box] x0 y0 x1 y1
      set off_edge [expr {[string match l2_in* $name] ? $x0 : $plan_die_x1 - $x1}]
      if {[[$box getTechLayer] getName] ne "M6" || $off_edge > 0.001 || $y0 < [lindex $plan_slice(0) 1]} {
        lappend misplaced "$name on [[$box getTechLayer] getName] at [format %.2f,%.2f $x0 $y0]"
      }
    }
  }
}
rule l2_pins [expr {$count == 576 && ![llength $misplaced]}] \
  "$count L2 pins on M6 over the north row [lrange $misplaced 0 2]"

# Nets back from a net through buffers and inverters to the port or cell
# that drives the stretch, or {} if other logic comes between
proc plan_stretch {net start} {
  set nets {}
  while {$net ne "NULL" && [llength $nets] < 8} {
    lappend nets $net
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "INPUT"} {
        return [expr {[$port getName] eq $start ? $nets : {}}]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq $start} { return $nets }
    if {$driver eq "NULL" || ![regexp {^(BUF|INV|CKINV|HB)} [[$driver getMaster] getName]]} { return {} }
    set net NULL
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} { set net [$iterm getNet] }
    }
  }
  return {}
}

# Each stretch of the bus (l2_in to the first station, the first station to
# the second, the second to l2_out) runs over the north slices in long nets,
# one for the outer stretches and two, either side of the centre channel's
# repeater, between the stations. The layer plan lists the
# nets and their layers beside the database, because the range itself is
# kept in the layout tool's own form. The short nets inside a station may use
# any layer.
set record_file [file join [file dirname $::env(DB)] layer_plan.txt]
set record [dict create]
if {[file readable $record_file]} {
  set file [open $record_file]
  foreach line [split [read $file] \n] {
    if {[llength $line] == 2} { dict set record {*}$line }
  }
  close $file
}
set long 0
set wrong {}
set broken {}
for {set bit 0} {$bit < 288} {incr bit} {
  set out_port [$plan_block findBTerm "l2_out\[$bit\]"]
  if {$out_port eq "NULL" || ![dict exists $plan_units u_l2_station0 $bit] || ![dict exists $plan_units u_l2_station1 $bit]} {
    lappend broken "bit $bit"
    continue
  }
  set first [dict get $plan_units u_l2_station0 $bit]
  set second [dict get $plan_units u_l2_station1 $bit]
  foreach {end start expected} [list [[$first findITerm D] getNet] "l2_in\[$bit\]" 1 \
      [[$second findITerm D] getNet] $first 2 [$out_port getNet] $second 1] {
    set stretch [plan_stretch $end $start]
    if {![llength $stretch]} {
      lappend broken "bit $bit"
      continue
    }
    set boxes [lmap net $stretch { plan_box [$net getTermBBox] }]
    set whole [expr {[tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 2 }]] \
      - [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 0 }]] \
      + [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 3 }]] \
      - [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 1 }]]}]
    set long_nets {}
    foreach net $stretch box $boxes {
      lassign $box x0 y0 x1 y1
      if {$x1 - $x0 + $y1 - $y0 > $whole / 4.0} { lappend long_nets $net }
    }
    if {[llength $long_nets] != $expected} { lappend broken "bit $bit with [llength $long_nets] long nets" }
    foreach net $long_nets {
      incr long
      set name [$net getName]
      set layers [expr {[dict exists $record $name] ? [dict get $record $name] : "any layer"}]
      if {$layers ne "M6-M7"} { lappend wrong "$name on $layers" }
    }
  }
}
rule l2_layers [expr {[dict size $record] > 0 && $long == 4 * 288 && ![llength $wrong] && ![llength $broken]}] \
  "$long long nets of the bus, [dict size $record] listed in $record_file [lrange $wrong 0 2] [lrange [lsort -unique $broken] 0 2]"

# Each station's registers in its north channel, between columns 0 and 1 and
# between columns 2 and 3, so that the bus never comes down into the spine
set astray {}
set counts {}
foreach unit {u_l2_station0 u_l2_station1} pair {{0 1} {2 3}} {
  lassign $pair west_slice east_slice
  set west_box [[$plan_block findInst u_slice$west_slice] getBBox]
  set east_box [[$plan_block findInst u_slice$east_slice] getBBox]
  set inside 0
  set total 0
  if {[dict exists $plan_units $unit]} {
    foreach inst [dict values [dict get $plan_units $unit]] {
      incr total
      lassign [$inst getLocation] x y
      if {$x >= [$west_box xMax] && $x < [$east_box xMin] && $y >= [$west_box yMin] && $y < [$west_box yMax]} {
        incr inside
      }
    }
  }
  lappend counts "$unit $inside of $total"
  if {$total != 288 || $inside != $total} { lappend astray $unit }
}
rule l2_channels [expr {![llength $astray]}] "registers in the north channels: [join $counts {, }] $astray"

# AXI pins on M7 on the north edge over slice 3
lassign $plan_slice(3) slice3_x0 - slice3_x1 -
set misplaced {}
set count 0
foreach port [$plan_block getBTerms] {
  if {![string match axi_* [$port getName]]} { continue }
  incr count
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      lassign [plan_box $box] x0 y0 x1 y1
      if {[[$box getTechLayer] getName] ne "M7" || $y1 < $plan_die_y1 - 0.001 || $x0 < $slice3_x0 || $x1 > $slice3_x1} {
        lappend misplaced "[$port getName] on [[$box getTechLayer] getName] at [format %.2f,%.2f $x0 $y0]"
      }
    }
  }
}
rule axi_pins [expr {$count > 0 && ![llength $misplaced]}] \
  "$count AXI pins on M7 over slice 3 [lrange $misplaced 0 2]"

# The AXI master's and the drain unit's registers at the east end, in the
# spine of slice 3's column
set east_edge [lindex $plan_slice(2) 2]
set outside {}
set extents {}
foreach unit {u_axi_master u_bin_drain} {
  set xs {}
  if {[dict exists $plan_units $unit]} {
    foreach inst [dict get $plan_units $unit] {
      lappend xs [expr {[lindex [$inst getLocation] 0] / $plan_dbu}]
    }
  }
  if {![llength $xs]} {
    lappend outside "$unit has no registers"
    continue
  }
  set west [tcl::mathfunc::min {*}$xs]
  lappend extents [format "%s from %.1f um" $unit $west]
  if {$west < $east_edge} { lappend outside $unit }
}
rule east_end [expr {![llength $outside]}] \
  [format "%s, east of slice 2 (%.1f um) %s" [join $extents {, }] $east_edge $outside]
