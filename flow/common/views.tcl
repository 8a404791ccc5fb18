# Abstract and timing views of a hardened level for the level above, one corner a
# session. The SDC is read without its input drivers, which the timing model would
# otherwise count into every arc.
set stage_input $::env(VIEW_SOURCE)
source flow/common/setup.tcl
source flow/common/design.tcl

set_case_analysis 0 [get_ports $scan_enable]

# Routed wires where the stage has them, else the placement estimate
if {[file exists $build/$stage_input.spef]} {
  read_spef $build/$stage_input.spef
} else {
  estimate_parasitics -placement
}

set corner [dict keys $corners]
file mkdir $build/views
write_timing_model -corner $corner -library_name ${design}_$corner -cell_name $design $build/views/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/views/$design.lef

  # The obstructions reach 23 nm past the outline, over the way into every
  # pin at the edge. The level above then shorts each M3 pin that it reaches
  # from outside (153 of them a slice), so they are cut back to the outline.
  set file [open $build/views/$design.lef]
  set lines [split [read $file] "\n"]
  close $file
  set clipped {}
  set in_obstruction 0
  foreach line $lines {
    if {[regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)} $line -> width height]} {
      set outline [list $width $height]
    }
    if {[regexp {^\s*OBS\s*$} $line]} { set in_obstruction 1 }
    if {$in_obstruction && [regexp {^\s*END\s*$} $line]} { set in_obstruction 0 }
    if {$in_obstruction && [regexp {^(\s*RECT\s+)(\S+) (\S+) (\S+) (\S+)(.*)$} $line -> head x0 y0 x1 y1 tail]} {
      lassign $outline width height
      set x0 [expr {max($x0, 0.0)}]
      set y0 [expr {max($y0, 0.0)}]
      set x1 [expr {min($x1, $width)}]
      set y1 [expr {min($y1, $height)}]
      if {$x1 <= $x0 || $y1 <= $y0} { continue }
      set line [format "%s%g %g %g %g%s" $head $x0 $y0 $x1 $y1 $tail]
    }
    lappend clipped $line
  }
  set file [open $build/views/$design.lef w]
  puts -nonewline $file [join $clipped "\n"]
  close $file
}
