#!/bin/sh
# Conditioner unit test

set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build}/cond-unit
cases=$root/tests/cases/conditioner
mkdir -p "$build"

sources="$root/models/ICGx2_ASAP7_75t_L.sv
$root/models/fakeram_256x64.sv
$root/rtl/cda_clock_gate.sv
$root/rtl/cda_table_ram.sv
$root/rtl/cda_conditioner_log2.sv
$root/rtl/cda_conditioner_variance.sv
$root/rtl/cda_conditioner_slot_fifo.sv
$root/rtl/cda_conditioner_input_fifo.sv
$root/rtl/cda_conditioner_table_access.sv
$root/rtl/cda_conditioner_cfg.sv
$root/rtl/cda_conditioner_slot.sv
$root/rtl/cda_conditioner.sv
$root/tests/conditioner/cda_conditioner_tb.sv"

# Regenerate the vectors and stop if the committed ones differ
echo "== vectors"
python3 "$root/model/conditioner.py" --cases "$build/cases" > /dev/null
diff -r "$build/cases" "$cases" > /dev/null || { echo "FAIL: tests/cases/conditioner is stale, rerun model/conditioner.py --cases"; exit 1; }

# Build one simulator for each table size
for contacts in 256 512 1024; do
  echo "== build CONTACTS_PER_LANE=$contacts"
  verilator --binary --timing --timescale 1ns/1ps -j 3 -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM -Wno-PROCASSINIT -Wno-INITIALDLY \
    --top-module cda_conditioner_tb -GCONTACTS_PER_LANE=$contacts \
    --Mdir "$build/obj_$contacts" -o sim $sources > "$build/build_$contacts.log" 2>&1 \
    || { cat "$build/build_$contacts.log"; echo "FAIL: build"; exit 1; }
done

# Build a four-state simulator, where a read after a table write returns X
echo "== build icarus"
iverilog -g2012 -s cda_conditioner_tb -o "$build/sim_icarus" $sources > "$build/build_icarus.log" 2>&1 \
  || { cat "$build/build_icarus.log"; echo "FAIL: build"; exit 1; }

# Run every case on its simulator
failed=0
run_case() {
  simulator=$1
  name=$2
  echo "== run $name on $(basename "$simulator")"
  log=$build/$name.$(basename "$simulator").log
  $simulator +case="$cases/$name" > "$log" 2>&1 || true
  grep -v "^- \|finish" "$log"
  grep -q "^PASS" "$log"
}

for name in stream ordered full_rate; do
  run_case "$build/obj_512/sim" $name || failed=1
  run_case "vvp -n $build/sim_icarus" $name || failed=1
done
run_case "$build/obj_256/sim" contacts_256 || failed=1
run_case "$build/obj_1024/sim" contacts_1024 || failed=1

# A corrupted expectation must be rejected
if run_case "$build/obj_512/sim" bad_expect; then
  echo "FAIL: bad_expect passed"
  failed=1
else
  echo "bad_expect rejected as it should be"
fi

if [ $failed -ne 0 ]; then
  echo "FAIL conditioner unit test"
  exit 1
fi
echo "PASS conditioner unit test"
