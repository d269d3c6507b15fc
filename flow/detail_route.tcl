# Detailed routing
source flow/common.tcl
read_stage $::env(INPUT)

set reports $out/reports
set_routing_layers -signal M2-$::env(TOP_LAYER)
detailed_route -output_drc $reports/route_drc.rpt -save_guide_updates -verbose 1

write_db $out/5_2_route.odb
