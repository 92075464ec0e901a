#!/usr/bin/env bash
# Run one flow stage with its log and run time
set -uo pipefail

level_dir=$1
stage=$2
output=$3
shift 3

mkdir -p "$level_dir/logs" "$level_dir/reports"
log=$level_dir/logs/$stage.log
echo "== $(basename "$level_dir"): $stage"
start=$(date +%s)

# Remember the output's content and date, so that an unchanged result keeps its date and the
# stages after it stand
old_sum=""
if [ -f "$output" ]; then
  old_sum=$(sha256sum "$output" | cut -d' ' -f1)
  old_date=$(stat -c %Y "$output")
fi

# Show the flow's own progress lines and the tool's errors
"$@" > "$log" 2>&1 &
tool=$!
tail -n +1 -f --pid=$tool "$log" | grep --line-buffered -E "^(synth|floorplan|outline|scan|pdn|gpl|place|abstract|cts|grt|drt|final|gds|Error|ERROR|\[ERROR)"
wait $tool
status=$?

seconds=$(( $(date +%s) - start ))
echo "$stage $seconds s" >> "$level_dir/reports/runtime.txt"
if [ $status -ne 0 ] || [ ! -f "$output" ]; then
  echo "== $(basename "$level_dir"): $stage failed after $seconds s, see $log"
  exit 1
fi
if [ -n "$old_sum" ] && [ "$(sha256sum "$output" | cut -d' ' -f1)" = "$old_sum" ]; then
  touch -d "@$old_date" "$output"
  echo "== $(basename "$level_dir"): $stage gave the same $(basename "$output") as before"
fi
echo "== $(basename "$level_dir"): $stage done in $seconds s"
