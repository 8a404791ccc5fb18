# Insertion delay at each corner, and the SRAM clock pins against the registers
set clock_report [open $build/$stage.clock.rpt w]
set means {}
foreach corner [dict keys $corners] {
  dict set means $corner [mean_clock_arrival $clock_port $corner]
  puts $clock_report [format "insertion delay at %s: mean %.1f ps over the registers" $corner [dict get $means $corner]]
}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock"] {
    set line [format "%-48s" [get_full_name $pin]]
    foreach corner [dict keys $corners] {
      with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
      regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late
      append line [format " %s %+.1f ps" $corner [expr {($early + $late) / 2 - [dict get $means $corner]}]]
    }
    puts $clock_report $line
  }
}
close $clock_report
report_clock_latency -digits 1 >> $build/$stage.clock.rpt
report_clock_skew -digits 1 >> $build/$stage.clock.rpt
report_clock_skew -hold -digits 1 >> $build/$stage.clock.rpt
