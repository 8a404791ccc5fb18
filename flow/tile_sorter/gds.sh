#!/bin/bash
# Stream the top's final DEF with the kit's cell layouts and the slice's own GDS
set -euo pipefail
build=$(realpath build/tile_sorter)
slice_views=$(realpath ${SLICE_VIEWS:-build/bin_slice/views})
slice_gds=$(realpath build/bin_slice/final.gds)
platform=$FLOW_HOME/platforms/asap7

lefs=$platform/lef/asap7_tech_1x_201209.lef
for vt in R L SL; do
  lefs="$lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef"
done
lefs="$lefs $slice_views/bin_slice.lef"
cells="$slice_gds"
for vt in R L SL; do
  cells="$cells $platform/gds/asap7sc7p5t_28_${vt}_220121a.gds"
done

# Absolute LEF paths in the technology file, so the DEF streams from any folder
python3 $FLOW_HOME/util/generate_klayout_tech.py --template $platform/KLayout/asap7.lyt \
  --output $build/klayout.lyt --lef-files $lefs --reference-dir $build

# The slice's SRAMs have no layout and stay empty cells inside its GDS.
GDS_ALLOW_EMPTY='fake(ram|regfile)_.*' klayout -zz -rd design_name=tile_sorter -rd in_def=$build/final.def \
  -rd in_files="$cells" -rd seal_file="" -rd out_file=$build/final.gds -rd tech_file=$build/klayout.lyt \
  -rd layer_map="" -r $FLOW_HOME/util/def2stream.py
