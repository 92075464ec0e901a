#!/bin/bash
# Bad and good inputs of the target checks

set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
cases=$CHECKS_DIR/targets/cases
generators=$root/tests/cases/targets
export PLATFORM_DIR=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
rm -rf "$cases"
mkdir -p "$cases"
status=0

fail() {
  echo "check-targets-bad: FAIL: $*"
  status=1
}

# Run one case, which must end as expected and print the expected line
expect() {
  local name=$1 outcome=$2 pattern=$3
  shift 3
  local log=$cases/$name.log
  if "$@" > "$log" 2>&1; then
    result=pass
  else
    result=fail
  fi
  if [ $result != "$outcome" ]; then
    grep -E "^(targets|flat_timing):" "$log" | tail -5
    fail "$name: the check gave $result, $outcome expected"
  elif line=$(grep -m1 -E "$pattern" "$log"); then
    echo "check-targets-bad: $name: ${outcome}ed as expected: $line"
  else
    tail -5 "$log"
    fail "$name: the check gave $result, but printed no line like /$pattern/"
  fi
}

# Generate the small databases and designs
echo "check-targets-bad: generating the cases in $cases"
for name in block_good utilization_high utilization_low hold_buffers_high hold_buffers_eco buffer_name_unknown slvt_high \
  taps_good taps_late; do
  CASE=$name OUT_DIR=$cases $OPENROAD "$generators/make_block.tcl" > "$cases/$name.make.log" 2>&1 \
    || { tail -5 "$cases/$name.make.log"; fail "$name: generator failed"; }
done
for name in flat_good flop_skew_high insertion_delay_high budget_high budget_untimed; do
  python3 "$generators/make_flat.py" $name "$cases/$name" > "$cases/$name.make.log" 2>&1 \
    || { tail -5 "$cases/$name.make.log"; fail "$name: generator failed"; }
done
if [ -f "$TOP_DATABASE" ]; then
  DATABASE=$TOP_DATABASE OUT=$cases/channel_wide.odb $OPENROAD "$generators/widen_channel.tcl" \
    > "$cases/channel_wide.make.log" 2>&1 || { tail -5 "$cases/channel_wide.make.log"; fail "channel_wide: generator failed"; }
else
  fail "channel_wide: no top database $TOP_DATABASE to copy"
fi

# Layout checks on generated databases
layout() {
  LEVEL=$1 DATABASE=$2 CHECKS=$3 $OPENROAD "$root/scripts/targets.tcl"
}
expect block_good pass "cda_lane PASS" layout cda_lane "$cases/block_good.odb" "utilization hold_buffers slvt"
expect utilization_high fail "utilization: .*FAIL" layout cda_lane "$cases/utilization_high.odb" utilization
expect utilization_low fail "utilization: .*FAIL" layout cda_lane "$cases/utilization_low.odb" utilization
expect hold_buffers_high fail "hold_buffers: [0-9.]+% = .*FAIL" layout cda_lane "$cases/hold_buffers_high.odb" hold_buffers
expect hold_buffers_eco fail "hold_buffers: [0-9.]+% = [0-9]+ buffers \(0 hold<N>, [1-9][0-9]* eco_hold_buffer_<N>\).*FAIL" \
  layout cda_lane "$cases/hold_buffers_eco.odb" hold_buffers
expect buffer_name_unknown fail "hold_buffers: [0-9]+ buffer or delay cells with a name that no stage gives .*FAIL" \
  layout cda_lane "$cases/buffer_name_unknown.odb" hold_buffers
expect slvt_high fail "slvt: .*FAIL" layout cda_lane "$cases/slvt_high.odb" slvt
expect missing_database fail "FAIL: no database" layout cda_lane "$cases/none.odb" utilization
expect channel_wide fail "channels: .*FAIL" layout cda_top "$cases/channel_wide.odb" channels

# Tap arrival on generated tops with estimated wires, and with parasitics that leave out one tap net
taps() {
  LEVEL=cda_top DATABASE=$cases/$1.odb CHECKS=taps CORNER=slow CORNER_LIBS="$LIBS" PARTITION_LIBS="" \
    SDC=$cases/$1.sdc PARASITICS=$2 $OPENROAD "$root/scripts/targets.tcl"
}
expect taps_good pass "taps: spread .*pass" taps taps_good estimate
expect taps_late fail "taps: spread .*FAIL" taps taps_late estimate
DATABASE=$cases/taps_good.odb OUT=$cases/taps_good TOP_LAYER=M7 LIBS="$LIBS $MACRO_LIBS" \
  $OPENROAD "$root/scripts/stage_views.tcl" > "$cases/taps_unannotated.make.log" 2>&1 \
  || { tail -5 "$cases/taps_unannotated.make.log"; fail "taps_unannotated: generator failed"; }
awk '/^\*D_NET u_lane2_clk /{skip = 1} !skip; skip && /^\*END/{skip = 0}' "$cases/taps_good.spef" \
  > "$cases/taps_unannotated.spef"
expect taps_unannotated fail "taps: .*clock drivers without parasitics.*FAIL" taps taps_good "$cases/taps_unannotated.spef"

# Flat timing on generated three-level designs
flat() {
  CORNER=slow MODE=func OUT=$cases/$1/report VIEWS=$cases/$1 SDC=$cases/$1/flat.sdc $STA "$root/scripts/flat_timing.tcl"
}
expect flat_good pass "func slow PASS" flat flat_good
expect flop_skew_high fail "flop_skew: .*FAIL" flat flop_skew_high
expect insertion_delay_high fail "insertion_delay: .*FAIL" flat insertion_delay_high
expect budget_high fail "budget: u_lane0 inputs.*FAIL" flat budget_high
expect budget_untimed fail "budget: u_lane0 inputs with a share of 35%: none carries a timed path: FAIL" flat budget_untimed
mkdir -p "$cases/views_missing"
expect views_missing fail "FAIL: no .*cda_top.v" flat views_missing

if [ $status -ne 0 ]; then
  echo "check-targets-bad: FAIL"
  exit 1
fi
echo "check-targets-bad: PASS"
