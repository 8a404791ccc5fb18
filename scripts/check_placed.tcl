# Constraints, macros and supplies of a placed level in one mode, from its stage
# database and the mode's SDC
set design $::env(DESIGN)
set platform $::env(FLOW_HOME)/platforms/asap7
source flow/$design/setup.tcl

# The kit's clock gate, held open by scan_en in shift mode, passes no rising edge
# in the timer, and the registers behind it would count as unclocked. A run-time
# copy of each sequential library drops the condition on that arc.
set liberty_copies build/$design/liberty
file mkdir $liberty_copies
foreach vt {R L SL} {
  foreach group {INVBUF_%sVT_SS_nldm_220122.lib.gz SIMPLE_%sVT_SS_nldm_211120.lib.gz AO_%sVT_SS_nldm_211120.lib.gz
                 OA_%sVT_SS_nldm_211120.lib.gz} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt]
  }
  set file [open $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib]
  set text [read $file]
  close $file
  regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text
  set copy $liberty_copies/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
  set file [open $copy w]
  puts -nonewline $file $text
  close $file
  read_liberty $copy
}
foreach master {fakeram_256x64 fakeregfile_128x64} {
  read_liberty $platform/lib/NLDM/$master.lib
}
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

# Objects that the SDC names. The timer warns of each name that matches nothing,
# and of each exception left with an empty list. Timers word the second warning
# differently, so it is matched by its number (STA-0471 to STA-0473).
sta::with_output_to_variable messages {
  read_sdc $::env(SDC)
}
set unmatched [regexp -all -inline -line {^.*(?:not found|no valid objects|STA-047[123]\M).*$} $messages]
rule sdc_objects [expr {![llength $unmatched]}] \
  "[file tail $::env(SDC)]: [llength $unmatched] names match nothing [lrange $unmatched 0 2]"

# Unconstrained endpoints
sta::with_output_to_variable report {
  check_setup -verbose -unconstrained_endpoints
}
set unconstrained 0
regexp {There (?:is|are) (\d+) unconstrained endpoints?} $report -> unconstrained
set examples [lrange [regexp -all -inline -line {^  \S+$} $report] 0 2]
rule constrained [expr {$unconstrained == 0}] "$unconstrained unconstrained endpoints [string trim [join $examples]]"

# Macros: fixed, inside the core, on the manufacturing grid and clear of each other
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set illegal {}
foreach macro $macros {
  set box [$macro getBBox]
  lassign [$macro getLocation] x y
  if {![$macro isFixed]} {
    lappend illegal "[$macro getName] not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend illegal "[$macro getName] outside the core"
  }
  if {$x % $grid || $y % $grid} {
    lappend illegal "[$macro getName] off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $macro} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend illegal "[$macro getName] overlaps [$other getName]"
    }
  }
}
rule macros [expr {[llength $macros] && ![llength $illegal]}] "[llength $macros] macros [lrange $illegal 0 2]"

# Supplies: every supply pin of every instance on a supply net, and each net's grid
# in one piece with the fixed cells. Cells that are not yet legalized stand off the
# rails, so the grid check leaves them out.
set open {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
      lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
rule supply_pins [expr {![llength $open]}] "[llength $open] supply pins off their net [lrange $open 0 2]"
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  set connected [expr {![catch {check_power_grid -net [$net getName] -dont_require_terminals -floorplanning} result] && $result}]
  rule grid_[$net getName] $connected "check_power_grid on [$net getName]"
}

if {$failures} {
  puts "check_placed: $failures rules failed"
  exit 1
}
puts "check_placed: all rules passed"
