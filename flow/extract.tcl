# Parasitics of the final layout, for the partition's views and the own timing checks
source flow/common.tcl
read_stage $::env(INPUT)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/6_final.spef
