#!/usr/bin/env bash
# Stream the top's final DEF with the kit's cells and the partitions' streams
set -euo pipefail

level_dir=$1
build_dir=$2
platform=$PLATFORM_DIR
partitions="cda_lane cda_conditioner"

# Stop unless every partition has its stream
for partition in $partitions; do
  if [ ! -s "$build_dir/$partition/6_final.gds" ]; then
    echo "gds: $build_dir/$partition/6_final.gds is missing, and the top's stream must hold every partition"
    exit 1
  fi
done

# The technology file finds its LEFs relative to the DEF's folder, or the stream loses its vias
python3 "$FLOW_HOME/util/generate_klayout_tech.py" \
  --template "$platform/KLayout/asap7.lyt" \
  --output "$level_dir/klayout.lyt" \
  --lef-files "$platform/lef/asap7_tech_1x_201209.lef" \
    "$platform"/lef/asap7sc7p5t_28_{L,SL,R}_1x_220121a.lef $MACRO_LEFS \
    $(for partition in $partitions; do echo "$build_dir/$partition/$partition.lef"; done) \
  --reference-dir "$level_dir"
echo "gds: technology file $level_dir/klayout.lyt"

# Each partition's stream replaces its abstract. The kit has no layout for the fake macros inside
# the partitions, so they stay empty cells.
export GDS_ALLOW_EMPTY='fake.*'
klayout -zz -rd design_name=cda_top \
  -rd in_def="$level_dir/6_final.def" \
  -rd in_files="$(echo "$platform"/gds/asap7sc7p5t_28_{L,SL,R}_220121a.gds) $(for partition in $partitions; do echo "$build_dir/$partition/6_final.gds"; done)" \
  -rd seal_file="" \
  -rd out_file="$level_dir/6_final.tmp.gds" \
  -rd tech_file="$level_dir/klayout.lyt" \
  -rd layer_map="" \
  -r "$FLOW_HOME/util/def2stream.py"
mv "$level_dir/6_final.tmp.gds" "$level_dir/6_final.gds"
echo "gds: wrote $level_dir/6_final.gds"
