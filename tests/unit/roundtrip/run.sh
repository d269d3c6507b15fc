#!/usr/bin/env bash
# Gather round-trip testbench of the cluster: build with Verilator and run three seeds
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"

out=build/roundtrip
bench=tests/unit/roundtrip/roundtrip_tb.sv
mkdir -p "$out"

rtl=(rtl/spmv_pkg.sv)
for file in rtl/*.sv; do
  [[ $file == rtl/spmv_pkg.sv ]] || rtl+=("$file")
done
models=(tests/models/fakeram_256x64.v tests/models/ICGx1_ASAP7_75t_R.v)

for file in "${rtl[@]}" "${models[@]}" "$bench"; do
  [[ -f $file ]] || { echo "FAIL missing $file"; exit 1; }
done

# Two build jobs and a single-threaded model
if ! verilator --binary --timing --assert -j 2 --threads 1 -Wno-fatal -O3 --timescale 1ns/1ps \
    --top-module roundtrip_tb --Mdir "$out/obj" -o roundtrip_tb \
    "${rtl[@]}" "${models[@]}" "$bench" > "$out/build.log" 2>&1; then
  tail -n 40 "$out/build.log"
  echo "FAIL build"
  exit 1
fi

status=0
for seed in 1 2 3; do
  log=$out/seed-$seed.log
  if "$out/obj/roundtrip_tb" "+seed=$seed" > "$log" 2>&1 \
      && [[ $(grep -E '^BENCH ' "$log" | tail -n 1) == "BENCH PASS" ]] \
      && ! grep -qE 'BENCH FAIL|%Error' "$log"; then
    echo "pass seed $seed: $(grep -E '^conflict-free beats' "$log")"
  else
    echo "FAIL seed $seed (log $log)"
    grep -E "BENCH FAIL|Error|Assertion" "$log" | head -n 20 || tail -n 20 "$log"
    status=1
  fi
done
exit $status
