#!/usr/bin/env bash
# Full build and sign-off of every level
#
# Stages run only where their inputs' content changed (stage markers, Makefile), so a call that was
# stopped goes on from the last finished stage. SIGNOFF_FLAGS passes options to each sign-off run
# (for example --record). Cores: the routes pin twelve threads (lane) and eight (conditioner), and the two partitions
# are built side by side; the partitions' sign-off runs take five cores each while the top is built,
# and the top's run takes ten while the project's own checks run beside it (15 cores in all).
set -uo pipefail
cd "$(dirname "$0")/.."

export TMPDIR=/tmp
out=build/signoff
logs=$out/logs
flags=${SIGNOFF_FLAGS:-}
failed=()
declare -A pids

# Run one step, keeping on after a failure so that every level is judged
step() {
  local name=$1
  shift
  echo "signoff: $name"
  if ! "$@"; then
    echo "signoff: $name FAILED"
    failed+=("$name")
  fi
}

# Start one step in the background with its own log; finish_step waits for it
start_step() {
  local name=$1
  shift
  mkdir -p "$logs"
  echo "signoff: $name (started, log $logs/${name// /_}.log)"
  "$@" > "$logs/${name// /_}.log" 2>&1 &
  pids[$name]=$!
}

finish_step() {
  local name=$1
  local status=0
  wait "${pids[$name]}" || status=$?
  echo "signoff: $name (finished)"
  tail -n 5 "$logs/${name// /_}.log"
  if [ $status -ne 0 ]; then
    echo "signoff: $name FAILED"
    failed+=("$name")
  fi
}

# Build both partitions to GDS side by side, and their views from the final databases
step "partitions to GDS" make -j2 lane-final conditioner-final
step "partition views" make abstracts

# Judge the partitions while the top is built on their views; the top's run takes their power and
# their verdicts from these runs
for level in cda_lane cda_conditioner; do
  start_step "signoff run $level" signoff run signoff/$level.toml --out $out/$level -j 5 $flags
done
step "top to GDS" make top-final

# Write and read back the hand-off views of every level
step "hand-off views" make handoff
for level in cda_lane cda_conditioner; do
  finish_step "signoff run $level"
done

start_step "signoff run cda_top" signoff run signoff/cda_top.toml --out $out/cda_top -j 10 $flags

# Run the project's own checks on the final databases
# The floorplan check holds the placed databases, where utilization is defined (specification,
# "Utilization"); on the final ones the clock tree, hold buffers and filler cells would count too
step "floorplan check" make check-floorplan CHECK_STAGE=4_place
for level in cda_lane cda_conditioner; do
  step "scan shift $level" bash scripts/scan_shift.sh build/$level/6_final.v
done
step "scan shift cda_top" bash scripts/scan_shift.sh build/cda_top/6_final.v build/cda_lane/6_final.v \
  build/cda_conditioner/6_final.v
step "four-state reset" bash scripts/xcheck.sh
step "targets" make check-targets
step "top clock trunk" make check-trunk
step "flat timing" make flat-timing

finish_step "signoff run cda_top"

if [ ${#failed[@]} -ne 0 ]; then
  echo "signoff: failed: ${failed[*]}"
  exit 1
fi
echo "signoff: every step passed"
