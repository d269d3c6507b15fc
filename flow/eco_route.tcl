# Routing of the timing ECO: the nets that flow/eco.tcl left without wires, then extraction
# and the stage's timing reports
#
# FREE_PINS names a file of instance pins (one a line) at which an earlier attempt of this
# session stopped with DRT-1231 (a pin without an access point inside a router window). The
# router finds such a pin through a kept wire that ends on it, and each of its access points
# lies outside that window. Every net on the cells within FREE_RADIUS_UM (default 5 um) of
# those pins' cells loses its wires here, so that the router's first pass connects it afresh
# at the access points that it computes now. The release run's ECO stopped twice so, at the
# SI pins of two row-FIFO registers 1.6 um apart, when only the named cell's nets were freed.
# FREE_ALL=1 (flow/eco.sh's last attempt) frees every signal net instead.
source flow/common.tcl
source $::env(RULES)
read_stage $::env(INPUT)
set ::clock_tree_built 1
source flow/eco_steps.tcl
save_tech_rc
# With ECO_PORT_REFERENCES set, the constraints are read once the extracted parasitics are in
# (see flow/eco_steps.tcl).
set port_references [info exists ::env(ECO_PORT_REFERENCES)]
if {!$port_references} {
  read_constraints
}

set block [ord::get_db_block]
set reports $out/reports
set started [clock seconds]

if {[info exists ::env(FREE_PINS)] && [file exists $::env(FREE_PINS)]} {
  set stream [open $::env(FREE_PINS)]
  set pins [lsearch -all -inline -not [split [read $stream] "\n"] ""]
  close $stream
  set radius [expr {round(([info exists ::env(FREE_RADIUS_UM)] ? $::env(FREE_RADIUS_UM) : 5) * [$block getDbUnitsPerMicron])}]
  set windows {}
  foreach pin $pins {
    # Names as the router prints them, which keep the database's escapes
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL" || [$inst findITerm [string range $pin [expr {$slash + 1}] end]] eq "NULL"} {
      utl::error FLW 124 "eco route: no pin $pin in the repaired database"
    }
    set box [$inst getBBox]
    lappend windows [list [expr {[$box xMin] - $radius}] [expr {[$box yMin] - $radius}] \
      [expr {[$box xMax] + $radius}] [expr {[$box yMax] + $radius}]]
  }
  # Port nets keep their wires: in run R9 the 40 hdr_data port nets near a stopped pin lost
  # them, and their new routes cost the header registers up to 53 ps.
  set freed 0
  set cells 0
  set port_nets_kept [dict create]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set near 0
    foreach window $windows {
      lassign $window x1 y1 x2 y2
      if {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} {
        set near 1
        break
      }
    }
    if {!$near || [[$inst getMaster] isBlock]} {
      continue
    }
    incr cells
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} {
        continue
      }
      if {[llength [$net getBTerms]]} {
        dict set port_nets_kept [$net getName] 1
        continue
      }
      odb::dbWire_destroy [$net getWire]
      incr freed
    }
  }
  puts "eco: $freed nets on $cells cells near [llength $pins] pins without an access point lose their wires, [dict size $port_nets_kept] port nets keep theirs"
}

# Nets whose wires meet a pin far from its access point (FREE_NETS, from flow/far_contacts.py)
# lose their wires too, so that no kept wire leads the router to such a pin.
if {!([info exists ::env(FREE_ALL)] && $::env(FREE_ALL)) && [info exists ::env(FREE_NETS)] && [file exists $::env(FREE_NETS)]} {
  set stream [open $::env(FREE_NETS)]
  set names [lsearch -all -inline -not [split [read $stream] "\n"] ""]
  close $stream
  set freed 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 125 "eco route: no net $name in the repaired database"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr freed
    }
  }
  puts "eco: $freed of [llength $names] nets with far pin contacts lose their wires"
}

# Last attempt (FREE_ALL=1): every signal net loses its wires and keeps its global-routing
# guides, so that the router connects each pin afresh. It costs a full detailed route but
# cannot meet a kept wire that ends outside a pin's access points.
#
# With KEEP_PORT_WIRES=1, the nets of the ports keep the wires that the repair left on them
# (those whose cells did not change). The full pass of run R4 routed the north and south port
# nets afresh onto neighbouring M7 tracks across the partitions, with twice the capacitance of
# R2's wires that its repair had timed (runs/r21); a non-default rule with three times the M7
# spacing on them (ECO_PORT_SPACING, run R5) made the router's first pass take 60 minutes
# instead of 17 and its second over 100. flow/eco.sh starts a plain full pass if the router
# stops on a pin with the port wires kept.
if {[info exists ::env(FREE_ALL)] && $::env(FREE_ALL)} {
  set keep_ports [expr {[info exists ::env(KEEP_PORT_WIRES)] && $::env(KEEP_PORT_WIRES)}]
  set freed 0
  set kept_ports 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    if {$keep_ports && [llength [$net getBTerms]]} {
      incr kept_ports
      continue
    }
    odb::dbWire_destroy [$net getWire]
    incr freed
  }
  if {$keep_ports} {
    puts "eco: full pass, $freed routed signal nets lose their wires and keep their guides; $kept_ports port nets keep their wires"
  } else {
    puts "eco: last attempt, all $freed routed signal nets lose their wires and keep their guides"
  }
}

# Nets without wires
set open 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr open
  }
}

# Routing
# The router keeps the wires that it finds and routes the nets without them. It still makes
# a full pass over the die, so it is left out when no wire was taken away. It ends after pass
# 16 (ECO_DRT_PASSES): on a routed layout the markers that survive that long are ones that it
# cannot clear. T5's main route held its last five unchanged from pass 17 to its end at pass
# 60. Whatever is left is in the report and reaches sign-off.
if {$open} {
  set passes [list -droute_end_iter [expr {[info exists ::env(ECO_DRT_PASSES)] ? $::env(ECO_DRT_PASSES) : 16}]]
  if {[info exists ::env(FREE_ALL)] && $::env(FREE_ALL)} {
    # A full route runs without the cap, like the main route
    set passes {}
  }
  set_routing_layers -signal M2-$::env(TOP_LAYER)
  detailed_route -output_drc $reports/eco_drc.rpt {*}$passes -save_guide_updates -verbose 1
  set violations "[drt::detailed_route_num_drvs] router violations"
} else {
  set violations "no nets to route, detailed routing not run"
}
if {![design_is_routed -verbose]} {
  utl::error FLW 121 "eco: nets left unrouted"
}
restore_tech_rc
write_db $out/5_3_eco.odb

# Reports
# The database is written first, since extraction rewrites the wires. Parasitics are read for
# each corner by name (the kit has one RC corner, so both read the same file).
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/5_3_eco.spef
if {[llength $::corners] > 1} {
  foreach name $::corners {
    read_spef -corner $name $out/5_3_eco.spef
  }
} else {
  read_spef $out/5_3_eco.spef
}
# The ports against the reference register of the extracted layout
if {$port_references} {
  read_constraints
  report_references
}
foreach name $::corners {
  set scene [sta::find_scene $name]
  puts [format "eco: after %s setup %.1f ps, tns %.1f ps, hold %.1f ps" $name \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}
puts "eco: after [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violators"
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end -digits 1 > $reports/eco_timing.txt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end -digits 1 >> $reports/eco_timing.txt
report_check_types -max_slew -max_capacitance -violators >> $reports/eco_timing.txt
report_design_area
puts "eco: $violations, [expr {[clock seconds] - $started}] s"
