#!/usr/bin/env bash
# Hand-off views of one level
set -euo pipefail

level=$1
source=$BUILD_DIR/$level
out=$BUILD_DIR/handoff/$level
openroad="openroad -no_init -no_splash -exit -threads 4"
mkdir -p "$out"

# Copy the stream, the netlist and the abstract that the level above was built with
cp "$source/6_final.gds" "$out/$level.gds"
cp "$source/6_final.v" "$out/$level.v"
cp "$source/$level.lef" "$out/$level.lef"
for corner in slow typical fast; do
  cp "$source/${level}_$corner.lib" "$out/${level}_$corner.lib"
done
echo "handoff: $level stream, netlist, abstract and timing models copied"

# Copy the final stage's parasitics once for each corner. The kit has one extraction rule set,
# so the one extraction serves the slow, typical and fast corners alike.
for corner in slow typical fast; do
  cp "$source/6_final.spef" "$out/${level}_$corner.spef"
done
echo "handoff: $level parasitics copied for each corner"

# Write each mode's constraints from the final database
for mode in func shift; do
  LEVEL=$level LEVEL_DIR=$source MODE=$mode OUT=$out/$level.$mode.sdc \
    $openroad "$(dirname "$0")/handoff_sdc.tcl" > "$out/logs/$mode.sdc.log" 2>&1 \
    || { tail -20 "$out/logs/$mode.sdc.log"; echo "handoff: $level $mode constraints failed"; exit 1; }
  grep "^handoff:" "$out/logs/$mode.sdc.log"
done
