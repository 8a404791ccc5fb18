#!/bin/bash
# Stream a final DEF with the kit's cell layouts: flow/common/gds.sh LEVEL
# The SRAM views have no layout, so they stay empty cells, drawn as their LEF pins.
set -euo pipefail
design=$1
build=$(realpath build/$design)
platform=$FLOW_HOME/platforms/asap7

lefs=$platform/lef/asap7_tech_1x_201209.lef
for vt in R L SL; do
  lefs="$lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef"
done
lefs="$lefs $platform/lef/fakeram_256x64.lef $platform/lef/fakeregfile_128x64.lef"
cells=""
for vt in R L SL; do
  cells="$cells $platform/gds/asap7sc7p5t_28_${vt}_220121a.gds"
done

# Absolute LEF paths in the technology file, so the DEF streams from any folder
python3 $FLOW_HOME/util/generate_klayout_tech.py --template $platform/KLayout/asap7.lyt \
  --output $build/klayout.lyt --lef-files $lefs --reference-dir $build

GDS_ALLOW_EMPTY='fake(ram|regfile)_.*' klayout -zz -rd design_name=$design -rd in_def=$build/final.def \
  -rd in_files="$cells" -rd seal_file="" -rd out_file=$build/final.gds -rd tech_file=$build/klayout.lyt \
  -rd layer_map="" -r $FLOW_HOME/util/def2stream.py
