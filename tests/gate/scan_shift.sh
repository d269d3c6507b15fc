#!/usr/bin/env bash
# Scan shift simulation of a gate netlist through every chain, in Icarus
# Usage: scan_shift.sh spmv_lane|spmv_cluster [--netlist F] [--lane-netlist F] [--report F] [--lane-report F] [--seed N]
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

fail() {
  echo "SCAN FAIL ${design:-?}: $*"
  exit 1
}

design=${1:-}
shift || true
lane_netlist=""
lane_report=""
defines=()
case "$design" in
  spmv_lane)
    netlist=build/spmv_lane/6_final.v
    report=build/spmv_lane/reports/scan_chains.txt
    ;;
  spmv_cluster)
    netlist=build/spmv_cluster/6_final.v
    report=build/spmv_cluster/reports/scan_chains.txt
    lane_netlist=build/spmv_lane/6_final.v
    lane_report=build/spmv_lane/reports/scan_chains.txt
    defines=(-DCLUSTER)
    ;;
  *)
    fail "first argument must be spmv_lane or spmv_cluster"
    ;;
esac

seed=1
while [ $# -gt 0 ]; do
  case "$1" in
    --netlist) netlist=$2 ;;
    --lane-netlist) lane_netlist=$2 ;;
    --report) report=$2 ;;
    --lane-report) lane_report=$2 ;;
    --seed) seed=$2 ;;
    *) fail "unknown argument $1" ;;
  esac
  shift 2 || fail "$1 needs a value"
done

for tool in python3 yosys iverilog vvp timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
for file in "$netlist" "$report" $lane_netlist $lane_report; do
  [ -s "$file" ] || fail "missing $file"
done

out=build/gate/$design/scan
rm -rf "$out"
mkdir -p "$out"
start=$SECONDS

# Chains in the netlist against the stitch report
lane_options=()
if [ -n "$lane_netlist" ]; then
  lane_options=(--lane-netlist "$lane_netlist" --lane-report "$lane_report")
fi
python3 tests/gate/gate.py chains --design "$design" --netlist "$netlist" --report "$report" \
  "${lane_options[@]}" --out "$out" > "$out/chains.log" 2>&1
status=$?
cat "$out/chains.log"
[ "$status" -eq 0 ] || fail "netlist chains do not match the report"

# Build
netlists=("$netlist")
[ -n "$lane_netlist" ] && netlists+=("$lane_netlist")
mapfile -t models < "$out/files.txt"
timeout 1800 iverilog -g2012 "${defines[@]}" -s scan_shift_tb -o "$out/shift.vvp" \
  "${models[@]}" "${netlists[@]}" tests/gate/scan_shift_tb.sv > "$out/build.log" 2>&1 \
  || { tail -n 20 "$out/build.log"; fail "iverilog failed or timed out (see $out/build.log)"; }

# Shift
# The trace runs 64 cycles past the longest chain, so that a chain can show 64 bits of the
# pattern and a wrong length can't pass by chance.
margin=64
longest=$(awk '{ if ($2 > longest) longest = $2 } END { print longest + 0 }' "$out/chains.txt")
[ "$longest" -gt 0 ] || fail "no chain lengths in $out/chains.txt"
cycles=$((longest + margin))
timeout 1800 vvp -n "$out/shift.vvp" +cycles=$cycles +seed="$seed" +chains="$out/chains.txt" \
  +trace="$out/trace.txt" \
  > "$out/run.log" 2>&1 || { tail -n 20 "$out/run.log"; fail "vvp failed or timed out (see $out/run.log)"; }
grep -q "^shift done: $cycles cycles" "$out/run.log" || fail "the shift did not finish (see $out/run.log)"

# Compare
python3 tests/gate/gate.py compare --chains "$out/chains.txt" --trace "$out/trace.txt" \
  --margin "$margin" > "$out/compare.log" 2>&1
status=$?
cat "$out/compare.log"
chains=$(wc -l < "$out/chains.txt")
passed=$(grep -c '^PASS chain' "$out/compare.log")
if [ "$status" -ne 0 ] || [ "$passed" -ne "$chains" ]; then
  fail "$passed of $chains chains shift correctly"
fi
echo "SCAN PASS $design: $chains chains, $cycles cycles, seed $seed, $((SECONDS - start)) s"
