# Scan chains by location. The flops are cut into vertical strips of equal count,
# one chain each from west to east. A chain runs north through the west half of
# its strip and back south through the east half, so it starts and ends near its
# pins on the south edge. A synchroniser's first stage is moved just ahead of the
# flop that it feeds, so no chain ends on it and its output feeds nothing else.
set block [ord::get_db_block]

set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL"} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set flops [lsort -integer -index 1 $flops]
set per_chain [expr {double([llength $flops]) / $scan_chains}]

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set strip [lrange $flops [expr {round($chain * $per_chain)}] [expr {round(($chain + 1) * $per_chain) - 1}]]
  set middle [expr {[llength $strip] / 2}]
  set north [lsort -integer -index 2 [lrange $strip 0 [expr {$middle - 1}]]]
  set south [lsort -integer -decreasing -index 2 [lrange $strip $middle end]]
  set order [lmap entry [concat $north $south] { lindex $entry 0 }]

  # Synchroniser first stages
  foreach inst $order {
    if {![string match $synchroniser_first_stage [$inst getName]]} continue
    set next ""
    foreach iterm [[output_net $inst] getITerms] {
      if {[[$iterm getMTerm] getName] eq "D" && [[$iterm getInst] findITerm SI] ne "NULL"} {
        set next [$iterm getInst]
      }
    }
    if {$next eq ""} {
      error "scan stitch: [$inst getName] feeds no flop directly"
    }
    set order [lsearch -all -inline -not -exact $order $inst]
    set order [linsert $order [lsearch -exact $order $next] $inst]
  }

  # Chain input
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  [[lindex $order 0] findITerm SI] connect [$scan_in getNet]

  # Links
  foreach from [lrange $order 0 end-1] to [lrange $order 1 end] {
    [$to findITerm SI] connect [output_net $from]
  }

  # Chain output. The RTL ties the port low, through a buffer or a tie cell.
  set last_net [output_net [lindex $order end]]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$scan_out getNet]
  set driver ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
    [$driver findITerm A] connect $last_net
  } else {
    $scan_out disconnect
    $scan_out connect $last_net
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
puts "scan stitch: [llength $flops] flops in $scan_chains chains"
