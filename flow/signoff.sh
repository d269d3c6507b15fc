#!/usr/bin/env bash
# Sign-off of both levels on the final layouts, then the project's own checks, one verdict a line
set -u
cd "$(dirname "$0")/.."
out=build/verdicts
rm -rf "$out"
mkdir -p "$out"
threads=${THREADS:-8}

run() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$out/$name.log" 2>&1; then
    echo "PASS  $name  $((SECONDS - start)) s" | tee "$out/$name.verdict"
  else
    echo "FAIL  $name  $((SECONDS - start)) s  (see $out/$name.log)" | tee "$out/$name.verdict"
  fi
}

# Sign-off
# The top's run reads the partition's run, so they go in order. OPEN exits 0, and the
# verdict line is kept beside the check's own.
run signoff_lane signoff run signoff/spmv_lane.toml -j "$threads"
run signoff_cluster signoff run signoff/spmv_cluster.toml -j "$threads"
grep -h '^SIGNOFF' "$out"/signoff_*.log

# Own checks on the final layouts
lane=build/spmv_lane
top=build/spmv_cluster
run compliance_lane openroad -python -exit flow/compliance.py --db $lane/6_final.odb --rules build/rules/partition.tcl \
  --level partition --report $lane/reports/compliance.txt
run compliance_cluster openroad -python -exit flow/compliance.py --db $top/6_final.odb --rules build/rules/top.tcl \
  --level top --report $top/reports/compliance.txt
run figures_lane openroad -python -exit flow/figures.py --db $lane/6_final.odb --level partition \
  --report $lane/reports/figures.txt
run figures_cluster openroad -python -exit flow/figures.py --db $top/6_final.odb --level top \
  --partition-db $lane/6_final.odb --report $top/reports/figures.txt
run scan_lane tests/gate/scan_shift.sh spmv_lane
run scan_cluster tests/gate/scan_shift.sh spmv_cluster
run xprop_lane tests/gate/xprop.sh spmv_lane
run xprop_cluster tests/gate/xprop.sh spmv_cluster
run flat_timing flow/flat_timing.sh --lane-out build/signoff/spmv_lane --top-out build/signoff/spmv_cluster \
  --reports build/flat/reports
run roundtrip tests/unit/roundtrip/run.sh

passed=$(cat "$out"/*.verdict | grep -c '^PASS')
failed=$(cat "$out"/*.verdict | grep -c '^FAIL')
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
