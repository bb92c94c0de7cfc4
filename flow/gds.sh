#!/bin/sh
set -eu
platform=$FLOW_HOME/platforms/asap7

# TECHNOLOGY
# KLayout finds the LEFs relative to the DEF's folder; streamed with paths that
# miss, the GDS loses its vias with only a warning.
python3 $FLOW_HOME/util/generate_klayout_tech.py --template $platform/KLayout/asap7.lyt \
  --output $BUILD_DIR/klayout.lyt --reference-dir $BUILD_DIR \
  --lef-files $platform/lef/asap7_tech_1x_201209.lef \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    $platform/lef/fakeregfile_64x64.lef $platform/lef/fakeregfile_128x64.lef \
    $platform/lef/fakeram_256x64.lef $platform/lef/fakeram7_128x64.lef

# STREAM
# The macros have no GDS and stay empty cells (black boxes)
GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=dpd -rd in_def=$BUILD_DIR/6_final.def \
  -rd in_files="$platform/gds/asap7sc7p5t_28_L_220121a.gds $platform/gds/asap7sc7p5t_28_SL_220121a.gds" \
  -rd seal_file= -rd layer_map= -rd config_file= \
  -rd out_file=$BUILD_DIR/6_final.gds -rd tech_file=$BUILD_DIR/klayout.lyt \
  -r $FLOW_HOME/util/def2stream.py
