#!/bin/sh
# Usage: stream.sh DESIGN BUILD_DIR DEF GDS; STREAM_LEFS and STREAM_GDS add macros' views.
set -eu
design=$1
build=$2
def=$3
out=$4
platform=$FLOW_HOME/platforms/asap7

# TECHNOLOGY
# A run-time copy of the technology LEF, since the .lyt finds its LEFs
# relative to the DEF's folder.
objects=$build/objects
mkdir -p "$objects"
cp "$platform/lef/asap7_tech_1x_201209.lef" "$objects/klayout_tech.lef"
lefs="$objects/klayout_tech.lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef ${STREAM_LEFS:-}"
gds="$platform/gds/asap7sc7p5t_28_R_220121a.gds $platform/gds/asap7sc7p5t_28_L_220121a.gds $platform/gds/asap7sc7p5t_28_SL_220121a.gds ${STREAM_GDS:-}"
$PYTHON_EXE "$FLOW_HOME/util/generate_klayout_tech.py" --template "$platform/KLayout/asap7.lyt" \
  --output "$objects/klayout.lyt" --lef-files $lefs --reference-dir "$(dirname "$def")"

# STREAM
# The SRAM model has no layout, so its cell stays empty.
streamed="$(dirname "$def")/stream.def"
$PYTHON_EXE "$(dirname "$0")/def_stubs.py" "$def" "$streamed"
GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name="$design" -rd in_def="$streamed" -rd in_files="$gds" \
  -rd seal_file= -rd out_file="$out" -rd tech_file="$objects/klayout.lyt" -rd layer_map= \
  -r "$FLOW_HOME/util/def2stream.py"
