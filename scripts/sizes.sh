#!/bin/bash
# Partition sizes against CONTACTS_PER_LANE

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=${CHECKS_DIR:-$root/build/checks}/sizes
export TMPDIR=/tmp
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
lib=$FLOW_HOME/platforms/asap7/lib/NLDM
mkdir -p "$build"

command -v yosys >/dev/null || { echo "sizes: FAIL: yosys not found"; exit 1; }

# Run 2,048 contacts a lane, past the RTL's range, which must fail on both partitions. The
# lane's 10-bit contact field stops its elaboration, and the conditioner builds 8 tables, not 16.
if [ "${1:-}" = "--selftest" ]; then
  echo "sizes: selftest at CONTACTS_PER_LANE=2048"
  if CHECKS_DIR=$build/selftest "$0" 2048 > "$build/selftest.log" 2>&1; then
    echo "sizes: FAIL: selftest passed 2048 contacts a lane"
    exit 1
  fi
  grep -E "FAIL" "$build/selftest.log"
  if grep -q "cda_lane at CONTACTS_PER_LANE=2048 does not elaborate" "$build/selftest.log" \
      && grep -qE "^cda_conditioner +2048 .* 8 +16  FAIL" "$build/selftest.log"; then
    echo "sizes: selftest PASS"
    exit 0
  fi
  echo "sizes: FAIL: selftest failed for another reason"
  exit 1
fi

sizes=${*:-256 512 1024}

# Cell libraries at the slow corner, as in synthesis
cells=""
for group in AO INVBUF OA SIMPLE; do
  cells="$cells $(ls "$lib"/asap7sc7p5t_${group}_LVT_SS_nldm_*.lib.gz)"
done
cells="$cells $lib/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib"
macros="$lib/fakeram_256x64.lib $lib/fakeregfile_128x64.lib"
dont_use="-dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use SDF* -dont_use ICG* -dont_use DFFHQx4*"

# Synthesize one partition at one size
synthesize() {
  level=$1
  contacts=$2
  name=${level}_$contacts
  read_libs=""
  abc_libs=""
  for file in $cells $macros; do
    read_libs="$read_libs read_liberty -lib $file;"
  done
  for file in $cells; do
    abc_libs="$abc_libs -liberty $file"
  done
  files=$(echo "$root"/rtl/${level}*.sv "$root"/rtl/cda_clock_gate.sv "$root"/rtl/cda_sync.sv \
    "$root"/rtl/$([ $level = cda_lane ] && echo cda_state_ram.sv || echo cda_table_ram.sv))
  [ -n "$files" ] || return 1
  echo "sizes: $level at CONTACTS_PER_LANE=$contacts"
  if ! timeout 1800 yosys -q -l "$build/$name.log" -p "
      $read_libs
      read_slang -D SYNTHESIS --ignore-assertions --top $level -G CONTACTS_PER_LANE=$contacts $files
      hierarchy -check -top $level
      synth -top $level -flatten
      dfflibmap -liberty $lib/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib $dont_use
      abc $abc_libs $dont_use
      opt_clean -purge
      tee -q -o $build/$name.stat stat $abc_libs" > /dev/null 2>&1; then
    echo "sizes: FAIL: $level at CONTACTS_PER_LANE=$contacts does not elaborate or synthesize"
    grep -m5 -iE "error" "$build/$name.log" | sed 's/^/sizes:   /'
    return 1
  fi
}

# Run three syntheses at a time
status=0
pids=()
for contacts in $sizes; do
  for level in cda_lane cda_conditioner; do
    synthesize $level $contacts &
    pids+=($!)
    if [ ${#pids[@]} -ge 3 ]; then
      wait "${pids[0]}" || status=1
      pids=("${pids[@]:1}")
    fi
  done
done
for pid in "${pids[@]}"; do
  wait "$pid" || status=1
done

# Count cells and macros against the plan's rule
printf '%-16s %8s %8s %8s %8s %6s %7s %8s  %s\n' level contacts cells area flops gates macros expected result
for contacts in $sizes; do
  for level in cda_lane cda_conditioner; do
    stat=$build/${level}_$contacts.stat
    if [ ! -s "$stat" ]; then
      printf '%-16s %8s %8s %8s %8s %6s %7s %8s  %s\n' $level $contacts - - - - - - FAIL
      status=1
      continue
    fi
    total=$(awk '$NF == "cells" { print $1; exit }' "$stat")
    area=$(awk '/Chip area/ { printf "%.0f", $NF; exit }' "$stat")
    count() {
      awk -v pattern="$1" '$0 ~ pattern { sum += $1 } END { print sum + 0 }' "$stat"
    }
    flops=$(count ' DFF')
    gates=$(count ' ICG')
    if [ $level = cda_lane ]; then
      found=$(count ' fakeregfile_128x64$')
      expected=$((contacts / 64))
    else
      found=$(count ' fakeram_256x64$')
      expected=$((4 * (contacts / 512 > 1 ? contacts / 512 : 1)))
    fi
    result=pass
    if [ -z "$total" ] || [ "$found" -ne "$expected" ]; then
      result=FAIL
      status=1
    fi
    printf '%-16s %8s %8s %8s %8s %6s %7s %8s  %s\n' $level $contacts "${total:-?}" "${area:-?}" $flops $gates \
      $found $expected $result
  done
done
[ $status -eq 0 ] && echo "sizes: PASS" || echo "sizes: FAIL"
exit $status
