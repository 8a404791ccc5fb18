# Extraction of a routed DEF in OpenROAD, as the sign-off extracts it: the kit's
# rules, and each via at the platform's resistance, which the rules leave out
# and the technology LEF does not state.
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(RCX_THREADS)

foreach lef $::env(RCX_LEFS) {
  read_lef $lef
}
read_def $::env(RCX_DEF)

# Vias at the platform's resistance (kohm a cut in its wire settings, ohm in the database)
set file [open $platform/setRC.tcl]
set settings [read $file]
close $file
set cuts 0
foreach {line layer kohms} [regexp -all -inline -line {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $settings] {
  [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kohms * 1000.0}]
  incr cuts
}
if {$cuts == 0} {
  puts "rcx: FAIL, no via resistance in $platform/setRC.tcl"
  exit 1
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(RCX_SPEF)
