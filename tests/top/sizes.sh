#!/bin/sh
# Top-level testbench at 256 and 1,024 contacts a lane

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build}/top-sizes
jobs=${JOBS:-4}
mkdir -p "$build"
cd "$root"
status=0

for size in 256 1024; do

  # Take a copy of the top with this size as its default, because the bench instantiates the design without
  # overriding its parameters
  echo "== build cda_tb with CONTACTS_PER_LANE=$size"
  top=$build/cda_top_$size.sv
  sed "s/parameter int CONTACTS_PER_LANE = 512/parameter int CONTACTS_PER_LANE = $size/" rtl/cda_top.sv > "$top"
  if ! grep -q "parameter int CONTACTS_PER_LANE = $size" "$top"; then
    echo "FAIL: rtl/cda_top.sv has no CONTACTS_PER_LANE default of 512 to change"
    status=1
    continue
  fi
  rtl=$(ls rtl/*.sv | grep -v '^rtl/cda_top.sv$')

  # Build the bench with the design at this size
  # shellcheck disable=SC2086
  if ! verilator --binary --timing -Wno-fatal -j "$jobs" --top-module cda_tb -GCONTACTS=$size \
      --Mdir "$build/obj_$size" $rtl "$top" models/*.sv tb/cda_tb.sv > "$build/build_$size.log" 2>&1; then
    tail -20 "$build/build_$size.log"
    echo "FAIL: build at $size, see $build/build_$size.log"
    status=1
    continue
  fi

  # Run the size's case and show its checks
  echo "== run size_$size"
  log=$build/size_$size.log
  "$build/obj_$size/Vcda_tb" +test=size_$size +period_ns=0.941 > "$log" 2>&1
  grep -E "check:|ERROR|BENCH" "$log" | sed 's/^/  /'
  if tail -n 20 "$log" | grep -q "^BENCH PASS"; then
    echo "size_$size passed"
  else
    echo "size_$size FAILED, see $log"
    status=1
  fi
done

if [ $status -eq 0 ]; then
  echo "PASS top-level testbench at 256 and 1,024 contacts"
else
  echo "FAIL top-level testbench at 256 and 1,024 contacts"
fi
exit $status
