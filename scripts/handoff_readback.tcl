# The top timed from its hand-off folder alone, at one corner (CORNER=slow,
# typical or fast), in a session that loads none of the project's scripts.
# MODE names another mode, TOP_SPEF other parasitics.
set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CORNER)
set tag [dict get {slow SS typical TT fast FF} $corner]
set handoff build/handoff
if {[info exists ::env(HANDOFF)]} {
  set handoff $::env(HANDOFF)
}
set mode func
if {[info exists ::env(MODE)]} {
  set mode $::env(MODE)
}

# The kit at this corner, the SRAMs and the slice's view
foreach vt {R L SL} {
  foreach group {INVBUF_%sVT_%s_nldm_220122.lib.gz SIMPLE_%sVT_%s_nldm_211120.lib.gz AO_%sVT_%s_nldm_211120.lib.gz
                 OA_%sVT_%s_nldm_211120.lib.gz SEQ_%sVT_%s_nldm_220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $tag]
  }
}
foreach master {fakeram_256x64 fakeregfile_128x64} {
  read_liberty $platform/lib/NLDM/$master.lib
}
read_liberty $handoff/bin_slice/bin_slice_$corner.lib

# Netlist, wires and constraints
read_verilog $handoff/tile_sorter/tile_sorter.v
link_design tile_sorter
set spef $handoff/tile_sorter/tile_sorter_$corner.spef
if {[info exists ::env(TOP_SPEF)]} {
  set spef $::env(TOP_SPEF)
}
read_spef $spef
report_parasitic_annotation
if {[llength [info commands at_mean_arrival]]} {
  puts "readback: FAIL, the sign-off's procedure at_mean_arrival is loaded"
  exit 1
}
read_sdc $handoff/tile_sorter/tile_sorter_${mode}_$corner.sdc

# Worst paths and slacks
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
report_checks -path_delay max -fields {slew cap fanout}
report_checks -path_delay min -fields {slew cap fanout}
puts [format "readback: %s %s setup %.1f ps, hold %.1f ps" $corner $mode \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
