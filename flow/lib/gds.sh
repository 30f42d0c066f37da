#!/bin/sh
# GDS stream-out
# gds.sh BLOCK BUILD_DIR [MACRO_LEF ...] -- [MACRO_GDS ...]
set -eu
block=$1
build_dir=$2
shift 2
platform=$FLOW_HOME/platforms/asap7

# Split the macro views into LEF and GDS lists
lefs=""
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  lefs="$lefs $1"
  shift
done
[ $# -gt 0 ] && shift
gds_files="$platform/gds/asap7sc7p5t_28_L_220121a.gds $platform/gds/asap7sc7p5t_28_R_220121a.gds"
gds_files="$gds_files $platform/gds/asap7sc7p5t_28_SL_220121a.gds $*"

# Write the layer technology with LEF paths counted from the DEF's folder
echo "GDS: technology for $build_dir/6_final.def"
${PYTHON_EXE:-python3} $FLOW_HOME/util/generate_klayout_tech.py --template $platform/KLayout/asap7.lyt \
  --output $build_dir/klayout.lyt --reference-dir $build_dir \
  --lef-files $platform/lef/asap7_tech_1x_201209.lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef $lefs

# Stream the DEF and merge the cells' layouts
# The fakeram abstracts have no layout, so their cells may stay empty.
echo "GDS: streaming $build_dir/6_final.gds"
GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$block -rd in_def=$build_dir/6_final.def \
  -rd in_files="$gds_files" -rd seal_file="" -rd out_file=$build_dir/6_final.gds \
  -rd tech_file=$build_dir/klayout.lyt -rd layer_map="" -r $FLOW_HOME/util/def2stream.py \
  > $build_dir/logs/6_gds.log 2>&1 || { tail -20 $build_dir/logs/6_gds.log; exit 1; }
if grep -q ERROR $build_dir/logs/6_gds.log; then
  grep ERROR $build_dir/logs/6_gds.log | head
  exit 1
fi
grep -E "WARNING|All LEF cells" $build_dir/logs/6_gds.log | head -5
echo "GDS: wrote $build_dir/6_final.gds"
