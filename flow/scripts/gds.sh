#!/usr/bin/env bash
# Stream a level's final DEF with the kit's cells
set -euo pipefail

level=$1
level_dir=$2
platform=$PLATFORM_DIR

# The technology file finds its LEFs relative to the DEF's folder, or the stream loses its vias
python3 "$FLOW_HOME/util/generate_klayout_tech.py" \
  --template "$platform/KLayout/asap7.lyt" \
  --output "$level_dir/klayout.lyt" \
  --lef-files "$platform/lef/asap7_tech_1x_201209.lef" \
    "$platform"/lef/asap7sc7p5t_28_{L,SL,R}_1x_220121a.lef $MACRO_LEFS \
  --reference-dir "$level_dir"
echo "gds: technology file $level_dir/klayout.lyt"

# Drop the router's few-nanometre zero-extension wire tails, which the DEF reader would join into
# the segment before them and shorten it (def_short_tails.py)
python3 "$(dirname "$0")/def_short_tails.py" "$level_dir/6_final.def" "$level_dir/6_final.stream.def"

# The kit has no layout for the fake macros, so they stay empty cells
export GDS_ALLOW_EMPTY='fake.*'
klayout -zz -rd design_name="$level" \
  -rd in_def="$level_dir/6_final.stream.def" \
  -rd in_files="$(echo "$platform"/gds/asap7sc7p5t_28_{L,SL,R}_220121a.gds)" \
  -rd seal_file="" \
  -rd out_file="$level_dir/6_final.tmp.gds" \
  -rd tech_file="$level_dir/klayout.lyt" \
  -rd layer_map="" \
  -r "$FLOW_HOME/util/def2stream.py"
mv "$level_dir/6_final.tmp.gds" "$level_dir/6_final.gds"
echo "gds: wrote $level_dir/6_final.gds"
