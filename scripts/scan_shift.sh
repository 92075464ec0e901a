#!/bin/bash
# Scan shift simulation

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
checks=${CHECKS_DIR:-$root/build/checks}
export TMPDIR=/tmp
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
lib=$FLOW_HOME/platforms/asap7/lib/NLDM
openroad="openroad -no_init -no_splash -exit -threads 3"

fail() {
  echo "scan_shift: FAIL: $*"
  exit 1
}

for tool in openroad yosys verilator timeout; do
  command -v $tool >/dev/null || fail "$tool not found"
done

# Name a run after its level's folder and the view's stage
run_name() {
  local stem
  stem=$(basename "$1")
  echo "$(basename "$(dirname "$1")").${stem%.*}"
}

# Set the reader's inputs for a database, or for a netlist with the abstracts of the partitions given
kit_lefs="$FLOW_HOME/platforms/asap7/lef/asap7_tech_1x_201209.lef
  $(ls "$FLOW_HOME"/platforms/asap7/lef/asap7sc7p5t_28_{L,SL,R}_1x_220121a.lef)
  $FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef $FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
set_view() {
  local view=$1 module partition partition_module
  shift
  unset DATABASE NETLIST TOP_MODULE LEFS
  case $view in
    *.odb)
      export DATABASE=$view ;;
    *.v)
      module=$(sed -n 's/^module \([A-Za-z_0-9]*\).*/\1/p' "$view")
      [ "$(echo "$module" | wc -w)" -eq 1 ] || fail "$view holds modules '$module', not one"
      LEFS=$(echo $kit_lefs)
      for partition in "$@"; do
        partition_module=$(sed -n 's/^module \([A-Za-z_0-9]*\).*/\1/p' "$partition")
        [ -f "$(dirname "$partition")/$partition_module.lef" ] || fail "no abstract beside $partition"
        LEFS="$LEFS $(dirname "$partition")/$partition_module.lef"
      done
      export NETLIST=$view TOP_MODULE=$module LEFS ;;
    *)
      fail "$view is neither a database nor a netlist" ;;
  esac
}

# Run each bad view, made from a good database or netlist, through the check, which must reject it
if [ "${1:-}" = "--selftest" ]; then
  shift
  view=${1:-$root/build/cda_lane/4_place.odb}
  [ $# -gt 0 ] && shift
  [ -f "$view" ] || fail "no view $view"
  cases=$checks/scan/cases
  mkdir -p "$cases"
  status=0
  for generator in "$root"/tests/cases/scan/*.tcl; do
    name=$(basename "$generator" .tcl)
    expected=$(cat "$root/tests/cases/scan/$name.expect")
    bad=$cases/$name.${view##*.}
    echo "scan_shift: selftest $name"
    ( set_view "$view" "$@"; BAD_DATABASE=$bad BAD_NETLIST=$bad $openroad "$generator" ) \
      > "$cases/$name.make.log" 2>&1 || { cat "$cases/$name.make.log"; fail "selftest $name: generator failed"; }
    grep "^scan_shift:" "$cases/$name.make.log" || true
    if "$0" "$bad" "$@" > "$cases/$name.log" 2>&1; then
      echo "scan_shift: FAIL: selftest $name: the check passed a bad database"
      status=1
    elif message=$(grep -m1 -E "$expected" "$cases/$name.log"); then
      echo "scan_shift: selftest $name rejected as expected: $message"
    else
      tail -5 "$cases/$name.log"
      echo "scan_shift: FAIL: selftest $name: the check failed, but not with /$expected/"
      status=1
    fi
  done
  [ $status -eq 0 ] && echo "scan_shift: selftest PASS"
  exit $status
fi

if [ $# -lt 1 ]; then
  echo "usage: scripts/scan_shift.sh VIEW [PARTITION_VIEW ...]"
  echo "       scripts/scan_shift.sh --selftest [VIEW [PARTITION_VIEW ...]]"
  echo "A view is a placed database (.odb) or a netlist (.v) with its level's abstract beside it."
  exit 2
fi
for view in "$@"; do
  [ -f "$view" ] || fail "no view $view"
done

# Write the partitions' netlists and chains first, for the level above
start=$(date +%s)
main=$1
shift
run=$checks/scan/$(run_name "$main")
mkdir -p "$run"
partition_chains=""
netlists=""
for view in "$@"; do
  out=$checks/scan/$(run_name "$view")
  echo "scan_shift: tracing partition $view"
  ( set_view "$view"; OUT_DIR=$out timeout 600 $openroad "$root/tests/scan/chains.tcl" ) > "$out.log" 2>&1 \
    || { cat "$out.log"; fail "tracing $view"; }
  partition_chains="$partition_chains $out/chains.txt"
  netlists="$netlists $out/netlist.v"
done

# Write the netlist and trace its chains
echo "scan_shift: tracing $main"
( set_view "$main" "$@"; OUT_DIR=$run PARTITION_CHAINS="$partition_chains" timeout 600 $openroad \
  "$root/tests/scan/chains.tcl" ) > "$run/chains.log" 2>&1 && traced=1 || traced=0
grep "^scan_shift:" "$run/chains.log" || true
if [ $traced -eq 0 ]; then
  grep -q "FAIL" "$run/chains.log" || cat "$run/chains.log"
  fail "chains of $main"
fi
netlists="$run/netlist.v $netlists"

# Build cell models from Liberty, the clock gates from the one clock gate model
echo "scan_shift: cell models"
models=$run/cells.v
cells=$(cat "$run"/masters.txt $(for chains in $partition_chains; do echo "$(dirname "$chains")/masters.txt"; done) \
  | awk '$2 == "cell" { print $1 }' | sort -u)
read_libs=""
for vt in LVT SLVT RVT; do
  for file in "$lib"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${vt}_SS_nldm_*.lib.gz "$lib"/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib; do
    read_libs="$read_libs read_liberty -ignore_miss_func $file;"
  done
done
yosys -q -l "$run/models.log" -p "$read_libs select $(echo $cells); write_verilog -selected -noattr $models" \
  > /dev/null 2>&1 || { tail -5 "$run/models.log"; fail "cell models"; }
for cell in $cells; do
  grep -q "^module $cell(" "$models" || fail "no Liberty function for $cell"
done

wrappers=$run/wrappers.sv
: > "$wrappers"
block_models=""
while read -r name kind; do
  case $kind in
    icg)
      [ "$name" = ICGx2_ASAP7_75t_L ] || printf '%s\n' "module $name (input logic CLK, input logic ENA, input logic SE, output logic GCLK);" \
        "  ICGx2_ASAP7_75t_L u_gate (.*);" "endmodule" >> "$wrappers" ;;
    physical)
      printf 'module %s;\nendmodule\n' "$name" >> "$wrappers" ;;
    block)
      if [ -f "$root/models/$name.sv" ]; then
        block_models="$block_models $root/models/$name.sv"
      elif ! grep -qs "^module $name " $netlists; then
        fail "no model or netlist for macro $name"
      fi ;;
  esac
done < <(cat "$run"/masters.txt $(for chains in $partition_chains; do echo "$(dirname "$chains")/masters.txt"; done) | sort -u)

# Build the simulator
echo "scan_shift: verilator build"
rm -rf "$run/obj"
timeout 1800 verilator --binary --timing --timescale 1ns/1ps -j 3 -Wno-fatal -Wno-lint -Wno-style \
  --x-initial unique --x-assign unique --top-module scan_shift_tb -I"$run" --Mdir "$run/obj" -o sim \
  "$root/models/ICGx2_ASAP7_75t_L.sv" "$wrappers" "$models" $(echo $block_models | tr ' ' '\n' | sort -u) $netlists \
  "$root/tests/scan/scan_shift_tb.sv" > "$run/build.log" 2>&1 || { tail -20 "$run/build.log"; fail "verilator build"; }

# Shift from a random start
echo "scan_shift: shifting"
timeout 1200 "$run/obj/sim" +verilator+rand+reset+2 +verilator+seed+7 > "$run/sim.log" 2>&1 || true
cat "$run/sim.log"
echo "scan_shift: $(run_name "$main") took $(( $(date +%s) - start )) s"
grep -q "^scan_shift: PASS" "$run/sim.log" || fail "$(run_name "$main")"
