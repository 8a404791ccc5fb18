# Plain SDC of one mode at one corner (VIEW_CORNER) for the level above, from the
# project's constraints on the routed level
source flow/common/setup.tcl
read_db $build/final.odb
read_spef $build/final.spef

# The port budgets count from the routed tree's mean arrival, which the
# sign-off's procedure at_mean_arrival finds while the SDC is read.
set mode $::env(HANDOFF_MODE)
set ::clock_tree_built 1
read_sdc constraints/$design.$mode.sdc
set written $::env(HANDOFF_SDC).written
write_sdc $written

# The writer names the slow library in every set_driving_cell, which a session
# at another corner would then time with slow drivers or not find at all. The
# library is taken out, so that each corner takes the buffer from its own.
# The writer's own header lines go, and the units line makes a session whose
# libraries are in ns say so.
set file [open $written]
set lines [split [read $file] "\n"]
close $file
set output [open $::env(HANDOFF_SDC) w]
puts $output "# $design, $mode mode at the [dict keys $corners] corner (ps, fF), written from the routed layout by make handoff"
puts $output "set_units -time ps -capacitance fF"
set drivers 0
set header 1
foreach line $lines {
  if {$header && [regexp {^#(?!#)} $line]} continue
  set header 0
  regsub {^(set_driving_cell) -library \S+ } $line {\1 } line
  if {[string match "set_driving_cell *" $line]} {
    incr drivers
  }
  puts $output $line
}
close $output
file delete $written
puts "handoff: $design $mode SDC at [dict keys $corners] with $drivers input drivers, [llength [all_clocks]] clocks"
