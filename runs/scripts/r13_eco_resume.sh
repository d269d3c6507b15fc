#!/usr/bin/env bash
# Run R13's ECO resume (runs/r27_r13_eco_and_final.rst): not part of the flow or of CI.
#
# A session stop broke off the top's ECO stage of run R13 (make signoff THREADS=8 in a clean
# clone of commit eb6433b) in the first round's second routing attempt. This script resumed
# it in that clone's build folder, at that commit, with flow/eco.sh's own commands and the
# stage settings that make passes: round 1's routing attempt ATTEMPT (default 2) of
# flow/eco_route.tcl on the round's repaired database, then flow/eco.sh with
# ECO_FIRST_ROUND=2 for round 2 and the closing round. make then took the stage's result as
# current and ran the stages after it. It is kept as it ran, except that the copy of round 1's
# result goes to the build folder (build/spmv_cluster/r13_resume) in place of a folder of the
# machine that ran it. Run from the root of a checkout of eb6433b whose build folder holds
# R13's top up to that point.
set -eo pipefail
cd "$(dirname "$0")/../.."
export THREADS=8 FLOW_HOME KIT=build/kit
L=build/spmv_cluster
keep=$L/r13_resume
mkdir -p "$keep"
ENVS='DESIGN=spmv_cluster OUT=build/spmv_cluster RULES=build/rules/top.tcl SDC=constraints/spmv_cluster.func.sdc TOP_LAYER=M7 PIN_H=M6 PIN_V=M7 LANE_VIEWS=build/spmv_lane/views CORNERS="SS FF" HOLD_MARGIN=10 CLOCK_TRUNK=1 GRT_ADJUSTMENT=0.15 GRT_ALLOW_CONGESTION=0 GRT_ITERATIONS=10 ECO_ROUNDS=2 ECO_CLOSE=1 RC_R_SCALE=1.33 RC_C_SCALE=1.05 ECO_SETUP_MARGIN=15 ECO_SLEW_MARGIN=20 ECO_CAP_MARGIN=10 PORT_BUFFER_MAX_DX=10 GRT_ITERATIONS=30 ECO_PORT_REFERENCES=1 ECO_SLEW_WIRE_UM=100 ECO_SKEW_MAX_PS=50 ECO_HOLD_MARGIN=10 ECO_ROUTE_ATTEMPTS=3 ECO_FREE_FAR_UM=0.3 ECO_FREE_BAR_UM=0.05 ECO_KEEP_PORT_WIRES=1 ECO_ROUTE_SLEW=1'
attempt=${1:-2}
all=0; [ "$attempt" -lt 3 ] || all=1
echo "$(date +%T) round 1 attempt $attempt FREE_ALL=$all"
eval env $ENVS INPUT=$L/5_3_eco_repair.odb FREE_PINS=$L/reports/eco_free_pins.txt FREE_NETS=$L/reports/eco_far_nets.txt FREE_ALL=$all KEEP_PORT_WIRES=1 \
  openroad -no_init -exit -log $L/logs/5_3_eco_route_$attempt.log flow/eco_route.tcl > /dev/null || { tail -5 $L/logs/5_3_eco_route_$attempt.log; exit 1; }
grep -h '^eco:' $L/logs/5_3_eco_route_$attempt.log
cp $L/5_3_eco.odb "$keep/5_3_eco_r1.odb"
cp $L/5_3_eco.spef "$keep/5_3_eco_r1.spef"
echo "$(date +%T) round 2 and closing"
eval env $ENVS ECO_FIRST_ROUND=2 INPUT="$keep/5_3_eco_r1.odb" bash flow/eco.sh $L
echo "$(date +%T) eco done"
