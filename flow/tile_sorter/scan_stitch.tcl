# Top scan chains by clock and location, through the slices' own chains

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {from to} {
  expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# Clock of a flop, traced back through clock gates to a port
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {[llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || [set input [$driver findITerm CLK]] eq "NULL"} {
      error "scan stitch: no clock port behind [$inst getName]"
    }
    set net [$input getNet]
  }
  [lindex [$net getBTerms] 0] getName
}

# The flop that a synchroniser's first stage feeds, directly or through one
# inverter or buffer, as synthesis leaves it between the stages
proc next_stage {inst} {
  foreach iterm [[output_net $inst] getITerms] {
    set load [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "D" && [$load findITerm SI] ne "NULL"} {
      return $load
    }
    if {$pin eq "A" && [regexp {^(INV|BUF)} [[$load getMaster] getName]]} {
      foreach next [[[$load findITerm Y] getNet] getITerms] {
        if {[[$next getMTerm] getName] eq "D" && [[$next getInst] findITerm SI] ne "NULL"} {
          return [$next getInst]
        }
      }
    }
  }
  error "scan stitch: [$inst getName] feeds no flop"
}

# Flops by clock
# A synchroniser's first stage is left out here and goes just ahead of the flop
# that it feeds, so no chain ends on it.
set by_clock [dict create clk {} pclk {}]
set first_stages [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL"} continue
  if {[string match $synchroniser_first_stage [$inst getName]]} {
    dict set first_stages [next_stage $inst] $inst
    continue
  }
  set clock [clock_port $inst]
  if {![dict exists $by_clock $clock]} {
    error "scan stitch: [$inst getName] runs on $clock"
  }
  lassign [$inst getLocation] x y
  dict lappend by_clock $clock [list $inst $x $y]
}

# Strips of equal count from west to east. A strip runs north through its west
# half and back south through its east half, and the two runs come back as two
# lists.
proc strip_order {flops count index} {
  global first_stages
  set flops [lsort -integer -index 1 $flops]
  set per_strip [expr {double([llength $flops]) / $count}]
  set strip [lrange $flops [expr {round($index * $per_strip)}] [expr {round(($index + 1) * $per_strip) - 1}]]
  set middle [expr {[llength $strip] / 2}]
  set north [lsort -integer -index 2 [lrange $strip 0 [expr {$middle - 1}]]]
  set south [lsort -integer -decreasing -index 2 [lrange $strip $middle end]]
  set runs {}
  foreach run [list $north $south] {
    set order {}
    foreach entry $run {
      set inst [lindex $entry 0]
      if {[dict exists $first_stages $inst]} {
        lappend order [dict get $first_stages $inst]
      }
      lappend order $inst
    }
    lappend runs $order
  }
  return $runs
}

set slices [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "bin_slice"} {
    regexp {(\d+)$} [$inst getName] -> index
    dict set slices $index $inst
  }
}

# Slices in a ring: the north row eastwards, then the south row westwards.
# Chain i on clk passes through chain i of every slice, and chain 16 takes the
# flops on pclk alone.
set ring {0 1 2 3 7 6 5 4}

set core_chains 16
for {set chain 0} {$chain < $core_chains + 1} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]

  if {$chain == $core_chains} {
    set path [list [list flops [concat {*}[strip_order [dict get $by_clock pclk] 1 0]]]]
  } else {
    # The strip's north run opens the chain and its south run closes it, so
    # both ports meet spine flops and no port path runs into or out of a slice.
    # The ring of slices between them is entered at any slice and in either
    # direction, whichever gives the shortest wire.
    lassign [strip_order [dict get $by_clock clk] $core_chains $chain] north south
    set ring_in [centre [[lindex $north end] getBBox]]
    set ring_out [centre [[lindex $south 0] getBBox]]
    set best {}
    set best_length 0
    foreach direction {1 -1} {
      for {set first 0} {$first < 8} {incr first} {
        set tour {}
        for {set step 0} {$step < 8} {incr step} {
          lappend tour [dict get $slices [lindex $ring [expr {($first + $direction * $step) % 8}]]]
        }
        set here $ring_in
        set length 0
        foreach slice $tour {
          set length [expr {$length + [distance $here [centre [[$slice findITerm "scan_in\[$chain\]"] getBBox]]]}]
          set here [centre [[$slice findITerm "scan_out\[$chain\]"] getBBox]]
        }
        set length [expr {$length + [distance $here $ring_out]}]
        if {$best eq "" || $length < $best_length} {
          set best $tour
          set best_length $length
        }
      }
    }
    set path [list [list flops $north]]
    foreach slice $best {
      lappend path [list slice $slice]
    }
    lappend path [list flops $south]
    puts [format "scan stitch: chain %d, %d top flops, %.0f um through the slices" $chain \
      [expr {[llength $north] + [llength $south]}] [expr {$best_length / double($dbu)}]]
  }

  # Links
  set net [$scan_in getNet]
  foreach part $path {
    lassign $part kind item
    if {$kind eq "slice"} {
      [$item findITerm "scan_in\[$chain\]"] connect $net
      set pin [$item findITerm "scan_out\[$chain\]"]
      set net [$pin getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$item getName]_scan_out$chain"]
        $pin connect $net
      }
    } else {
      foreach inst $item {
        [$inst findITerm SI] connect $net
        set net [output_net $inst]
      }
    }
  }

  # Chain output. The RTL ties the port low through a buffer.
  set driver ""
  foreach iterm [[$scan_out getNet] getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
    [$driver findITerm A] connect $net
  } else {
    $scan_out disconnect
    $scan_out connect $net
  }
}

# Tie cells left without loads
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set used 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      set used 1
    }
  }
  if {!$used} {
    odb::dbInst_destroy $inst
  }
}
puts "scan stitch: [llength [dict get $by_clock clk]] clk and [llength [dict get $by_clock pclk]] pclk flops,\
  [dict size $first_stages] synchroniser first stages"
