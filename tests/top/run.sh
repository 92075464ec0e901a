#!/bin/sh
# Top unit test

set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build}/top-unit
stubs=${STUB_DIR:-$build/stubs}
mkdir -p "$build"

# Stop if the partition stubs are missing
for name in cda_conditioner cda_lane; do
  if [ ! -f "$stubs/$name.sv" ]; then
    echo "FAIL: no $name stub in $stubs (set STUB_DIR)"
    exit 1
  fi
done

echo "== classifier model"
python3 "$root/model/classifier.py"

echo "== vectors"
python3 "$root/tests/top/gen_vectors.py" "$build/vectors"

top_sources="$root/rtl/cda_sync.sv
$root/rtl/cda_clock_gate.sv
$root/rtl/cda_top_classifier.sv
$root/rtl/cda_top_fit_fifo.sv
$root/rtl/cda_top_merger.sv
$root/rtl/cda_top_sample_buffer.sv
$root/rtl/cda_top_class_counters.sv
$root/rtl/cda_top_register_port.sv
$root/rtl/cda_top_registers.sv
$root/rtl/cda_top.sv"

# Lint the top. The top's own scan inputs are unused until the chains are stitched.
echo "== lint"
verilator --lint-only -Wall -Wno-fatal --top-module cda_top $root/tests/top/ICGx2_ASAP7_75t_L.sv \
  "$stubs/cda_conditioner.sv" "$stubs/cda_lane.sv" $top_sources > "$build/lint.log" 2>&1 \
  || { cat "$build/lint.log"; echo "FAIL: lint"; exit 1; }
if grep "^%" "$build/lint.log" | grep -v "Bits of signal are not used: 'scan_in'\[11:10\]" | grep -q .; then
  cat "$build/lint.log"
  echo "FAIL: lint"
  exit 1
fi

echo "== build"
verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --x-assign unique --x-initial unique --top-module cda_top_tb --Mdir "$build/obj" -o sim \
  $root/tests/top/ICGx2_ASAP7_75t_L.sv "$stubs/cda_conditioner.sv" "$stubs/cda_lane.sv" $top_sources \
  $root/tests/top/cda_top_tb.sv > "$build/build.log" 2>&1 \
  || { cat "$build/build.log"; echo "FAIL: build"; exit 1; }

# Run with random initial flop values, then against a corrupted expectation
failed=0
echo "== run"
"$build/obj/sim" +vectors="$build/vectors" +verilator+rand+reset+2 +verilator+seed+11 > "$build/run.log" 2>&1 || true
cat "$build/run.log"
grep -q "^PASS top unit test" "$build/run.log" || failed=1

echo "== run against a corrupted record"
rm -rf "$build/vectors_bad"
cp -r "$build/vectors" "$build/vectors_bad"
python3 - "$build/vectors_bad/expected_lane2.hex" <<'PY'
import sys

# Flip the class of lane 2's record 700
path = sys.argv[1]
lines = open(path).read().split()
lines[699] = f"{int(lines[699], 16) ^ (1 << 12):016x}"
open(path, "w").write("\n".join(lines) + "\n")
PY
"$build/obj/sim" +vectors="$build/vectors_bad" +verilator+rand+reset+2 +verilator+seed+11 > "$build/run_bad.log" 2>&1 || true
if grep -q "^PASS top unit test" "$build/run_bad.log"; then
  echo "FAIL: the corrupted record passed"
  failed=1
else
  grep -m 1 "ERROR" "$build/run_bad.log" || true
  echo "corrupted record rejected as it should be"
fi

if [ $failed -ne 0 ]; then
  echo "FAIL top unit test"
  exit 1
fi
echo "PASS top unit test"
