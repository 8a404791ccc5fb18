# Floorplan and scan rules of a placed level, from its stage database
set design $::env(DESIGN)
source flow/$design/setup.tcl
read_db $::env(DB)

set block [ord::get_db_block]
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set failures 0

proc rule {name passed detail} {
  global failures
  puts [format "%-5s %-22s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
  if {!$passed} {
    incr failures
  }
}

proc microns {box} {
  global dbu
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / $dbu} }
}

set die [microns [$block getDieArea]]
lassign $die die_x0 die_y0 die_x1 die_y1
set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } elseif {[[$inst getMaster] isCore]} {
    lappend cells $inst
  }
}

# Utilisation: standard-cell area over the outline less the macros. Taps, repair
# and hold buffers may add up to 4 points to the floorplan's target.
set macro_area 0
foreach inst $macros {
  lassign [microns [$inst getBBox]] x0 y0 x1 y1
  set macro_area [expr {$macro_area + ($x1 - $x0) * ($y1 - $y0)}]
}
set cell_area 0
foreach inst $cells {
  lassign [microns [$inst getBBox]] x0 y0 x1 y1
  set cell_area [expr {$cell_area + ($x1 - $x0) * ($y1 - $y0)}]
}
set free_area [expr {($die_x1 - $die_x0) * ($die_y1 - $die_y0) - $macro_area}]
set used [expr {$cell_area / $free_area}]
rule utilisation [expr {abs($used - $utilisation) <= 0.04}] \
  [format "%.1f%% of %.0f um2 (target %.0f%%)" [expr {100 * $used}] $free_area [expr {100 * $utilisation}]]

# Keep-outs: no standard cell inside a macro's halo
set intruders {}
foreach macro $macros {
  lassign [microns [$macro getBBox]] x0 y0 x1 y1
  set halo [list [expr {$x0 - $macro_halo + 0.001}] [expr {$y0 - $macro_halo + 0.001}] \
                 [expr {$x1 + $macro_halo - 0.001}] [expr {$y1 + $macro_halo - 0.001}]]
  foreach inst $cells {
    lassign [microns [$inst getBBox]] cx0 cy0 cx1 cy1
    if {$cx1 > [lindex $halo 0] && $cx0 < [lindex $halo 2] && $cy1 > [lindex $halo 1] && $cy0 < [lindex $halo 3]} {
      lappend intruders "[$inst getName] in [$macro getName]"
    }
  }
}
rule keep_outs [expr {![llength $intruders]}] \
  "[llength $intruders] cells inside a ${macro_halo} um halo [lrange $intruders 0 2]"

# Slice rules: macros, pin sides and scan chains. The top's macros are the
# slices, its pins stand on four edges and its chains run through the slices,
# so its layer plan rules stand in for them.
if {[info exists macro_pin_channel]} {
  # Macro orientation. Pins stay on M4 (R0 or MY only). A bank's pins face the
  # slice's middle. Register files stand in pairs whose pin edges face each other
  # across the pin channel, and the pairs stand one bump pitch apart.
  set centre [expr {($die_x0 + $die_x1) / 2}]
  set wrong {}
  set pairs {}
  foreach macro $macros {
    set orientation [$macro getOrient]
    lassign [microns [$macro getBBox]] x0 y0 x1 y1
    if {$orientation ni {R0 MY}} {
      lappend wrong "[$macro getName] $orientation"
      continue
    }
    set pin_x [expr {$orientation eq "R0" ? $x0 : $x1}]
    set facing [expr {$orientation eq "R0" ? -1 : 1}]
    set master [[$macro getMaster] getName]
    if {$master eq "fakeram_256x64"} {
      if {($centre - $pin_x) * $facing <= 0} {
        lappend wrong "[$macro getName] faces outwards"
      }
    } else {
      set partner ""
      foreach other $macros {
        if {$other eq $macro || [[$other getMaster] getName] ne $master} continue
        set other_orientation [$other getOrient]
        lassign [microns [$other getBBox]] ox0 oy0 ox1 oy1
        set other_pin_x [expr {$other_orientation eq "R0" ? $ox0 : $ox1}]
        if {$other_orientation ne $orientation && abs(abs($other_pin_x - $pin_x) - $macro_pin_channel) < 0.2
            && ($other_pin_x - $pin_x) * $facing > 0} {
          set partner $other
        }
      }
      if {$partner eq ""} {
        lappend wrong "[$macro getName] has no partner across its pin channel"
      } elseif {$orientation eq "MY"} {
        lappend pairs [expr {$pin_x + $macro_pin_channel / 2}]
      }
    }
  }
  set pairs [lsort -real $pairs]
  foreach first [lrange $pairs 0 end-1] second [lrange $pairs 1 end] {
    if {abs($second - $first - $bump_pitch) > 0.5} {
      lappend wrong "register-file pairs [format %.1f [expr {$second - $first}]] um apart"
    }
  }
  rule macro_orientation [expr {![llength $wrong] && [llength $macros] == 8}] \
    "[llength $macros] macros, [llength $pairs] register-file pairs [lrange $wrong 0 2]"

  # Pin sides: signal pins on the spine-facing (south) edge on the pin layers,
  # supply pins on the grid's pin layer
  set misplaced {}
  set signal_pins 0
  foreach bterm [$block getBTerms] {
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        set layer [[$box getTechLayer] getName]
        lassign [microns $box] x0 y0 x1 y1
        if {$supply} {
          if {$layer ne $supply_pin_layer} {
            lappend misplaced "[$bterm getName] on $layer"
          }
        } else {
          incr signal_pins
          if {$layer ni $pin_layers || $y0 > $die_y0 + 0.001} {
            lappend misplaced "[$bterm getName] on $layer at [format %.2f,%.2f $x0 $y0]"
          }
        }
      }
    }
  }
  rule pin_sides [expr {![llength $misplaced] && $signal_pins > 0}] \
    "$signal_pins signal pins on [join $pin_layers /] along the south edge [lrange $misplaced 0 2]"

  # Scan chains, traced from each scan_in through SI to scan_out, across the
  # buffers and inverters that repair puts on a link
  proc chain_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend loads [list flop $inst]
      } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend loads {*}[chain_loads [$out getNet]]
          }
        }
      }
    }
    foreach port [$net getBTerms] {
      if {[string match {scan_out\[*} [$port getName]]} {
        lappend loads [list port [$port getName]]
      }
    }
    lsort -unique $loads
  }

  set scan_flops 0
  foreach inst $cells {
    if {[$inst findITerm SI] ne "NULL"} {
      incr scan_flops
    }
  }
  set chains 0
  set stitched 0
  set broken {}
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} continue
    incr chains
    set loads [chain_loads [$bterm getNet]]
    set length 0
    while {[llength $loads] == 1 && [lindex $loads 0 0] eq "flop" && $length <= $scan_flops} {
      incr length
      set net [[[lindex $loads 0 1] findITerm QN] getNet]
      set loads [expr {$net eq "NULL" ? {} : [chain_loads $net]}]
    }
    if {$loads ne [list [list port "scan_out\[$index\]"]] || $length == 0} {
      lappend broken "chain $index ($length flops, then [llength $loads] loads)"
    }
    incr stitched $length
  }
  rule scan_chains [expr {$chains == $scan_chains && $stitched == $scan_flops && ![llength $broken]}] \
    "$chains chains of $scan_chains, $stitched of $scan_flops scan flops [lrange $broken 0 2]"
}

# Routing layers: signals up to the level's top layer, and the grid's shapes
# no higher than its pin layer (M8 and M9 carry the top's supply)
set top_layer [lindex [split $signal_layers -] end]
set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
set supply_level [expr {max($top_level, [[[ord::get_db_tech] findLayer $supply_pin_layer] getRoutingLevel])}]
set above {}
foreach net [$block getNets] {
  set limit [expr {[$net getSigType] in {POWER GROUND} ? $supply_level : $top_level}]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [$box getTechLayer]
      if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $limit} {
        lappend above "[$net getName] on [$layer getName]"
      }
    }
  }
}
rule routing_layers [expr {$top_layer eq $routing_top_layer && ![llength [lsort -unique $above]]}] \
  "signals $signal_layers, top layer $routing_top_layer [lrange [lsort -unique $above] 0 2]"

if {[file exists flow/$design/layer_plan.tcl]} {
  source scripts/check_layer_plan.tcl
}

if {$failures} {
  puts "check_floorplan: $failures rules failed"
  exit 1
}
puts "check_floorplan: all rules passed"
