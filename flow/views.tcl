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

# Setup arcs in context
# write_timing_model gives each input one setup and one hold value, taken at the input
# transition that the constraints set, none here. With none, the setup arcs time the top
# optimistically: in run R10, u_lane6/scan_in[1] sees 73.8 ps at the top, and the view
# written again at that transition moved its setup arc by 17.8 ps of the 33.2 ps between the
# top's timing and flat timing. With CONTEXT set (constraints/spmv_lane.context.sdc, the worst
# transition at each input over the top's eight copies, flow/lane_context.tcl), a second
# model is written at those transitions, the clocks still at none (the earliest capture),
# and its setup arcs replace the first model's. Hold arcs, clock-to-output arcs and the clock
# tree arcs stay at no input transition: a slower input reaches its registers later, so the
# hold arc at no transition is the larger, pessimistic one.
# Walks a Liberty text and calls the command given with each pin's timing group (pin name,
# related pin, timing type, the group's text); the command's result takes the group's place.
proc liberty_timing_groups {text command} {
  set lines {}
  set pin ""
  set group {}
  set indent ""
  foreach line [split $text "\n"] {
    if {$indent ne ""} {
      lappend group $line
      if {$line eq "$indent\}"} {
        set body [join $group "\n"]
        # The clock tree arcs of a clock pin have no related pin.
        set related ""
        regexp {related_pin : "([^"]+)";} $body -> related
        if {![regexp {timing_type : (\w+);} $body -> type]} {
          utl::error FLW 136 "views: a timing group of pin $pin has no timing type"
        }
        lappend lines [{*}$command $pin $related $type $body]
        set indent ""
        set group {}
      }
    } elseif {[regexp {^(\s*)timing\(\) \{$} $line -> indent]} {
      set group [list $line]
    } else {
      regexp {^\s*pin\("([^"]+)"\) \{$} $line -> pin
      lappend lines $line
    }
  }
  if {$indent ne ""} {
    utl::error FLW 135 "views: a timing group of pin $pin is not closed"
  }
  return [join $lines "\n"]
}

proc collect_setup_group {pin related type body} {
  if {[string match setup_* $type]} {
    if {[dict exists $::context_groups $pin $related $type]} {
      utl::error FLW 137 "views: two $type arcs of pin $pin to $related in the context model"
    }
    dict set ::context_groups $pin $related $type $body
  }
  return $body
}

proc replace_setup_group {pin related type body} {
  if {![string match setup_* $type]} {
    return $body
  }
  incr ::setup_arcs
  if {![dict exists $::context_groups $pin $related $type]} {
    utl::error FLW 138 "views: no $type arc of pin $pin to $related in the context model"
  }
  set new [dict get $::context_groups $pin $related $type]
  dict unset ::context_groups $pin $related $type
  if {$new ne $body} {
    incr ::changed_arcs
    set before [regexp -all -inline {values\("(-?[0-9.]+)"\)} $body]
    set after [regexp -all -inline {values\("(-?[0-9.]+)"\)} $new]
    if {[llength $before] != [llength $after] || [llength $before] == 0} {
      utl::error FLW 139 "views: the $type arc of pin $pin has another shape in the context model"
    }
    foreach {- a} $before {- b} $after {
      set ::largest_change [expr {max($::largest_change, $b - $a)}]
      set ::smallest_change [expr {min($::smallest_change, $b - $a)}]
    }
  }
  return $new
}

if {[info exists ::env(CONTEXT)]} {
  source $::env(CONTEXT)
  set context_lib $views/spmv_lane_${name}_context.lib
  write_timing_model -library_name spmv_lane_$name -cell_name spmv_lane $context_lib
  set channel [open $context_lib]
  set context_text [read $channel]
  close $channel
  file delete $context_lib
  set context_groups [dict create]
  liberty_timing_groups $context_text collect_setup_group
  set channel [open $views/spmv_lane_$name.lib]
  set text [read $channel]
  close $channel
  set setup_arcs 0
  set changed_arcs 0
  set largest_change -Inf
  set smallest_change Inf
  set text [liberty_timing_groups $text replace_setup_group]
  set left 0
  dict for {pin related_groups} $context_groups {
    dict for {related type_groups} $related_groups {
      incr left [dict size $type_groups]
    }
  }
  if {$setup_arcs == 0 || $left != 0} {
    utl::error FLW 140 "views: $setup_arcs setup arcs replaced, $left of the context model's left over"
  }
  set channel [open $views/spmv_lane_$name.lib w]
  puts -nonewline $channel $text
  close $channel
  puts [format "views: %d setup arcs taken at the input transitions of %s, %d changed, by %.1f to %.1f ps" \
    $setup_arcs [file tail $::env(CONTEXT)] $changed_arcs $smallest_change $largest_change]
}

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
