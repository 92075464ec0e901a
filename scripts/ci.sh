#!/usr/bin/env bash
# Continuous-integration checks
set -uo pipefail
cd "$(dirname "$0")/.."

export TMPDIR=/tmp
out=build/signoff

# Check the model against double precision, run the units' own benches and the testbench at the sizes
# other than the built one
benches() {
  echo "ci: lane error bound"
  python3 model/lane_error.py
  echo "ci: unit benches"
  bash tests/lane/run.sh
  bash tests/conditioner/run.sh
  bash tests/flow/run.sh
  echo "ci: top of the partitions' sign-off benches"
  python3 scripts/partition_bench_top.py --check
  echo "ci: testbench at 256 and 1,024 contacts a lane"
  bash tests/top/sizes.sh
}

# Run the testbench under sign-off. Its bench and coverage builds take most of the time, so it gets
# every core that the flow group leaves.
bench_signoff() {
  local cores=$(( $(nproc) > 6 ? $(nproc) - 4 : 2 ))
  echo "ci: sign-off of the bench, mutants and coverage on $cores cores"
  signoff run -j $cores signoff/cda_top.toml --only lock,design,bench,mutants,coverage --out $out/ci-top-bench
}

# Synthesize every level and place the lane, then hold each level's constraints to the limits and
# the placed lane to the floorplan and scan targets
flow() {
  echo "ci: every level synthesized, the lane through global placement"
  make -j3 build/cda_lane/1_synth.v build/cda_conditioner/1_synth.v build/cda_top/1_synth.v
  make lane-gpl
  echo "ci: early sign-off of every level"
  signoff run signoff/cda_lane.toml --early build/cda_lane/4_1_gpl.odb --out $out/ci-lane-early
  signoff run signoff/cda_conditioner.toml --early build/cda_conditioner/1_synth.v --out $out/ci-conditioner-early
  signoff run signoff/cda_top.toml --early build/cda_top/1_synth.v --out $out/ci-top-early
  echo "ci: floorplan check"
  make check-floorplan CHECK_LEVELS=cda_lane CHECK_STAGE=4_1_gpl
  make check-floorplan-bad CHECK_STAGE=4_1_gpl
}

# Run the three groups side by side, since none reads what another writes, and tag each line
# with its group
groups="benches bench_signoff flow"
declare -A pids
for group in $groups; do
  ( ( set -e; $group ) 2>&1 | sed -u "s/^/[$group] /"; exit "${PIPESTATUS[0]}" ) &
  pids[$group]=$!
done

failed=""
for group in $groups; do
  if wait "${pids[$group]}"; then
    echo "ci: $group passed"
  else
    echo "ci: $group FAILED"
    failed="$failed $group"
  fi
done
if [ -n "$failed" ]; then
  echo "ci: failed:$failed"
  exit 1
fi
echo "ci: all checks passed"
