#!/bin/bash
# Four-state reset simulation

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
checks=${CHECKS_DIR:-$root/build/checks}
rtl=${RTL_DIR:-$root/rtl}
run=${XCHECK_RUN:-$checks/xcheck/design}
export TMPDIR=/tmp

fail() {
  echo "xcheck: FAIL: $*"
  exit 1
}

for tool in iverilog vvp yosys timeout patch; do
  command -v $tool >/dev/null || fail "$tool not found"
done

# Run each bad case, which must fail: plusargs in NAME.args or an RTL change in NAME.patch
if [ "${1:-}" = "--selftest" ]; then
  status=0
  for expect in "$root"/tests/cases/xcheck/*.expect; do
    name=$(basename "$expect" .expect)
    case_dir=$checks/xcheck/cases/$name
    rm -rf "$case_dir"
    mkdir -p "$case_dir"
    echo "xcheck: selftest $name"
    case_rtl=$rtl
    plusargs=()
    if [ -f "${expect%.expect}.patch" ]; then
      cp -r "$rtl" "$case_dir/rtl"
      patch -s -p1 -d "$case_dir" < "${expect%.expect}.patch" || fail "selftest $name: patch does not apply"
      case_rtl=$case_dir/rtl
    fi
    if [ -f "${expect%.expect}.args" ]; then
      read -r -a plusargs < "${expect%.expect}.args"
    fi
    if RTL_DIR=$case_rtl XCHECK_RUN=$case_dir "$0" "${plusargs[@]}" > "$case_dir.log" 2>&1; then
      echo "xcheck: FAIL: selftest $name: the check passed a bad case"
      status=1
    elif message=$(grep -m1 -E "$(cat "$expect")" "$case_dir.log"); then
      echo "xcheck: selftest $name rejected as expected: $message"
    else
      tail -5 "$case_dir.log"
      echo "xcheck: FAIL: selftest $name: the check failed, but not with /$(cat "$expect")/"
      status=1
    fi
  done
  [ $status -eq 0 ] && echo "xcheck: selftest PASS"
  exit $status
fi

start=$(date +%s)
mkdir -p "$run"
cd "$run"
bench="$root/tests/xcheck/xcheck_tb.sv $root/models/ICGx2_ASAP7_75t_L.sv $root/models/fakeram_256x64.sv \
  $root/models/fakeregfile_128x64.sv"

# Report what Icarus makes of the RTL as written
echo "xcheck: iverilog on the RTL as written"
iverilog -g2012 -s xcheck_tb -o rtl.vvp $bench "$rtl"/*.sv > rtl_parse.log 2>&1 && parsed=1 || parsed=0
grep -E ": (error|sorry|warning):" rtl_parse.log | sed "s|^$rtl/|rtl/|" | sort -u | sed 's/^/xcheck:   /' || true
grep -q "Segmentation fault" rtl_parse.log && echo "xcheck:   iverilog crashed (segmentation fault)"

# Icarus 13 cannot build the lane. It stops on the unpacked array parameter of cda_lane_multiplier,
# then on the constant function that returns the seed table in cda_lane_reciprocal, then on whole
# unpacked array assignments in cda_lane_update, and crashes. The lane is therefore simulated from
# Yosys's elaboration of its own RTL. pmuxtree turns every case and if into ?: muxes, which give an
# unknown result for an unknown select rather than choosing one branch.
lane_files=$(ls "$rtl"/cda_lane*.sv "$rtl"/cda_state_ram.sv)
if [ $parsed -eq 0 ]; then
  echo "xcheck: elaborating cda_lane with yosys for Icarus"
  yosys -q -l lane_yosys.log -p "read_slang --top cda_lane --blackboxed-module ICGx2_ASAP7_75t_L \
      --blackboxed-module fakeregfile_128x64 $root/models/ICGx2_ASAP7_75t_L.sv \
      $root/models/fakeregfile_128x64.sv $rtl/*.sv; proc; pmuxtree; opt_clean; write_verilog -noattr cda_lane.v" \
    > /dev/null 2>&1 || { tail -5 lane_yosys.log; fail "yosys elaboration of cda_lane"; }
  sources="$(ls "$rtl"/*.sv | grep -vxF "$lane_files") $run/cda_lane.v"
  iverilog -g2012 -s xcheck_tb -o xcheck.vvp $bench $sources > build.log 2>&1 \
    || { grep -E "error" build.log | head -20; fail "iverilog build with the elaborated lane"; }
  grep -E ": (sorry|warning):" build.log | sed "s|^$rtl/|rtl/|" | sort -u | sed 's/^/xcheck:   build: /' || true
else
  cp rtl.vvp xcheck.vvp
fi

# Simulate from an unknown start
echo "xcheck: simulating $*"
timeout 600 vvp -n xcheck.vvp "$@" > sim.log 2>&1 || true
grep "^xcheck:" sim.log
echo "xcheck: took $(( $(date +%s) - start )) s"
[ "$(grep "^xcheck: \(PASS\|FAIL\)" sim.log | tail -1)" = "xcheck: PASS" ] || fail "see $run/sim.log"
