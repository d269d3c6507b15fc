#!/bin/sh
# Builds and runs the lane unit testbench with Verilator; exits non-zero on any failure.
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out="$root/build/lane/unit"
mkdir -p "$out"
cd "$root"

# Submodules are found by file name in rtl/, and the kit's SRAM and clock gate in tests/models/.
verilator --binary --timing --assert -j 2 -Wno-fatal \
  --top-module lane_tb --Mdir "$out/obj" -o lane_tb \
  -y rtl -y tests/models +libext+.sv+.v \
  rtl/spmv_pkg.sv tests/unit/lane/lane_tb.sv > "$out/build.log" 2>&1 || { tail -40 "$out/build.log"; exit 1; }

status=0
"$out/obj/lane_tb" > "$out/run.log" 2>&1 || status=$?
cat "$out/run.log"
[ "$status" -eq 0 ] || exit "$status"
grep -qx "BENCH PASS" "$out/run.log" && ! grep -q "BENCH FAIL" "$out/run.log"
