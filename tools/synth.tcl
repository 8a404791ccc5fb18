# Synthesis of one level: gatesyn tools/synth.tcl TOP OUT_DIR SDC RTL_FILES..
lassign $argv top out_dir sdc
set rtl_files [lrange $argv 3 end]
set platform $::env(FLOW_HOME)/platforms/asap7

# Eight threads unless the caller pins fewer (SYNTH_THREADS), as CI does
set threads 8
if {[info exists ::env(SYNTH_THREADS)]} {
  set threads $::env(SYNTH_THREADS)
}
set_thread_count $threads

# Slow corner, three thresholds, macros last
foreach vt {R L SL} {
  foreach group {INVBUF_%sVT_SS_nldm_220122.lib.gz SIMPLE_%sVT_SS_nldm_211120.lib.gz AO_%sVT_SS_nldm_211120.lib.gz
                 OA_%sVT_SS_nldm_211120.lib.gz SEQ_%sVT_SS_nldm_220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
# Hardened blocks of the level, by their own timing views (SYNTH_MACRO_LIBS)
if {[info exists ::env(SYNTH_MACRO_LIBS)]} {
  foreach lib $::env(SYNTH_MACRO_LIBS) { read_liberty $lib }
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }

# DFFHQx4 has no scan twin, and the layout swaps DFFHQN for SDFH.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDF* ICG*}

# Sign-off's register check pairs registers by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out_dir/stages
report_results
report_cell_usage > $out_dir/synth_cells.rpt
report_checks -path_count 20 > $out_dir/synth_timing.rpt
write_netlist $out_dir/synth.v
