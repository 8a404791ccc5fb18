# Extracted wires of the routed level for a corner that the flow does not time,
# by the flow's own extraction
source flow/common/setup.tcl
source flow/common/extract.tcl
extract_stage $build/final.def $::env(HANDOFF_SPEF)
