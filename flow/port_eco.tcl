# Port buffers at their pins' edge of the spine: placement ECO on the routed top
#
# The placement stages move a north or south port buffer back to its pin only when it lies
# further than 10 um from the pin's x (flow/port_buffers.tcl), and the timing ECO's slew repair
# leaves input port nets to their buffers' placement. In run R13 that left 31 north input
# buffers in the lower half of the spine, up to 136 um of wire from their pins, and
# nz_tdata[21]'s port buffer input at 0.338 ns against the 0.32 ns slew limit at SS: the port's
# driving cell drove the whole wire across the partition and the spine.
#
# This stage moves every north or south port buffer whose centre lies further than
# PORT_BUFFER_MAX_UM (Manhattan) from the middle of its pin's spine edge row at the pin's x to
# that row at that x. The legalizer then places the moved buffers with every other cell held
# FIRM. The moved buffers' nets, and kept nets with M1 or M2 wire or vias over a moved buffer's
# new place, lose their wires; they get new global routes here, and flow/port_eco.sh routes
# them (flow/eco_route.tcl). Every other net keeps its routed wire.
source flow/common.tcl
source $::env(RULES)
read_stage $::env(INPUT)
set ::clock_tree_built 1
source flow/eco_steps.tcl
save_tech_rc

set block [ord::get_db_block]
set reports $out/reports
set units [$block getDbUnitsPerMicron]
set trunk [join $rules::trunk_layers -]
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock $trunk
rules::pad_cells
set started [clock seconds]

# Spine between the two hard blockages of the top's floorplan
set edges {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend edges [list [$box yMin] [$box yMax]]
  }
}
if {[llength $edges] != 2} {
  utl::error FLW 140 "port eco: expected the two hard blockages of the top's floorplan, found [llength $edges]"
}
set edges [lsort -integer -index 0 $edges]
set spine_bottom [lindex $edges 0 1]
set spine_top [lindex $edges 1 0]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set die [$block getDieArea]

# Port buffers away from their pins
# A port buffer is the one cell on its port's net and carries port_buffer in its name
# (flow/floorplan_cluster.tcl). Its target is the spine's edge row nearest its pin.
set max_distance [expr {round($::env(PORT_BUFFER_MAX_UM) * $units)}]
set moves {}
set edge_buffers 0
foreach term [$block getBTerms] {
  set net [$term getNet]
  set pins [$term getBPins]
  if {[$term getSigType] in {POWER GROUND} || $net eq "NULL" || [llength $pins] == 0} {
    continue
  }
  set box [[lindex $pins 0] getBBox]
  set north [expr {[$box yMax] >= [$die yMax]}]
  set south [expr {[$box yMin] <= [$die yMin]}]
  set iterms [$net getITerms]
  if {(!$north && !$south) || [llength $iterms] != 1} {
    continue
  }
  set inst [[lindex $iterms 0] getInst]
  if {![string match *port_buffer* [$inst getName]]} {
    continue
  }
  incr edge_buffers
  if {[$inst isFixed]} {
    utl::error FLW 141 "port eco: port buffer [$inst getName] is fixed"
  }
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set row_y [expr {$north ? $spine_top - $row_height : $spine_bottom}]
  set cell [$inst getBBox]
  set distance [expr {abs(([$cell xMin] + [$cell xMax]) / 2 - $pin_x)
                      + abs(([$cell yMin] + [$cell yMax]) / 2 - ($row_y + $row_height / 2))}]
  if {$distance > $max_distance} {
    lappend moves [list $inst [expr {$pin_x - [$cell getDX] / 2}] $row_y $distance [$term getName]]
  }
}
puts "ports: [llength $moves] of $edge_buffers north and south port buffers further than $::env(PORT_BUFFER_MAX_UM) um from their pins' spine edge row"
if {![llength $moves]} {
  utl::error FLW 142 "port eco: no port buffer to move; the stage has nothing to do"
}

# Global routes of every net
# The global router skips nets that have wires, so the routed wires are detached while it
# routes the whole design (as in flow/eco.tcl), and put back on the nets that do not change.
set wires {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {![$net isSpecial] && $wire ne "NULL"} {
    dict set wires [$net getName] $wire
    $wire detach
  }
}
set_global_routing_layer_adjustment M2-$::env(TOP_LAYER) $::env(GRT_ADJUSTMENT)
set congestion [expr {$::env(GRT_ALLOW_CONGESTION) ? "-allow_congestion" : ""}]
set partition_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getName] eq "spmv_lane" && [$master isBlock]} {
      lappend partition_masters $master
    }
  }
}
if {[llength $partition_masters] != 1} {
  utl::error FLW 143 "port eco: expected one spmv_lane BLOCK master, found [llength $partition_masters]"
}
pin_access
foreach master $partition_masters {
  $master setType CORE
}
global_route -congestion_report_file $reports/congestion_ports.rpt -congestion_iterations $::env(GRT_ITERATIONS) {*}$congestion
foreach master $partition_masters {
  $master setType BLOCK
}

# Moves and legal placement
# Every other placed cell is held FIRM, so that the legalizer moves only the port buffers.
set moved {}
set held {}
foreach move $moves {
  lappend moved [lindex $move 0]
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $moved} {
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}
global_route -start_incremental
set furthest 0
foreach move $moves {
  lassign $move inst x y distance port
  $inst setLocation $x $y
  set furthest [expr {max($furthest, $distance)}]
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental -congestion_report_file $reports/congestion_ports_moved.rpt {*}$congestion
check_placement -verbose
set stream [open $reports/ports_moved.txt w]
foreach move $moves {
  lassign $move inst x y distance port
  set box [$inst getBBox]
  set line [format "%s %s %.1f um from its row, now at (%.2f, %.2f) um" $port [$inst getName] \
    [expr {$distance / double($units)}] [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}]]
  puts $stream $line
}
close $stream
puts [format "ports: %d port buffers moved to their pins' spine edge row, the furthest from %.1f um" \
  [llength $moves] [expr {$furthest / double($units)}]]

# Nets that lose their wires
# The moved buffers' nets, and kept nets with an M1 or M2 shape within one M2 pitch of a moved
# buffer's new place, which would short or crowd its pins (see flow/eco.tcl).
set dirty {}
set tech [ord::get_db_tech]
set halo [[$tech findLayer M2] getPitch]
set boxes {}
foreach inst $moved {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set dirty [$net getName] 1
    }
  }
  set box [$inst getBBox]
  lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
set low_y [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 1 }]]
set high_y [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 3 }]]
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
      if {[$shape yMax] <= $low_y || [$shape yMin] >= $high_y} {
        continue
      }
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        set low [expr {$via eq "NULL" ? 0 : [$via getBottomLayer] in $low_layers}]
      } else {
        set low [expr {[$shape getTechLayer] in $low_layers}]
      }
      if {!$low} {
        continue
      }
      foreach box $boxes {
        lassign $box x1 y1 x2 y2
        if {[$shape xMin] < $x2 && $x1 < [$shape xMax] && [$shape yMin] < $y2 && $y1 < [$shape yMax]} {
          set hit 1
          break
        }
      }
    }
  }
  if {$hit} {
    dict set dirty $name 1
    incr crossing
  }
}

# Wires back on the nets that did not change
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
puts "ports: $crossing kept nets with M1 or M2 wire over a moved buffer routed again; wires put back on $kept nets, [dict size $dirty] nets to route"
set stream [open $reports/ports_nets.txt w]
puts $stream [join [lsort [dict keys $dirty]] "\n"]
close $stream
restore_tech_rc
write_db $out/5_4_ports_repair.odb
puts "ports: placement done, [expr {[clock seconds] - $started}] s"
