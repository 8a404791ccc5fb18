# Extracted wires of the routed level for a corner that the flow does not time,
# by the flow's own rules
source flow/common/setup.tcl
read_db $build/final.odb
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(HANDOFF_SPEF)
