# Top and slices flat at one corner, from each level's final netlist and parasitics.
# Defaults are the sign-off runs' exports; TOP_NETLIST, TOP_SPEF, SLICE_NETLIST and
# SLICE_SPEF name others.
set platform $::env(FLOW_HOME)/platforms/asap7

if {![info exists ::env(CORNER)] || $::env(CORNER) ni {slow fast}} {
  puts "flat: FAIL, CORNER must be slow or fast"
  exit 1
}
set corner $::env(CORNER)
set corner_tag [dict get {slow SS fast FF} $corner]

proc input_file {variable default} {
  set path [expr {[info exists ::env($variable)] ? $::env($variable) : $default}]
  if {![file exists $path]} {
    puts "flat: FAIL, missing $variable $path"
    exit 1
  }
  return $path
}
set top_netlist [input_file TOP_NETLIST build/signoff/tile_sorter/layout/final.v]
set top_spef [input_file TOP_SPEF build/signoff/tile_sorter/parasitics/$corner_tag.spef]
set slice_netlist [input_file SLICE_NETLIST build/signoff/bin_slice/layout/final.v]
set slice_spef [input_file SLICE_SPEF build/signoff/bin_slice/parasitics/$corner_tag.spef]

# Kit and macro timing
define_corners $corner
foreach vt {R L SL} {
  foreach group {INVBUF_%sVT_%s_nldm_220122.lib.gz SIMPLE_%sVT_%s_nldm_211120.lib.gz AO_%sVT_%s_nldm_211120.lib.gz
                 OA_%sVT_%s_nldm_211120.lib.gz SEQ_%sVT_%s_nldm_220123.lib} {
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $corner_tag]
  }
}
set sram_masters {fakeram_256x64 fakeregfile_128x64}
foreach master $sram_masters {
  read_liberty -corner $corner $platform/lib/NLDM/$master.lib
}

# Netlists. The slice's module takes the place of its abstract.
read_verilog $slice_netlist
read_verilog $top_netlist
link_design tile_sorter

set slices [get_cells -filter "ref_name == bin_slice" *]
if {[llength $slices] != 8} {
  puts "flat: FAIL, [llength $slices] bin_slice instances in the top, 8 expected"
  exit 1
}

# Parasitics, the slice's once for each instance
read_spef -corner $corner $top_spef
foreach slice $slices {
  read_spef -corner $corner -path [get_full_name $slice] $slice_spef
}

# Port reference
# The top's own sign-off sees the slices as macros, so its port budgets count
# from the top's register nearest the mean clock arrival of the top's registers
# alone. Over every register of the flat design the slices pull the mean
# earlier, and every input of the top would read less hold than in that
# sign-off. The constraints' one call for the reference of clk is pointed here.
proc top_reference {clock} {
  global slices
  set_propagated_clock [get_clocks $clock]
  set slice_names [lmap slice $slices { get_full_name $slice }]
  set arrivals {}
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    if {[lindex [split $name /] 0] in $slice_names} continue
    set register($name) $pin
    dict set arrivals $name [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
  }
  if {![dict size $arrivals]} {
    puts "flat: FAIL, no register of the top on $clock"
    exit 1
  }
  set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
  set ranked [lmap name [lsort [dict keys $arrivals]] { list [expr {abs([dict get $arrivals $name] - $mean)}] $name }]
  set nearest [lindex [lsort -real -index 0 $ranked] 0 1]
  puts [format "flat: %s budgets count from %s at %.1f ps, the mean of %d top registers being %.1f ps" \
    $clock $nearest [dict get $arrivals $nearest] [dict size $arrivals] $mean]
  list -clock $clock -reference_pin $register($nearest)
}

set channel [open constraints/tile_sorter.func.sdc]
set sdc_text [read $channel]
close $channel
if {[regsub -all {\[at_mean_arrival clk\]} $sdc_text {[top_reference clk]} sdc_text] != 1} {
  puts "flat: FAIL, constraints/tile_sorter.func.sdc takes the reference of clk other than once by at_mean_arrival"
  exit 1
}
file mkdir build/checks/flat
set flat_sdc build/checks/flat/tile_sorter.func.[pid].sdc
set channel [open $flat_sdc w]
puts -nonewline $channel $sdc_text
close $channel

# Functional constraints of the top, for built trees. Inside the slices the SRAMs
# have a typical view only and carry 10% either way, as in the slice's own constraints.
set ::clock_tree_built 1
read_sdc $flat_sdc
file delete $flat_sdc
set_timing_derate -early 0.90 -cell_delay [get_lib_cells [lmap master $sram_masters { string cat */ $master }]]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells [lmap master $sram_masters { string cat */ $master }]]
set_propagated_clock [all_clocks]

report_parasitic_annotation -report_unannotated
