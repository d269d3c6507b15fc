#!/bin/bash
# Synthesizes fp32_mul and fp32_add alone at the slow corner and times each pipeline stage
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/arith/timing
kit=$FLOW_HOME/platforms/asap7/lib/NLDM
threads=${THREADS:-2}
export PERIOD=1111
mkdir -p "$out/lib"

# Slow-corner Liberty, unpacked at run time
libs=()
for vt in L R SL; do
  case $vt in
    L) name=LVT ;;
    R) name=RVT ;;
    SL) name=SLVT ;;
  esac
  for group in INVBUF SIMPLE AO OA; do
    zcat "$kit"/asap7sc7p5t_${group}_${name}_SS_nldm_*.lib.gz > "$out/lib/${group}_${vt}_SS.lib"
    libs+=("$out/lib/${group}_${vt}_SS.lib")
  done
  cp "$kit/asap7sc7p5t_SEQ_${name}_SS_nldm_220123.lib" "$out/lib/SEQ_${vt}_SS.lib"
  libs+=("$out/lib/SEQ_${vt}_SS.lib")
done

liberty=""
for lib in "${libs[@]}"; do
  liberty+=" -liberty $lib"
done
dont_use=""
for pattern in '*x1p*_ASAP7*' '*xp*_ASAP7*' 'DFFHQx4*' 'DFFLQ*' 'SDF*' 'ICG*' 'DHL*' 'DLL*'; do
  dont_use+=" -dont_use $pattern"
done

printf 'set_driving_cell BUFx2_ASAP7_75t_L\nset_load 3.898\n' > "$out/abc.constr"

for unit in fp32_mul fp32_add; do
  case $unit in
    fp32_mul) result=product ;;
    fp32_add) result=sum ;;
  esac

  # Harness
  # The operands are registered here, as the caller's flops would hold them, so that the
  # first stage is timed from a flop and after placement from a flop beside it.
  cat > "$out/${unit}_harness.sv" <<EOF
module ${unit}_harness (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] $result
);
  logic [31:0] operand_a;
  logic [31:0] operand_b;
  always_ff @(posedge clk) begin
    operand_a <= a;
    operand_b <= b;
  end
  $unit u_unit (.clk(clk), .a(operand_a), .b(operand_b), .$result($result));
endmodule
EOF

  # Synthesis, with the mapping steps of the partition's own script
  yosys -q -l "$out/$unit.synth.log" -p "
    read_slang $root/rtl/spmv_pkg.sv $root/rtl/fp32_lzc.sv $root/rtl/fp32_prefix_add.sv $root/rtl/$unit.sv $out/${unit}_harness.sv --top ${unit}_harness
    synth -top ${unit}_harness -flatten -noabc -extra-map $FLOW_HOME/platforms/common/lcu_kogge_stone.v
    rename -wire -suffix _reg t:\$_*DFF*
    dfflibmap -liberty $out/lib/SEQ_L_SS.lib $dont_use
    opt
    abc -script $FLOW_HOME/scripts/abc_speed.script -D $PERIOD -constr $out/abc.constr $liberty $dont_use
    opt_clean -purge
    hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
    tee -q -o $out/$unit.stat.txt stat $liberty
    write_verilog -noattr -noexpr $out/$unit.v
  " || { echo "$unit: synthesis failed, see $out/$unit.synth.log"; exit 1; }

  # Timing after synthesis, then after placement and repair
  UNIT=$unit UNIT_DIR=$out openroad -no_init -no_splash -exit -threads "$threads" \
    "$root/flow/unit_timing_fp32.tcl" > "$out/$unit.timing.txt" 2>&1 \
    || { echo "$unit: timing failed, see $out/$unit.timing.txt"; exit 1; }

  # Summary
  cells=$(awk '/cells$/ {print $1; exit}' "$out/$unit.stat.txt")
  slvt=$(grep -c '_ASAP7_75t_SL ' "$out/$unit.v" || true)
  echo "$unit: $((cells - 64)) cells after synthesis, $slvt of them SLVT, without the 64 operand flops"
  grep "^stage" "$out/$unit.timing.txt"
done
