#!/bin/sh
# Equivalence of a synthesized netlist with the RTL: tools/equiv.sh TOP BUILD_DIR RTL_FILES..
# The checker refuses paths through symbolic links and inputs in its working
# folder, so it runs in the real build folder with its inputs one level below.
set -e
top=$1
build=$(realpath "$2")
shift 2
platform=$FLOW_HOME/platforms/asap7
work=$build/${EQUIV_NAME:-equiv}
netlist=$(realpath "${EQUIV_NETLIST:-$build/synth.v}")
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
for lib in ${SYNTH_MACRO_LIBS:-}; do
  libs="$libs $(realpath "$lib")"
done

lib_flags=""
lib_list=""
for lib in $libs; do
  lib_flags="$lib_flags --lib $lib"
  lib_list="$lib_list${lib_list:+, }'$lib'"
done

# A netlist from the layout has scan (EQUIV_SCAN=1): the enable is held low, and the
# chain outputs, which the RTL ties low, are left out of both sides.
remove=""
constants=""
if [ -n "${EQUIV_SCAN:-}" ]; then
  remove="--remove-port scan_out"
  constants="constants: {scan_en: 0}"
fi

gatesyn ref --top "$top" $lib_flags $remove -o "$work/in/ref.v" --findings "$work/in/findings.txt" "$@"
if [ -n "${EQUIV_SCAN:-}" ]; then
  python3 - "$netlist" "$work/in/synth.v" <<'EDIT'
import re, sys
text = open(sys.argv[1]).read()
head, body = text.split(");", 1)
head = re.sub(r",\s*scan_out\b", "", head)
body = re.sub(r"^(\s*)output(\s+\[\d+:0\])?\s+scan_out;", r"\1wire\2 scan_out;", body, count=1, flags=re.M)
open(sys.argv[2], "w").write(head + ");" + body)
EDIT
else
  cp "$netlist" "$work/in/synth.v"
fi
cp -r "$build/stages" "$work/in/stages"

# Clocks of the level. With more than one, the control rule is off and the
# crossings are left to sign-off.
clocks=$(python3 -c 'import json, sys; print(", ".join("%r" % c["port"] for c in json.load(open(sys.argv[1]))["clocks"]))' designs/$top.json)
control=""
case "$clocks" in *,*) control="control_rule: off" ;; esac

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
clock: [$clocks]
$control
$constants
hints: ['in/stages']
threads: ${EQUIV_THREADS:-8}
budget_wall_s: 1800
report_json: 'report.json'
log_file: 'equiv.log'
JOB

cd "$work"
eqcheck --config job.yaml
