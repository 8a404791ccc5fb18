#!/bin/sh
# Equivalence of a synthesized netlist with the RTL: tools/equiv.sh TOP BUILD_DIR RTL_FILES..
# The checker refuses paths through symbolic links and inputs in its working
# folder, so it runs in the real build folder with its inputs one level below.
set -e
top=$1
build=$(realpath "$2")
shift 2
platform=$FLOW_HOME/platforms/asap7
work=$build/equiv
rm -rf "$work"
mkdir -p "$work/in"

libs=""
for vt in R L SL; do
  for group in INVBUF_${vt}VT_SS_nldm_220122.lib.gz SIMPLE_${vt}VT_SS_nldm_211120.lib.gz \
               AO_${vt}VT_SS_nldm_211120.lib.gz OA_${vt}VT_SS_nldm_211120.lib.gz SEQ_${vt}VT_SS_nldm_220123.lib; do
    libs="$libs $platform/lib/NLDM/asap7sc7p5t_$group"
  done
done
libs="$libs $platform/lib/NLDM/fakeram_256x64.lib $platform/lib/NLDM/fakeregfile_128x64.lib"

lib_flags=""
lib_list=""
for lib in $libs; do
  lib_flags="$lib_flags --lib $lib"
  lib_list="$lib_list${lib_list:+, }'$lib'"
done

gatesyn ref --top "$top" $lib_flags -o "$work/in/ref.v" --findings "$work/in/findings.txt" "$@"
cp "$build/synth.v" "$work/in/synth.v"
cp -r "$build/stages" "$work/in/stages"

cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/synth.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$lib_list]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
hints: ['in/stages']
threads: 8
budget_wall_s: 1800
report_json: 'report.json'
log_file: 'equiv.log'
JOB

cd "$work"
eqcheck --config job.yaml
