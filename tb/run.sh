#!/usr/bin/env bash
# Builds the cluster testbench with Verilator and runs each line of tb/runs.txt.
# An argument runs only the lines that contain it (tb/run.sh test=ring).
set -u
cd "$(dirname "$0")/.."

out=${BENCH_OUT:-build/tb}
period_ns=1.111
mkdir -p "$out/logs"

# Build
rtl=(rtl/spmv_pkg.sv $(ls rtl/*.sv | grep -v '^rtl/spmv_pkg.sv$'))
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --x-initial unique --x-assign unique -j 2 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --Mdir "$out/obj" -o bench \
    --top-module spmv_cluster_tb "${rtl[@]}" tests/models/*.v tb/spmv_cluster_tb.sv \
    > "$out/build.log" 2>&1; then
  grep -m 5 '%Error' "$out/build.log"
  echo "0 passed, 1 failed (the bench does not build, see $out/build.log)"
  exit 1
fi

# Runs
passed=0
failed=0
while read -r line; do
  [ -z "$line" ] && continue
  case "$line" in *"${1:-}"*) ;; *) continue ;; esac
  name=$(echo "$line" | tr -d '+' | tr ' ' ',')
  log="$out/logs/$name.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$out/obj/bench" +verilator+seed+1 $line +period_ns=$period_ns > "$log" 2>&1
  code=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  verdict=$(sed -n '/^- .*Verilog \$finish/q;/^- S i m u l a t i o n/q;p' "$log" | grep -v '^FIGURE ' | grep -v '^$' | tail -n 1)
  if [ $code -eq 0 ] && [ "$verdict" = "BENCH PASS" ] \
      && ! grep -q -E 'BENCH FAIL|%Error|%Fatal|Assertion failed' "$log"; then
    passed=$((passed + 1))
    printf 'PASS  %-34s %6.1f s  %s\n' "$name" "$seconds" "$(grep '^FIGURE' "$log" | tr '\n' ' ')"
  else
    failed=$((failed + 1))
    printf 'FAIL  %-34s %6.1f s  %s\n' "$name" "$seconds" "$(grep -m 1 -E 'BENCH FAIL|%Error|%Fatal' "$log" || tail -n 1 "$log")"
  fi
done < tb/runs.txt

echo "$passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
