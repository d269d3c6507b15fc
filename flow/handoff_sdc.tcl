# Hand-off constraints of one mode, written out against a level's final layout
source flow/common.tcl
read_stage $::env(INPUT)
read_spef $::env(SPEF)

# The mode's constraints count port budgets from the mean clock arrival of the built tree
# and name the register nearest to it. We write them back out with the clocks propagated
# and those reference pins in place, so that the copy reads without the sign-off tool's
# sdc.tcl. The register is picked at the slow corner, because a session of several corners
# mixes their clock latencies.
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
write_sdc -no_timestamp $::env(TARGET)

# Conditions and reasons
# write_sdc drops every comment, and with them the conditions that the mode assumes and the
# reason for each exception. The copy takes the mode file's comments at its head instead.
set mode_file [open $::env(MODE_SDC)]
set comments {}
foreach line [split [read $mode_file] "\n"] {
  if {[string index [string trimleft $line] 0] eq "#"} {
    lappend comments $line
  }
}
close $mode_file
if {[llength $comments] == 0} {
  error "handoff_sdc: $::env(MODE_SDC) has no comments to carry"
}
set copy [open $::env(TARGET)]
set body [read $copy]
close $copy
set copy [open $::env(TARGET) w]
puts $copy "# Comments of [file tail $::env(MODE_SDC)], in order\n[join $comments "\n"]\n"
puts -nonewline $copy $body
close $copy

report_worst_slack -max -digits 2
report_worst_slack -min -digits 2
