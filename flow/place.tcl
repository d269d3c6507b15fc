# Electrical repair and detailed placement, then timing at the slow corner
source flow/common.tcl
source $::env(RULES)
read_stage $::env(INPUT)
read_constraints

set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M2-$::env(TOP_LAYER)
rules::pad_cells

# Repair
estimate_parasitics -placement
repair_design
remove_fillers
detailed_placement
optimize_mirroring
check_placement -verbose

# Reports
estimate_parasitics -placement
set reports $out/reports
utl::redirectFileBegin $reports/place_area.txt
report_design_area
report_cell_usage -verbose
utl::redirectFileEnd
report_worst_slack -max -digits 1 > $reports/place_timing.txt
report_tns -digits 1 >> $reports/place_timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/place_timing.txt
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -format end -digits 1 >> $reports/place_timing.txt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 > $reports/place_paths.txt
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1

# New buffers join the supplies
global_connect

write_db $out/3_3_place.odb
