# Top chains in the order of the clock tree's leaves
# The chains were stitched by location before the tree stood, so that one link
# in two joined flops of different clock gates' trees. Those differ by 40 ps at
# FF with the derates, and hold repair put 11,844 delay cells on scan inputs
# (three quarters of the top's hold buffers). Each run of top flops between the
# ports and the slices is now taken leaf by leaf, the leaves in the order in
# which the run first reached them, and the flops of a leaf in their old order.
set block [ord::get_db_block]

# The pin that a chain net feeds: a flop's scan input, a slice's chain input,
# a buffer that leads on to one of those, or the output port itself
proc chain_next {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI" || [string match scan_in* $pin]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} { return $bterm }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || ![string match BUF* [[[$iterm getInst] getMaster] getName]]} continue
    set output [[$iterm getInst] findITerm Y]
    if {[$output getNet] ne "NULL" && [chain_next [$output getNet]] ne ""} {
      return $iterm
    }
  }
  return ""
}

# A buffer that drives nothing but the chain: its one load is a chain pin or
# another such buffer
proc chain_only {iterm} {
  set output_net [[[$iterm getInst] findITerm Y] getNet]
  set loads [lmap load [$output_net getITerms] { expr {[$load isOutputSignal] ? [continue] : $load} }]
  set ports [$output_net getBTerms]
  if {[llength $loads] + [llength $ports] != 1} { return 0 }
  if {[llength $ports]} { return [string match scan_out* [[lindex $ports 0] getName]] }
  set load [lindex $loads 0]
  set pin [[$load getMTerm] getName]
  if {$pin eq "SI" || [string match scan_in* $pin]} { return 1 }
  if {[string match BUF* [[[$load getInst] getMaster] getName]]} { return [chain_only $load] }
  return 0
}

proc leaf_of {inst} {
  [[$inst findITerm CLK] getNet] getName
}

proc leaf_changes {insts} {
  set changes 0
  set previous ""
  foreach inst $insts {
    set leaf [leaf_of $inst]
    if {$previous ne "" && $leaf ne $previous} { incr changes }
    set previous $leaf
  }
  return $changes
}

# Drivers of every input pin outside the chains (buffers that drive nothing
# but the chain count as the chain's), compared after the reordering
proc logic_drivers {} {
  set drivers [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] || [set net [$iterm getNet]] eq "NULL" || [$net isSpecial]} continue
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI" || [string match scan_in* $pin]} continue
      if {$pin eq "A" && [string match BUF* [[$inst getMaster] getName]] && [chain_only $iterm]} continue
      set driver ""
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} { set driver "[[$other getInst] getName]/[[$other getMTerm] getName]" }
      }
      foreach port [$net getBTerms] { set driver [$port getName] }
      dict set drivers "[$inst getName]/$pin" $driver
    }
  }
  return $drivers
}
set drivers_before [logic_drivers]

set runs 0
set buffers 0
set visited [dict create]
set changes_before 0
set changes_after 0
foreach port [$block getBTerms] {
  if {![string match scan_in* [$port getName]]} continue
  set net [$port getNet]
  while {1} {
    set next [chain_next $net]
    if {$next eq ""} {
      error "scan order: the chain from [$port getName] ends at net [$net getName]"
    }
    if {[$next getTypeName] eq "dbBTerm"} break
    set pin [[$next getMTerm] getName]
    set inst [$next getInst]
    if {[string match scan_in* $pin]} {
      regexp {\[(\d+)\]} $pin -> chain
      set net [[$inst findITerm "scan_out\[$chain\]"] getNet]
      continue
    }
    if {$pin ne "SI"} {
      set net [[$inst findITerm Y] getNet]
      continue
    }

    # A run of top flops, with each synchroniser's first stage kept just
    # ahead of the stage that it feeds. A buffer between two of them stays
    # with the loads that it drives besides the next scan input, and goes if
    # it drives that alone.
    set feed $net
    set members {}
    set removed {}
    while {$next ne "" && [$next getTypeName] eq "dbITerm"} {
      set inst [$next getInst]
      if {[[$next getMTerm] getName] eq "SI"} {
        if {[dict exists $visited [$inst getName]]} {
          error "scan order: the chain from [$port getName] comes back to [$inst getName]"
        }
        dict set visited [$inst getName] 1
        lappend members $inst
        set net [[$inst findITerm QN] getNet]
        set next [chain_next $net]
        continue
      }
      set output [$inst findITerm Y]
      if {$output eq "NULL" || [set output_net [$output getNet]] eq "NULL"} break
      set after [chain_next $output_net]
      if {$after eq "" || [$after getTypeName] ne "dbITerm" || [[$after getMTerm] getName] ne "SI"} break
      if {[llength [$output_net getITerms]] == 2 && [llength [$output_net getBTerms]] == 0} {
        lappend removed $inst
      }
      set net $output_net
      set next $after
    }
    if {$next eq ""} {
      error "scan order: the chain from [$port getName] ends at net [$net getName]"
    }
    set order [dict create]
    set pending {}
    foreach inst $members {
      lappend pending $inst
      if {[string match $synchroniser_first_stage [$inst getName]]} continue
      dict lappend order [leaf_of $inst] {*}$pending
      set pending {}
    }
    if {[llength $pending]} {
      dict lappend order [leaf_of [lindex $pending end]] {*}$pending
    }
    set ordered [concat {*}[dict values $order]]
    incr changes_before [leaf_changes $members]
    incr changes_after [leaf_changes $ordered]

    # The link out of the run goes to the next chain pin itself. A buffer there
    # that also drives logic stays on its own net, since moving its input
    # would hand that logic another flop's output.
    while {[$next getTypeName] eq "dbITerm" && [[$next getMTerm] getName] ne "SI"
           && ![string match scan_in* [[$next getMTerm] getName]]} {
      if {[chain_only $next]} break
      set next [chain_next [[[$next getInst] findITerm Y] getNet]]
    }

    # Links in the new order
    set net $feed
    foreach inst $ordered {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $net
      set net [[$inst findITerm QN] getNet]
    }
    $next disconnect
    $next connect $net
    foreach buffer $removed {
      set output_net [[$buffer findITerm Y] getNet]
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output_net
    }
    incr buffers [llength $removed]
    incr runs
  }
}
puts "scan order: $runs runs of top flops, $buffers link buffers removed, leaf changes from link to link $changes_before before, $changes_after after"

# Only scan inputs and the removed buffers may have changed.
set changed 0
dict for {pin driver} [logic_drivers] {
  if {![dict exists $drivers_before $pin] || [dict get $drivers_before $pin] ne $driver} {
    if {[incr changed] <= 5} { puts "scan order: $pin now driven by $driver" }
  }
}
if {$changed} {
  error "scan order: $changed logic inputs changed their driver"
}
