#!/usr/bin/env bash
# Four-state reset simulation of a gate netlist, in Icarus
# Usage: xprop.sh spmv_lane|spmv_cluster [--netlist F] [--lane-netlist F]
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

fail() {
  echo "XPROP FAIL ${design:-?}: $*"
  exit 1
}

design=${1:-}
shift || true
lane_netlist=""
defines=()
case "$design" in
  spmv_lane)
    netlist=build/spmv_lane/6_final.v
    ;;
  spmv_cluster)
    netlist=build/spmv_cluster/6_final.v
    lane_netlist=build/spmv_lane/6_final.v
    defines=(-DCLUSTER)
    ;;
  *)
    fail "first argument must be spmv_lane or spmv_cluster"
    ;;
esac

while [ $# -gt 0 ]; do
  case "$1" in
    --netlist) netlist=$2 ;;
    --lane-netlist) lane_netlist=$2 ;;
    *) fail "unknown argument $1" ;;
  esac
  shift 2 || fail "$1 needs a value"
done

for tool in python3 yosys iverilog vvp timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
for file in "$netlist" $lane_netlist; do
  [ -s "$file" ] || fail "missing $file"
done

out=build/gate/$design/xprop
rm -rf "$out"
mkdir -p "$out"
start=$SECONDS

# Cell models
lane_options=()
netlists=("$netlist")
if [ -n "$lane_netlist" ]; then
  lane_options=(--lane-netlist "$lane_netlist")
  netlists+=("$lane_netlist")
fi
python3 tests/gate/gate.py cells --design "$design" --netlist "$netlist" "${lane_options[@]}" \
  --out "$out" > "$out/cells.log" 2>&1 || { cat "$out/cells.log"; fail "no cell models"; }
mapfile -t models < "$out/files.txt"

# Build and run
# Flops are left uninitialized, so they start at X as Icarus declares them.
timeout 1800 iverilog -g2012 "${defines[@]}" -DWATCH_CLOCK_ENABLE=xprop_tb.watch -s xprop_tb \
  -o "$out/xprop.vvp" "${models[@]}" "${netlists[@]}" tests/gate/xprop_tb.sv > "$out/build.log" 2>&1 \
  || { tail -n 20 "$out/build.log"; fail "iverilog failed or timed out (see $out/build.log)"; }
timeout 1800 vvp -n "$out/xprop.vvp" > "$out/run.log" 2>&1 \
  || { tail -n 20 "$out/run.log"; fail "vvp failed or timed out (see $out/run.log)"; }

grep -E '^(PASS|FAIL|note)' "$out/run.log"
enables=$(grep -c '^UNKNOWN clock enable' "$out/run.log")
if [ "$enables" -ne 0 ]; then
  grep '^UNKNOWN clock enable' "$out/run.log" | head -n 5
  fail "$enables clock gate edges with an unknown enable after reset"
fi
grep -qx 'XPROP PASS' "$out/run.log" || fail "$(grep -c '^FAIL' "$out/run.log") control outputs unknown after reset"
grep -q '^FAIL' "$out/run.log" && fail "a control output failed"
echo "XPROP PASS $design: $(grep -c '^PASS' "$out/run.log") control outputs known after reset, $((SECONDS - start)) s"
