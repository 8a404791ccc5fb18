# Extracted wires for a stage's report. Extraction refuses a layout with
# shorts; the stage then reports on placement estimates, says so, and leaves
# the verdict to sign-off.
if {[catch {extract_parasitics -ext_model_file $platform/rcx_patterns.rules} message]} {
  puts "$stage: FAIL, extraction refused the layout ($message); timing below is on placement estimates"
  estimate_parasitics -placement
} else {
  write_spef $build/$stage.spef
  read_spef $build/$stage.spef
}
