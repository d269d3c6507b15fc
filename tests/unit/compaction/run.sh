#!/usr/bin/env bash
# Compaction unit testbench: lint, build, and run every model case
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"

out=build/compaction/unit
mkdir -p "$out"

rtl=(
  rtl/spmv_pkg.sv
  rtl/clock_gate.sv
  rtl/sync_fifo.sv
  rtl/skid_buffer.sv
  rtl/compaction_header.sv
  rtl/compaction_offsets.sv
  rtl/compaction_packer.sv
  rtl/compaction_beat.sv
  rtl/compaction_output.sv
  rtl/compaction.sv
)
cases=(workload mixed panels long_short specials empty_rows)

for file in "${rtl[@]}"; do
  [[ -f $file ]] || { echo "FAIL missing $file"; exit 1; }
done
for name in "${cases[@]}"; do
  for part in meta hdr nz beats res; do
    [[ -f tests/cases/$name/$part.hex ]] || { echo "FAIL missing tests/cases/$name/$part.hex"; exit 1; }
  done
done

# Lint the unit's own files with every warning on
verilator --lint-only -Wall --top-module compaction "${rtl[@]}" tests/models/ICGx1_ASAP7_75t_R.v > "$out/lint.log" 2>&1 || true
if grep -E '%(Warning|Error)' "$out/lint.log" | grep -Eq 'rtl/(compaction|skid_buffer)'; then
  grep -E '%(Warning|Error)' "$out/lint.log" | grep -E 'rtl/(compaction|skid_buffer)'
  echo "FAIL lint"
  exit 1
fi

verilator --binary --timing -j 2 -Wno-fatal --top-module compaction_tb \
  -Mdir "$out/obj" -o compaction_tb "${rtl[@]}" tests/models/ICGx1_ASAP7_75t_R.v tests/unit/compaction/compaction_tb.sv \
  > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; echo "FAIL build"; exit 1; }

failed=0

run() {
  local name=$1
  shift
  local log="$out/${name}_$(echo "$*" | tr -d '+ =' ).log"
  if "$out/obj/compaction_tb" "+case=$name" "$@" > "$log" 2>&1 && grep -qx PASS "$log" && ! grep -q FAIL "$log"; then
    echo "pass  $name $* ($(grep 'per cycle' "$log" | sed 's/.*: //'))"
  else
    echo "FAIL  $name $*"
    grep -E 'FAIL|got|want|token' "$log" | head -12
    failed=1
  fi
}

run workload +stalls=0 +min_rate_x100=750
for name in "${cases[@]}"; do
  run "$name" +stalls=0
  run "$name" +stalls=1 +seed=1
  run "$name" +stalls=1 +seed=2 +reset_mid=1
done
run panels +stalls=1 +seed=3 +drop_last=1
run empty_rows +stalls=1 +seed=4 +drop_last=1

if [[ $failed -ne 0 ]]; then
  echo "FAIL"
  exit 1
fi
echo "PASS"
