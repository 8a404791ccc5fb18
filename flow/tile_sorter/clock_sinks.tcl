# Clock sinks below a net: register clock pins, found through buffers,
# inverters and clock gates, and the clock pins of the slices

proc clock_sinks {net} {
  set registers {}
  set slices {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set net [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master getName] eq "bin_slice"} {
        lappend slices "[$inst getName]/[[$iterm getMTerm] getName]"
      } elseif {[$inst findITerm SI] ne "NULL"} {
        lappend registers "[$inst getName]/[[$iterm getMTerm] getName]"
      } else {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  list $registers $slices
}

# Latest rising arrival at a pin, at the slow corner
proc clock_arrival {pin_name} {
  get_property [get_pins $pin_name] arrival_max_rise
}

# Latest rising arrival at a pin at one corner, late derates taken, as the
# slices' views give their own insertion
proc clock_arrival_at {pin_name corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 [get_pins $pin_name]}
  if {![regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
    error "clock: no arrival of clk at $pin_name"
  }
  return $late
}

# The slices' own insertion delay from their slow timing view, at the slew that
# their clk pins see. A view written before the slice has its tree gives 0, and
# the plan's 250 ps stands in.
proc slice_insertion {lib_file slew} {
  set file [open $lib_file]
  set text [read $file]
  close $file
  if {![regexp {max_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $text -> template values]} {
    return [list 250.0 assumed]
  }
  set values [split $values ,]
  set index {}
  if {$template ne "scalar"} {
    set pattern [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\)\s*\{[^\}]*index_1\("([^"]+)"\)}]
    regexp $pattern $text -> index
    set index [split $index ,]
  }
  set value [lindex $values 0]
  for {set i 1} {$i < [llength $index]} {incr i} {
    set low [lindex $index [expr {$i - 1}]]
    set high [lindex $index $i]
    if {$slew <= $high || $i == [llength $index] - 1} {
      set share [expr {double($slew - $low) / ($high - $low)}]
      set value [expr {[lindex $values [expr {$i - 1}]] + $share * ([lindex $values $i] - [lindex $values [expr {$i - 1}]])}]
      break
    }
  }
  if {$value <= 0} {
    return [list 250.0 assumed]
  }
  list $value view
}

# Mean latency of a quarter's registers below its tap
proc quarter_below {quarter_index} {
  set quarter [[ord::get_db_block] findInst clk_tree_quarter$quarter_index]
  lassign [clock_sinks [[$quarter findITerm Y] getNet]] registers -
  set total 0.0
  foreach pin $registers { set total [expr {$total + [clock_arrival $pin]}] }
  expr {$total / [llength $registers] - [clock_arrival clk_tree_quarter$quarter_index/A]}
}
