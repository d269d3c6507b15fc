#!/bin/sh
# Lints the top's own files, then builds and runs the cluster smoke test
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out="$root/build/top/unit"
mkdir -p "$out"
cd "$root"

rtl="rtl/spmv_pkg.sv $(ls rtl/*.sv | grep -v spmv_pkg.sv)"

verilator --lint-only -Wall --top-module spmv_cluster $rtl \
  tests/models/fakeram_256x64.v tests/models/ICGx1_ASAP7_75t_R.v > "$out/lint.log" 2>&1 || true
if grep -E '^%(Warning|Error)' "$out/lint.log" \
    | grep -Eq 'rtl/(spmv_cluster|gather_crossbar|retire_ctrl|panel_loader|carry_accum|result_path|cluster_counters)\.sv'; then
  cat "$out/lint.log"
  echo "FAIL lint"
  exit 1
fi

verilator --binary --timing --assert -j 2 -Wno-fatal -O3 --timescale 1ns/1ps \
  --top-module cluster_smoke_tb --Mdir "$out/obj" -o cluster_smoke_tb $rtl \
  tests/models/fakeram_256x64.v tests/models/ICGx1_ASAP7_75t_R.v \
  tests/unit/top/cluster_smoke_tb.sv > "$out/build.log" 2>&1 || { tail -40 "$out/build.log"; exit 1; }

status=0
for args in "+test=smoke +seed=1" "+test=smoke +seed=2 +gaps=1" "+test=smoke +seed=3 +gaps=1" \
  "+test=smoke +seed=5 +gaps=1" "+test=workload +seed=4"; do
  log="$out/$(echo "$args" | tr -d '+' | tr ' =' '_-').log"
  "$out/obj/cluster_smoke_tb" $args > "$log" 2>&1 || true
  if grep -qx "BENCH PASS" "$log" && ! grep -q "BENCH FAIL" "$log"; then
    echo "pass $args: $(grep -E 'rate|results checked' "$log" | tr '\n' ' ')"
  else
    echo "FAIL $args"
    tail -n 12 "$log"
    status=1
  fi
done
exit $status
