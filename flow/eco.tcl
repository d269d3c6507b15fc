# Timing ECO on the routed database: repair on extracted parasitics, then place and route what changed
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
set trunk [join $rules::trunk_layers -]
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock $trunk
set_wire_rc -clock -layer [lindex $rules::trunk_layers 0]
rules::pad_cells
set started [clock seconds]

# Pins beside the supply straps
# The placement stage keeps the edge pins clear of the straps since run T6, so this is a
# repair for databases placed before it (run T5: a short of scan_out[0] to VSS and four
# spacing violations at x = 0).
source flow/edge_pins.tcl
set pin_nets [clear_edge_pins]

# Nets at the router's markers
# Every signal net that the detailed router's last report names (MARKERS, by default the
# main route's) is routed again.
set marker_report [expr {[info exists ::env(MARKERS)] ? $::env(MARKERS) : "$reports/route_drc.rpt"}]
if {![file exists $marker_report]} {
  utl::error FLW 123 "eco: no violation report $marker_report from detailed routing"
}
set marker_nets {}
set stream [open $marker_report]
foreach line [split [read $stream] "\n"] {
  foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && $name ni $marker_nets} {
      lappend marker_nets $name
    }
  }
}
close $stream
puts "eco: [llength $marker_nets] nets named in the router's violation report routed again"

# Parasitics are read for each corner by name, so that neither corner's timing is left on the
# estimates (the kit has one RC corner, so both read the same file).
proc read_parasitics {file} {
  if {[llength $::corners] > 1} {
    foreach name $::corners {
      read_spef -corner $name $file
    }
  } else {
    read_spef $file
  }
}

proc report_stage {stage} {
  foreach name $::corners {
    set scene [sta::find_scene $name]
    puts [format "eco: %s %s setup %.1f ps, tns %.1f ps, hold %.1f ps" $stage $name \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  }
  puts "eco: $stage [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violators"
}

# Extraction
# OpenRCX rewrites every wire that it extracts, and the detailed router then reads the
# rewritten wires as broken (run L2: 288,102 violations a third of the way through its first
# pass, then a crash). Extraction therefore runs on copies of the wires, while the routed
# wires stay detached from their nets until the repair is done.
define_process_corner -ext_model_index 0 X
set wires {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {![$net isSpecial] && $wire ne "NULL"} {
    dict set wires [$net getName] $wire
    $wire detach
    [odb::dbWire_create $net] append $wire
  }
}
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/5_3_eco_before.spef
$block destroyParasitics [$block getNets]
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  $net setRCgraph 0
  $net setWireOrdered 0
}
# With ECO_PORT_SPACING set, the north and south port nets are routed with that many times the
# M7 spacing (flow/eco_steps.tcl, space_port_nets), and every step of the repair times them
# without the coupling of their old routes (spef_uncoupled).
set port_nets {}
set repair_spef $out/5_3_eco_before.spef
if {[info exists ::env(ECO_PORT_SPACING)]} {
  set port_nets [space_port_nets $::env(ECO_PORT_SPACING)]
  set repair_spef $out/5_3_eco_before_spaced.spef
  spef_uncoupled $out/5_3_eco_before.spef $port_nets $repair_spef
}
proc read_repair_parasitics {} {
  read_parasitics $::repair_spef
}
read_repair_parasitics

# Margins
# ECO_SETUP_MARGIN (ps, default 5), ECO_SLEW_MARGIN and ECO_CAP_MARGIN (percent, default 0)
# let a level whose estimates read better than extraction repair with room. At the top, with
# the calibrated wire model, the repair's own estimate still read 26 ps (T6E) and 15 ps (T6F)
# better than extraction after its routing, and repair_design found 30 of the 76 slew
# violators that extraction showed before it (T6E) and 19 of 33 (T6F). ECO_HOLD_MARGIN (ps,
# default 5) is the hold repair's.
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 5}]
set slew_margin [expr {[info exists ::env(ECO_SLEW_MARGIN)] ? $::env(ECO_SLEW_MARGIN) : 0}]
set cap_margin [expr {[info exists ::env(ECO_CAP_MARGIN)] ? $::env(ECO_CAP_MARGIN) : 0}]
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 5}]

# The closing round (ECO_CLOSING=1, flow/eco.sh) changes as little as it can on a routed result
# that is close to its targets: it repairs the extracted slew violators as every round does,
# then setup by threshold-voltage swaps alone, which keep every wire (swap_vt_for_setup in
# flow/eco_steps.tcl), then hold; with no useful skew, setup repair by buffers or resizing,
# or slew repair on global routes. Its margins, ECO_CLOSE_SETUP_MARGIN and
# ECO_CLOSE_HOLD_MARGIN (ps, default 5 each), are smaller than the rounds': in run R8 the
# round's own extraction after its routing read sign-off's setup to 0.1 ps (-20.8 ps) and
# its hold 0.7 ps better (-0.7 against -1.4 ps). Its routing pass frees no other nets
# (flow/eco.sh).
set closing [expr {[info exists ::env(ECO_CLOSING)] && $::env(ECO_CLOSING)}]
if {$closing} {
  set setup_margin [expr {[info exists ::env(ECO_CLOSE_SETUP_MARGIN)] ? $::env(ECO_CLOSE_SETUP_MARGIN) : 5}]
  set hold_margin [expr {[info exists ::env(ECO_CLOSE_HOLD_MARGIN)] ? $::env(ECO_CLOSE_HOLD_MARGIN) : 5}]
  puts "eco: closing round, setup by threshold voltage to $setup_margin ps, hold to $hold_margin ps"
}

# Steps on the extracted timing (flow/eco_steps.tcl), each taken where the level sets it:
# ECO_PORT_REFERENCES times the ports against the reference register of the extracted layout
# (the constraints are read here),
# ECO_SLEW_WIRE_UM lists the extracted slew violators for a repair with that wire length
# limit, and ECO_SKEW_MAX_PS lists the registers that take a later clock (useful skew), by
# at most that much.
if {$port_references} {
  read_constraints
  set_wire_rc -clock -layer [lindex $rules::trunk_layers 0]
  report_references
}
report_stage before
set slew_nets {}
if {[info exists ::env(ECO_SLEW_WIRE_UM)]} {
  set slew_nets [extracted_slew_nets [kit_slew_limit [lindex $::corners 0]] $slew_margin]
}
set skew_registers {}
if {[info exists ::env(ECO_SKEW_MAX_PS)] && !$closing} {
  # Needs of less than 8 ps are left to the repair; a BUFx2 step is about 22 ps at the slow
  # corner and 0.7 times that at the fast one (on R2's final layout: 20.3 to 22.6 ps for the
  # first buffer); each register keeps 15 ps of hold at the fast corner (run R3 kept 5 ps,
  # and after its routing nz_tdata's skewed port registers read -5.7 ps), port registers stay
  # within 40 ps of the mean arrival, and every register within 75 ps of the earliest.
  set skew_registers [skew_candidates $setup_margin 8 22 $::env(ECO_SKEW_MAX_PS) 0.7 15 40 75 core_clk [lindex $::corners 0]]
}

# Placement and connectivity before repair
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [$inst getMaster] [$inst getLocation] [$inst getOrient]]
}
proc pins_of {net} {
  return [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
}
set nets_before {}
foreach net [$block getNets] {
  dict set nets_before [$net getName] [pins_of $net]
}

# Changes since the snapshot: counts of cells added, removed, resized, swapped and moved, and
# the nets that lose their wires. A cell swapped for one of the same layout (another
# threshold voltage, same_layout in flow/eco_steps.tcl) keeps its wires.

proc find_changes {} {
  set counts [dict create added 0 removed 0 resized 0 swapped 0 moved 0]
  set dirty {}
  set cells {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $::cells_before $name]} {
      dict incr counts added
    } else {
      lassign [dict get $::cells_before $name] master location orient
      set placed [expr {$location eq [$inst getLocation] && $orient eq [$inst getOrient]}]
      if {$master ne [$inst getMaster]} {
        if {$placed && [same_layout $master [$inst getMaster]]} {
          dict incr counts swapped
          continue
        }
        dict incr counts resized
      } elseif {!$placed} {
        dict incr counts moved
      } else {
        continue
      }
    }
    lappend cells $inst
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set dirty [$net getName] 1
      }
    }
  }
  dict set counts removed [expr {[dict size $::cells_before] + [dict get $counts added] - [llength [$::block getInsts]]}]
  foreach net [$::block getNets] {
    set name [$net getName]
    if {![$net isSpecial] && (![dict exists $::nets_before $name] || [dict get $::nets_before $name] ne [pins_of $net])} {
      dict set dirty $name 1
    }
  }
  return [list $counts $dirty $cells]
}

# Port buffers back at their pins
# At the top (PORT_BUFFER_MAX_DX set), a north or south port buffer that global placement
# pulled further than that from its pin goes back to the spine's edge at the pin's x (see
# flow/port_buffers.tcl); the legalizer below places it, and its nets are routed again.
if {[info exists ::env(PORT_BUFFER_MAX_DX)]} {
  source flow/port_buffers.tcl
  port_buffers_to_pins $::env(PORT_BUFFER_MAX_DX)
}

# Global routes for the repair
# The resizer estimates the nets that it changes from global routes. The guides that the
# detailed router saved do not load as complete routes (RSZ-0074 on a 13-pin net of the
# partition), and the global router skips every net that has wires, so it routes the design
# afresh while the routed wires are detached. The settings follow the global-routing stage,
# and at the top the partitions are plain cells while the grid is built.
set_global_routing_layer_adjustment M2-$::env(TOP_LAYER) $::env(GRT_ADJUSTMENT)
set congestion [expr {$::env(GRT_ALLOW_CONGESTION) ? "-allow_congestion" : ""}]
set iterations [expr {[info exists ::env(GRT_ITERATIONS)] ? $::env(GRT_ITERATIONS) : 30}]
set partition_masters {}
if {[info exists ::env(LANE_VIEWS)]} {
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getName] eq "spmv_lane" && [$master isBlock]} {
        lappend partition_masters $master
      }
    }
  }
  if {[llength $partition_masters] != 1} {
    utl::error FLW 120 "eco: expected one spmv_lane BLOCK master, found [llength $partition_masters]"
  }
}
pin_access
foreach master $partition_masters {
  $master setType CORE
}
global_route -congestion_report_file $reports/congestion_eco.rpt -congestion_iterations $iterations {*}$congestion
foreach master $partition_masters {
  $master setType BLOCK
}

# Repair
# The global router drops the timer's parasitics, so the extracted ones are read again, and
# the resizer is told to estimate only the nets that it changes.
# The setup margin is 5 ps by default and the hold margin 5 ps. They cover the reference
# register of the port budgets, which sign-off picks at the slow corner alone and this session
# at both corners together (1.7 ps apart in run L2), unless ECO_PORT_REFERENCES is set. The
# earlier stages' hold margin (HOLD_MARGIN) is not used here: on the
# routed partition of run L2 it added 243 buffers and changed 725 nets, and the detailed
# router stopped in its third pass on a scan pin with no access point inside its window
# (DRT-1231).
# With ECO_ROUTE_SLEW set, the nets whose global routes, estimated, exceed the slew limit less
# the margin join the extracted slew repair's list: the routing pass follows these routes, not
# the routed wires that were extracted, and in run R4 it took the net to u_lane7/scan_in[1]
# along the spine's edge on 177 um of M2 behind one BUFx16f (326 ps at TT), where R2 had it
# on M6 and M4.
if {[info exists ::env(ECO_ROUTE_SLEW)] && [info exists ::env(ECO_SLEW_WIRE_UM)] && !$closing} {
  estimate_parasitics -global_routing
  set route_slew_nets [extracted_slew_nets [kit_slew_limit [lindex $::corners 0]] $slew_margin "global routes"]
  set slew_nets [lsort -unique [concat $slew_nets $route_slew_nets]]
}
read_repair_parasitics
# The closing round's swaps are timed here on the extracted parasitics alone: once the resizer
# estimates from global routes, it also times on them each net that a swapped cell touches.
if {$closing} {
  swap_vt_for_setup $setup_margin $hold_margin 10
  report_stage "after the threshold-voltage swaps"
}
est::set_parasitics_src global_routing
# The closing round runs repair_design too: without it ahead, the extracted slew repair's
# buffer insertion stops the session with a floating-point exception in the legalizer
# (Opendp::pointOffMacro; run R4, and the first closing round on R8's result).
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
if {[info exists ::env(ECO_SLEW_WIRE_UM)]} {
  repair_extracted_slew [follow_new_buffers $slew_nets $cells_before] $::env(ECO_SLEW_WIRE_UM) 50 $cap_margin
}
if {[llength $skew_registers]} {
  apply_skew $skew_registers [expr {[info exists ::env(ECO_SKEW_CELL)] ? $::env(ECO_SKEW_CELL) : "BUFx2_ASAP7_75t_L"}] 3 22
}
report_stage "before setup repair"

# The resizer times every net that a move touches on its global route, even a swap that
# keeps the net's wires, and that estimate read 8 ps better than extraction after the swap
# that repaired run L2 (+9.1 ps against +0.6 ps). When the first round has only swapped
# cells, the extracted parasitics still hold for every net and are read again, and a second
# round that may not swap threshold voltages buffers or resizes what is still short.
proc worst_setup {} {
  return [tcl::mathfunc::min {*}[lmap name $::corners { sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $name] max] }]]
}
# The setup repair's buffer removal took out the buffers that the extracted slew repair had
# put on u_lane6/scan_in[0]'s 264 um net, whose global route read fast, and after routing the
# pin read 620 ps (run R8). Those buffers are held while setup is repaired.
if {!$closing} {
  set held_buffers [expr {[info exists ::slew_buffers] ? [get_cells -quiet $::slew_buffers] : {}}]
  if {[llength $held_buffers]} {
    set_dont_touch $held_buffers
  }
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100
  if {![dict size [lindex [find_changes] 1]]} {
    read_repair_parasitics
    puts [format "eco: setup %.1f ps on extracted parasitics after the first round" [worst_setup]]
    if {[worst_setup] < $setup_margin} {
      repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_vt_swap -skip_crit_vt_swap
    }
  }
  if {[llength $held_buffers]} {
    unset_dont_touch $held_buffers
    puts "eco: [llength $held_buffers] slew repair buffers held through the setup repair, [llength [get_cells -quiet $::slew_buffers]] kept"
  }
}
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20

# Legal placement of the repaired cells
# Every cell that the repair left alone is held FIRM, so that the legalizer moves only new
# and resized cells, and routed neighbours keep their places and wires.
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
      && [lindex [dict get $cells_before $name] 0] eq [$inst getMaster]
      && [lindex [dict get $cells_before $name] 1] eq [$inst getLocation]} {
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}
global_route -start_incremental
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental -congestion_report_file $reports/congestion_eco_repair.rpt {*}$congestion
check_placement -verbose

# Changed cells and nets
lassign [find_changes] counts dirty cells
foreach name [concat $pin_nets $marker_nets] {
  dict set dirty $name 1
}
puts "eco: [dict get $counts added] cells added, [dict get $counts removed] removed, [dict get $counts resized] resized, [dict get $counts swapped] swapped in place, [dict get $counts moved] moved"

# Kept wires over the changed cells
# A kept wire on M1 or M2, or a via down to them, that crosses a new or resized cell shorts or
# crowds its pins. On T5 such conflicts left 13,484 markers after the ECO router's first
# pass over 2,304 rerouted nets, and the later passes that ripped kept wires up around them
# stopped on pins without an access point inside their window (DRT-1231, three times in
# passes 1 and 2). Every kept net with such a shape within one M2 pitch of a changed cell is
# routed again.
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]
set halo [[$tech findLayer M2] getPitch]
set bin [expr {5 * $units}]
set cell_bins {}
foreach inst $cells {
  set box [$inst getBBox]
  set x1 [expr {[$box xMin] - $halo}]
  set y1 [expr {[$box yMin] - $halo}]
  set x2 [expr {[$box xMax] + $halo}]
  set y2 [expr {[$box yMax] + $halo}]
  for {set bx [expr {$x1 / $bin}]} {$bx <= $x2 / $bin} {incr bx} {
    for {set by [expr {$y1 / $bin}]} {$by <= $y2 / $bin} {incr by} {
      dict lappend cell_bins $bx,$by [list $x1 $y1 $x2 $y2]
    }
  }
}
proc over_changed_cell {x1 y1 x2 y2} {
  global bin cell_bins
  for {set bx [expr {$x1 / $bin}]} {$bx <= $x2 / $bin} {incr bx} {
    for {set by [expr {$y1 / $bin}]} {$by <= $y2 / $bin} {incr by} {
      if {![dict exists $cell_bins $bx,$by]} {
        continue
      }
      foreach box [dict get $cell_bins $bx,$by] {
        lassign $box a1 b1 a2 b2
        if {$x1 < $a2 && $a1 < $x2 && $y1 < $b2 && $b1 < $y2} {
          return 1
        }
      }
    }
  }
  return 0
}
set low_layers [list [$tech findLayer M1] [$tech findLayer M2]]
set crossing 0
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
dict for {name wire} $wires {
  if {[dict exists $dirty $name]} {
    continue
  }
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set hit 0
  while {!$hit && [$paths getNextPath $path]} {
    while {!$hit && [$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        set low [expr {$via eq "NULL" ? 0 : [$via getBottomLayer] in $low_layers}]
      } else {
        set low [expr {[$shape getTechLayer] in $low_layers}]
      }
      if {$low && [over_changed_cell [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
        set hit 1
      }
    }
  }
  if {$hit} {
    dict set dirty $name 1
    incr crossing
  }
}
puts "eco: $crossing kept nets with M1 or M2 wire over a changed cell routed again"

# Wires back on the nets that did not change
# A wire is attached before it is destroyed, since the database warns of a wire without a net.
set kept 0
dict for {name wire} $wires {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    $wire attach $net
  }
  if {$net ne "NULL" && ![dict exists $dirty $name]} {
    incr kept
  } else {
    odb::dbWire_destroy $wire
  }
}
puts "eco: wires put back on $kept nets, [dict size $dirty] nets to route"

# The repaired database
# Routing is a session of its own (flow/eco_route.tcl), which flow/eco.sh starts again when the
# router stops on a pin without an access point. The nets that lost their wires are listed.
set stream [open $reports/eco_nets.txt w]
puts $stream [join [lsort [dict keys $dirty]] "\n"]
close $stream
restore_tech_rc
write_db $out/5_3_eco_repair.odb
puts "eco: repair done, [expr {[clock seconds] - $started}] s"
