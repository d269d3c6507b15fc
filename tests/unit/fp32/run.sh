#!/usr/bin/env bash
# Builds the FP32 unit testbench with Verilator and runs it on the reference model's vectors
# (tests/cases/fp32, or the folder given as the argument)
set -euo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"

out=build/arith/unit
cases=${1:-tests/cases/fp32}
mkdir -p "$out"

for file in count.hex mul.hex add.hex; do
  if [ ! -s "$cases/$file" ]; then
    echo "FAIL fp32: $cases/$file is missing, run the vector generator first"
    exit 1
  fi
done

# Lint of the units alone
# The package's other constants are used elsewhere in the design.
printf '`verilator_config\nlint_off -rule UNUSEDPARAM -file "*/spmv_pkg.sv"\n' > "$out/package.vlt"
rtl=(rtl/spmv_pkg.sv rtl/fp32_prefix_add.sv rtl/fp32_lzc.sv rtl/fp32_mul.sv rtl/fp32_add.sv)
for unit in fp32_mul fp32_add; do
  verilator --lint-only -Wall "$out/package.vlt" "${rtl[@]}" --top-module "$unit"
done

# Build and run
verilator --binary --timing -Wall -j 2 --Mdir "$out/obj" -o fp32_tb \
  "$out/package.vlt" "${rtl[@]}" tests/unit/fp32/fp32_tb.sv --top-module fp32_tb > "$out/build.log"
"$out/obj/fp32_tb" +cases="$cases" | tee "$out/run.log"
grep -q '^PASS fp32' "$out/run.log"
