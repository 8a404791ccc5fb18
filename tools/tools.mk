# Commands of the synthesis, layout, equivalence and simulation tools

# Synthesis script: TOP OUT_DIR SDC RTL_FILES..
SYNTH_RUN = gatesyn tools/synth.tcl

# Place and route, running one flow script to its end
PNR_RUN = laypnr -exit

# Equivalence of the synthesized netlist with the RTL: TOP BUILD_DIR RTL_FILES..
EQUIV_RUN = tools/equiv.sh

# Simulator
SIM_RUN = poppy sim

# Layout steps with the tool's own options, which flow/common/setup.tcl sources
export LAYOUT_HOOKS := tools/layout_hooks.tcl

# Simulator option that names the top module
SIM_TOP = --top
