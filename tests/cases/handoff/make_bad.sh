#!/usr/bin/env bash
# Hand-off views with one fault in each level
set -euo pipefail

good=$1
bad=$2
rm -rf "$bad"

# Link every good view, then replace the faulty ones
for level in cda_lane cda_conditioner cda_top; do
  mkdir -p "$bad/$level"
  for view in "$good/$level"/*.*; do
    ln -s "$(realpath "$view")" "$bad/$level/$(basename "$view")"
  done
done

# Drop scan_out[0] from the lane's abstract
rm "$bad/cda_lane/cda_lane.lef"
awk '/^ *PIN scan_out\[0\]/ { skip = 1 } !skip { print } skip && /^ *END scan_out\[0\]/ { skip = 0 }' \
  "$good/cda_lane/cda_lane.lef" > "$bad/cda_lane/cda_lane.lef"
echo "make_bad: cda_lane.lef without scan_out[0]"

# Name a port that the conditioner lacks in its shift constraints
rm "$bad/cda_conditioner/cda_conditioner.shift.sdc"
{ cat "$good/cda_conditioner/cda_conditioner.shift.sdc"; echo "set_false_path -from [get_ports spare_in]"; } \
  > "$bad/cda_conditioner/cda_conditioner.shift.sdc"
echo "make_bad: cda_conditioner.shift.sdc names a port spare_in"

# Cut the top's stream short
rm "$bad/cda_top/cda_top.gds"
head -c 1000000 "$good/cda_top/cda_top.gds" > "$bad/cda_top/cda_top.gds"
echo "make_bad: cda_top.gds cut after 1 MB"
