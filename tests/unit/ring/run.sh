#!/bin/bash
# Register ring, synchronizers and reset controller: lint, reset pipeline count, unit testbench.
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$root/build/ring
mkdir -p "$out"
: "${FLOW_HOME:?FLOW_HOME must name the OpenROAD flow directory}"

files=()
for module in spmv_pkg sync_2ff reset_sync reset_ctrl ring_bridge ring_node ring_master; do
  files+=("$root/rtl/$module.sv")
done

# Lint. The package holds parameters for the whole cluster, so unused ones are waived there alone.
printf '`verilator_config\nlint_off -rule UNUSEDPARAM -file "*/spmv_pkg.sv"\n' > "$out/package.vlt"
for top in reset_ctrl ring_node ring_master; do
  if ! verilator --lint-only -Wall "$out/package.vlt" "${files[@]}" --top-module "$top" > "$out/lint_$top.log" 2>&1; then
    cat "$out/lint_$top.log"
    echo "ring: lint of $top failed"
    exit 1
  fi
done

# Reset pipelines. Each domain has two asynchronous-clear flops, two synchronizer flops and nine
# two-flop pipelines, and the core's three port gates add two asynchronous-clear flops and one
# release flop each, so 10 and 43 flops show that synthesis kept every copy.
seq_lib=$(ls "$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_*.lib | head -n 1)
yosys -q -l "$out/reset_ctrl.synth.log" -p "
  read_slang ${files[*]} --top reset_ctrl
  synth -flatten -top reset_ctrl
  dfflibmap -liberty $seq_lib -dont_use DFFHQx4*
  select -assert-count 10 t:DFFASRHQNx1_ASAP7_75t_R
  select -assert-count 43 t:DFFHQN*
"

# No latches in the ring
for top in ring_node ring_master; do
  yosys -q -l "$out/$top.synth.log" -p "
    read_slang ${files[*]} --top $top
    synth -flatten -top $top
    select -assert-none t:\$_DLATCH*
  "
done

# Testbench, from a random start state with three seeds
verilator --binary --timing --timescale 1ns/1ps -j 1 --Mdir "$out/obj" "$out/package.vlt" \
  "${files[@]}" "$root/tests/unit/ring/ring_tb.sv" --top-module ring_tb > "$out/build.log"
for seed in 1 2 3; do
  log=$out/seed$seed.log
  if ! "$out/obj/Vring_tb" +verilator+seed+$seed +verilator+rand+reset+2 > "$log" 2>&1; then
    grep -E "ERROR|Fatal|Error" "$log" | head -n 20
    echo "ring: seed $seed failed"
    exit 1
  fi
  if grep -q ERROR "$log" || ! grep -q "RING TB PASS" "$log"; then
    echo "ring: seed $seed did not pass"
    exit 1
  fi
  grep -E "sweep|aborts|takes" "$log"
done
echo "ring: all checks passed"
