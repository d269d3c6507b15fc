# Detailed routing of the top, with a fixed number of router passes
#
# At the top's current placement the router loses only about a tenth of its violations a pass
# after the fourth (run T3: 53,091 after the first pass, 3,411 after the ninth, 3.3 hours on
# eight threads), and it writes its database only at the end. The stage therefore stops after
# DRT_PASSES passes, writes the routed database with whatever violations remain, and leaves a
# violation report after every second pass so that their places can be drawn. The violations
# left are counted by the stage's report and listed as a miss; they are not waived.
source flow/common.tcl
read_stage $::env(INPUT)

set reports $out/reports
set_routing_layers -signal M2-$::env(TOP_LAYER)
detailed_route -output_drc $reports/route_drc.rpt -drc_report_iter_step 2 \
  -droute_end_iter $::env(DRT_PASSES) -save_guide_updates -verbose 1

write_db $out/5_2_route.odb
