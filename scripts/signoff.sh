#!/usr/bin/env bash
# Full build and sign-off of every level
set -uo pipefail
cd "$(dirname "$0")/.."

export TMPDIR=/tmp
out=build/signoff
failed=()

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

# Build the partitions to GDS, their views from the final databases, then the top
step "partitions to GDS" make lane-final conditioner-final
step "partition views" make abstracts
step "top to GDS" make top-final

# Write and read back the hand-off views of every level
step "hand-off views" make handoff

# Judge the partitions first, since the top takes their power from their own runs
for level in cda_lane cda_conditioner cda_top; do
  step "signoff run $level" signoff run signoff/$level.toml --out $out/$level
done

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

if [ ${#failed[@]} -ne 0 ]; then
  echo "signoff: failed: ${failed[*]}"
  exit 1
fi
echo "signoff: every step passed"
