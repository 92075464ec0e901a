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

# Remember the output's content and date, and those of any other result named in KEEP_DATES, so
# that an unchanged result keeps its date and the stages after it stand
declare -A old_sums old_dates
for file in "$output" ${KEEP_DATES:-}; do
  if [ -f "$file" ]; then
    old_sums[$file]=$(sha256sum "$file" | cut -d' ' -f1)
    old_dates[$file]=$(stat -c %Y "$file")
  fi
done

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
for file in "${!old_sums[@]}"; do
  if [ -f "$file" ] && [ "$(sha256sum "$file" | cut -d' ' -f1)" = "${old_sums[$file]}" ]; then
    touch -d "@${old_dates[$file]}" "$file"
    echo "== $(basename "$level_dir"): $stage gave the same $(basename "$file") as before"
  fi
done
echo "== $(basename "$level_dir"): $stage done in $seconds s"
