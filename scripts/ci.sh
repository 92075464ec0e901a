#!/usr/bin/env bash
# Continuous-integration checks
set -euo pipefail
cd "$(dirname "$0")/.."

export TMPDIR=/tmp
out=build/signoff

# Check the reference model against double precision
echo "ci: lane error bound"
python3 model/lane_error.py

# Run the units' own benches
echo "ci: unit benches"
bash tests/lane/run.sh
bash tests/conditioner/run.sh

# Run the testbench under sign-off
echo "ci: sign-off of the bench, mutants and coverage"
signoff run signoff/cda_top.toml --only lock,design,bench,mutants,coverage --out $out/ci-top-bench

# Place the lane and synthesize the other levels
echo "ci: lane through global placement, other levels synthesized"
make lane-gpl
make build/cda_conditioner/1_synth.v build/cda_top/1_synth.v

# Hold every level's constraints to the limits
echo "ci: early sign-off of every level"
signoff run signoff/cda_lane.toml --early build/cda_lane/4_1_gpl.odb --out $out/ci-lane-early
signoff run signoff/cda_conditioner.toml --early build/cda_conditioner/1_synth.v --out $out/ci-conditioner-early
signoff run signoff/cda_top.toml --early build/cda_top/1_synth.v --out $out/ci-top-early

# Hold the placed lane to the floorplan and scan targets
echo "ci: floorplan check"
make check-floorplan CHECK_LEVELS=cda_lane CHECK_STAGE=4_1_gpl
make check-floorplan-bad CHECK_STAGE=4_1_gpl

echo "ci: all checks passed"
