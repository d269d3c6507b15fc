# Partition views for the top: Liberty of one corner, and with the slow one the abstract and netlist
source flow/common.tcl
read_stage $::env(INPUT)

set views $::env(VIEWS)
file mkdir $views

# Constraints without driving cells
# A driving cell on the clock port would be counted into every arc of the model, so the
# views are written from a copy of the functional constraints without them.
set channel [open $::env(SDC)]
set lines [split [read $channel] "\n"]
close $channel
set copy [open $views/spmv_lane.views.sdc w]
puts $copy [join [lmap line $lines { expr {[string match set_driving_cell* $line] ? [continue] : $line} }] "\n"]
close $copy

# Parasitics
# The final layout's views read its extracted parasitics and count port budgets from the
# built tree. The placed partition's views, which let the top start early, rest on
# placement estimates.
set ::clock_tree_built [info exists ::env(SPEF)]
if {$::clock_tree_built} {
  read_spef $::env(SPEF)
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
}
read_sdc $views/spmv_lane.views.sdc
unset_case_analysis [get_ports scan_en]
set name [string tolower $corner]
write_timing_model -library_name spmv_lane_$name -cell_name spmv_lane $views/spmv_lane_$name.lib

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/spmv_lane.lef
  write_verilog $views/spmv_lane.v
}
