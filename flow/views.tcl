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

# Input slew limit
# write_timing_model leaves the inputs without max_transition, so the top could neither see nor
# repair slew at partition pins (833 ps at scan_in[13] of u_lane6 in flat timing of run T6E).
# We give each input the kit's default_max_transition for the same corner.
set kit_libs [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_*.lib*]
if {[llength $kit_libs] != 1} {
  utl::error FLW 131 "views: expected one INVBUF RVT library of corner $corner, found [llength $kit_libs]"
}
set kit_text [exec gzip -dcf [lindex $kit_libs 0]]
if {![regexp {default_max_transition\s*:\s*([0-9.]+)\s*;} $kit_text -> max_transition]} {
  utl::error FLW 132 "views: no default_max_transition in [lindex $kit_libs 0]"
}
set channel [open $views/spmv_lane_$name.lib]
set text [read $channel]
close $channel
foreach library [list $kit_text $text] {
  if {![regexp {time_unit\s*:\s*"1ps"\s*;} $library]} {
    utl::error FLW 133 "views: the kit's library and the partition's view must both count time in ps"
  }
}
set inputs [regexp -all -line {^\s*direction : input;$} $text]
set limited [regsub -all -line {^(\s*)direction : input;$} $text "\\0\n\\1max_transition : $max_transition;" text]
if {$inputs == 0 || $limited != $inputs} {
  utl::error FLW 134 "views: max_transition added to $limited of $inputs inputs"
}
set channel [open $views/spmv_lane_$name.lib w]
puts -nonewline $channel $text
close $channel
puts "views: max_transition $max_transition on $limited inputs of spmv_lane_$name"

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/spmv_lane.lef
  write_verilog $views/spmv_lane.v
}
