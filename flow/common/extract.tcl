# Extracted wires for a stage's report, from the stage's DEF in OpenROAD. The
# layout tool's own extraction gives vias no resistance, which put the routed
# top's hold at FF about 7 ps better than the sign-off's extraction. A layout
# that the extraction refuses, for shorts for example, is reported on
# placement estimates, says so, and leaves the verdict to sign-off.
proc extract_stage {def spef} {
  global platform macro_masters slice_views design threads
  set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
  foreach vt {R L SL} {
    lappend lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach master $macro_masters {
    lappend lefs $platform/lef/$master.lef
  }
  if {$design ne "bin_slice"} {
    lappend lefs $slice_views/bin_slice.lef
  }
  set ::env(RCX_LEFS) $lefs
  set ::env(RCX_DEF) $def
  set ::env(RCX_SPEF) $spef
  set ::env(RCX_THREADS) $threads
  file delete $spef
  set command [expr {[info exists ::env(RCX_COMMAND)] ? $::env(RCX_COMMAND) : "openroad"}]
  exec {*}$command -exit flow/common/rcx.tcl > [file rootname $spef].rcx.log 2>@1
}

# A stage extracts its own DEF, which it has written by now.
if {[info exists stage] && [catch {extract_stage $build/$stage.def $build/$stage.spef} message]} {
  puts "$stage: FAIL, extraction refused the layout ($message, see $build/$stage.rcx.log); timing below is on placement estimates"
  estimate_parasitics -placement
} elseif {[info exists stage]} {
  read_spef $build/$stage.spef
}
