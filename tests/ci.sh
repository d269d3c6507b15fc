#!/usr/bin/env bash
# Every check that CI runs, one line each, and a closing count. The two sign-off runs and the
# flow go side by side on separate cores; each writes its log under build/ci/.
set -u
cd "$(dirname "$0")/.."
out=build/ci
rm -rf "$out"
mkdir -p "$out"

run() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$out/$name.log" 2>&1; then
    echo "PASS  $name  $((SECONDS - start)) s" > "$out/$name.verdict"
  else
    echo "FAIL  $name  $((SECONDS - start)) s  (see $out/$name.log)" > "$out/$name.verdict"
  fi
}

# Sign-off: function checks of each level
run signoff_cluster taskset -c 0-3 signoff run signoff/spmv_cluster.toml \
  --only lock,design,bench,coverage,mutants --out "$out/signoff_cluster" &
run signoff_lane taskset -c 4-7 signoff run signoff/spmv_lane.toml \
  --only lock,design,bench,coverage,mutants --out "$out/signoff_lane" &

# Flow: the partition through placement, the top's synthesis and the early runs
run flow taskset -c 8-13 make ci-flow THREADS=6 &

# Model and unit testbenches
(
  run model taskset -c 14 python3 -m pytest -q -p no:cacheprovider model/test_model.py
  for bench in fp32 lane ring compaction crossbar top roundtrip; do
    run "unit_$bench" taskset -c 14 "tests/unit/$bench/run.sh"
  done
  run mutant_proofs taskset -c 14 env MUTANT_PROOF_DIR="$out/mutant_proofs" make mutant-proofs
) &

wait

passed=0
failed=0
for verdict in "$out"/*.verdict; do
  cat "$verdict"
  if grep -q '^PASS' "$verdict"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done
for log in "$out"/signoff_*.log; do
  grep -E '^(PASS|FAIL|ERROR|OPEN) |^SIGNOFF' "$log" | sed "s|^|$(basename "$log" .log): |"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
