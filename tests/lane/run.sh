#!/bin/sh
# Lane unit test
#
# Usage: tests/lane/run.sh [netlist]
# With "netlist" the lane is synthesized by Yosys and the 512-contact cases run on its netlist.
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build}/lane-unit
mkdir -p "$build"

rtl="$root/rtl/cda_lane.sv $root/rtl/cda_lane_input.sv $root/rtl/cda_lane_issue.sv \
  $root/rtl/cda_lane_update.sv $root/rtl/cda_lane_multiplier.sv $root/rtl/cda_lane_normalize.sv \
  $root/rtl/cda_lane_reciprocal.sv $root/rtl/cda_lane_record.sv $root/rtl/cda_lane_round.sv $root/rtl/cda_lane_round_sum.sv $root/rtl/cda_lane_delay.sv \
  $root/rtl/cda_lane_result.sv $root/rtl/cda_lane_cfg.sv $root/rtl/cda_state_ram.sv \
  $root/rtl/cda_clock_gate.sv"
bench="$root/models/fakeregfile_128x64.sv $root/models/ICGx2_ASAP7_75t_L.sv $root/tests/lane/lane_tb.sv"
flags="--binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT --top-module lane_tb"
status=0

# Run one case and keep its log
run_case() {
  binary=$1
  name=$2
  stall=$3
  log="$build/$name.$stall.log"
  echo "running $name with fit_ready low in $stall% of cycles"
  "$binary" +case="$root/tests/cases/lane/$name.vec" +stall="$stall" > "$log" 2>&1 || true
  grep -v '^- ' "$log" | grep -v '^loaded' | sed 's/^/  /'
  grep -q '^PASS' "$log" || status=1
}

if [ "$1" = "netlist" ]; then
  echo "synthesizing cda_lane"
  lib=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
  TMPDIR=/tmp yosys -q -l "$build/netlist_synth.log" -p "read_liberty -lib $lib/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib; \
    read_liberty -lib $lib/fakeregfile_128x64.lib; read_slang --top cda_lane $rtl; \
    synth -top cda_lane -flatten; write_verilog -noattr $build/netlist.v" \
    || { echo "synthesis failed, see $build/netlist_synth.log"; exit 1; }
  echo "building lane_tb on the netlist"
  # shellcheck disable=SC2086
  verilator $flags -DNETLIST --Mdir "$build/obj_netlist" -o lane_tb "$build/netlist.v" $bench \
    > "$build/build_netlist.log" 2>&1 || { echo "build failed, see $build/build_netlist.log"; exit 1; }
  for name in fits aligned random clamped_first repeated_first out_of_order close_first; do
    run_case "$build/obj_netlist/lane_tb" "$name" 50
  done
else
  for size in 512 256 1024; do
    echo "building lane_tb for CONTACTS_PER_LANE=$size"
    # shellcheck disable=SC2086
    verilator $flags -GCONTACTS_PER_LANE=$size --Mdir "$build/obj_$size" -o lane_tb $rtl $bench \
      > "$build/build_$size.log" 2>&1 || { echo "build failed, see $build/build_$size.log"; exit 1; }
    case $size in
      512) cases="fits aligned random underflow clamped_first repeated_first out_of_order close_first" ;;
      256) cases="banks256" ;;
      1024) cases="banks1024" ;;
    esac
    for name in $cases; do
      for stall in 20 70; do
        run_case "$build/obj_$size/lane_tb" "$name" "$stall"
      done
    done
  done
fi

if [ $status -eq 0 ]; then
  echo "lane unit test PASS"
else
  echo "lane unit test FAIL"
fi
exit $status
