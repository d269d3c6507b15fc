# Clock trunks back onto the trunk layers after detailed routing (partition, run L3T; not a
# stage of the flow)
source flow/common.tcl
source $::env(RULES)
read_stage $::env(INPUT)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]
set reports $out/reports
set started [clock seconds]
set trunk_low [[$tech findLayer [lindex $rules::trunk_layers 0]] getRoutingLevel]
set trunk_high [[$tech findLayer [lindex $rules::trunk_layers end]] getRoutingLevel]

# Pin access as flow/compliance.py counts it: wire below the trunk layers that lies within
# 0.5 um of a pin of its own net.
set reach [expr {round(0.5 * $units)}]

# Trunk nets
# The nets of each clock port's tree through buffers, inverters and clock gates, kept where
# the port drives them or every load is a tree cell, as flow/compliance.py finds them.
proc tree_input {iterm} {
  set master [[$iterm getInst] getMaster]
  if {![regexp {^(BUF|INV|CKINV|HB|ICG)} [$master getName]] || ![$iterm isInputSignal]} {
    return 0
  }
  if {[string match ICG* [$master getName]]} {
    return [expr {[[$iterm getMTerm] getName] eq "CLK"}]
  }
  return 1
}

proc trunk_nets {block} {
  set trunks {}
  foreach term [$block getBTerms] {
    set root [$term getNet]
    if {[$term getIoType] ne "INPUT" || $root eq "NULL" || [$term getSigType] in {POWER GROUND}} {
      continue
    }
    set nets {}
    set pending [list $root]
    set seen [dict create]
    set clocked 0
    while {[llength $pending]} {
      set pending [lassign $pending net]
      if {[dict exists $seen [$net getId]]} {
        continue
      }
      dict set seen [$net getId] 1
      lappend nets $net
      foreach iterm [$net getITerms] {
        if {[tree_input $iterm]} {
          foreach other [[$iterm getInst] getITerms] {
            if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
              lappend pending [$other getNet]
            }
          }
        } elseif {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
          set clocked 1
        }
      }
    }
    if {!$clocked} {
      continue
    }
    foreach net $nets {
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads $iterm
        }
      }
      set all_tree [expr {[llength $loads] > 0}]
      foreach iterm $loads {
        if {![tree_input $iterm]} {
          set all_tree 0
          break
        }
      }
      if {[llength [$net getBTerms]] || $all_tree} {
        dict set trunks [$net getId] $net
      }
    }
  }
  return [dict values $trunks]
}

# Pin boxes of a net grown by a margin, as {x1 y1 x2 y2} lists
proc pin_windows {net margin} {
  set windows {}
  foreach term [concat [$net getITerms] [$net getBTerms]] {
    set box [$term getBBox]
    lappend windows [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
  return $windows
}

# Wire and vias of a net below the trunk layers and outside its pin windows, as
# {length_in_dbu via_count}
proc off_trunk {net} {
  global reach trunk_low trunk_high
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {0 0}
  }
  set windows [pin_windows $net $reach]
  set length 0
  set vias 0
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set item [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $item]} {
      set shape [$item cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set level [[$via getBottomLayer] getRoutingLevel]
        if {$level >= $trunk_low && [[$via getTopLayer] getRoutingLevel] <= $trunk_high} {
          continue
        }
      } else {
        set level [[$shape getTechLayer] getRoutingLevel]
        if {$level >= $trunk_low && $level <= $trunk_high} {
          continue
        }
      }
      set x1 [$shape xMin]
      set y1 [$shape yMin]
      set x2 [$shape xMax]
      set y2 [$shape yMax]
      if {$level < $trunk_low} {
        set inside 0
        foreach window $windows {
          lassign $window wx1 wy1 wx2 wy2
          if {$wx1 <= $x1 && $wy1 <= $y1 && $wx2 >= $x2 && $wy2 >= $y2} {
            set inside 1
            break
          }
        }
        if {$inside} {
          continue
        }
      }
      if {[$shape isVia]} {
        incr vias
      } else {
        set dx [expr {$x2 - $x1}]
        set dy [expr {$y2 - $y1}]
        incr length [expr {max($dx, $dy) - min($dx, $dy)}]
      }
    }
  }
  return [list $length $vias]
}

proc report_trunks {label nets} {
  global units
  set length 0
  set vias 0
  set off {}
  foreach net $nets {
    lassign [off_trunk $net] net_length net_vias
    if {$net_length || $net_vias} {
      lappend off $net
      incr length $net_length
      incr vias $net_vias
    }
  }
  puts [format "trunk_route: %s %d of %d trunk nets off the trunk layers beyond pin access, %.1f um and %d vias" \
    $label [llength $off] [llength $nets] [expr {double($length) / $units}] $vias]
  return $off
}

# Rectangles that cover an area except a set of holes, by horizontal slabs
proc cover {area holes} {
  lassign $area ax1 ay1 ax2 ay2
  set clipped {}
  set edges [list $ay1 $ay2]
  foreach hole $holes {
    lassign $hole x1 y1 x2 y2
    set x1 [expr {max($x1, $ax1)}]
    set y1 [expr {max($y1, $ay1)}]
    set x2 [expr {min($x2, $ax2)}]
    set y2 [expr {min($y2, $ay2)}]
    if {$x1 < $x2 && $y1 < $y2} {
      lappend clipped [list $x1 $y1 $x2 $y2]
      lappend edges $y1 $y2
    }
  }
  set edges [lsort -integer -unique $edges]
  set rects {}
  set open [dict create]
  for {set i 0} {$i < [llength $edges] - 1} {incr i} {
    set low [lindex $edges $i]
    set high [lindex $edges [expr {$i + 1}]]
    set spans {}
    foreach hole $clipped {
      lassign $hole x1 y1 x2 y2
      if {$y1 < $high && $y2 > $low} {
        lappend spans [list $x1 $x2]
      }
    }
    set free {}
    set x $ax1
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span x1 x2
      if {$x1 > $x} {
        lappend free "$x $x1"
      }
      set x [expr {max($x, $x2)}]
    }
    if {$x < $ax2} {
      lappend free "$x $ax2"
    }
    set next [dict create]
    foreach span $free {
      dict set next $span [expr {[dict exists $open $span] ? [dict get $open $span] : $low}]
    }
    dict for {span bottom} $open {
      if {![dict exists $next $span]} {
        lassign $span x1 x2
        lappend rects [list $x1 $bottom $x2 $low]
      }
    }
    set open $next
  }
  dict for {span bottom} $open {
    lassign $span x1 x2
    lappend rects [list $x1 $bottom $x2 $ay2]
  }
  return $rects
}

# Rewrites a net's wire with every path of one type (ROUTED or FIXED)
# The decoder gives no patch rectangle through Tcl, so those come from the raw wire data,
# where each is a RECT opcode (0x0e) with three operands.
proc set_wire_type {net type} {
  set wire [$net getWire]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set items {}
  set patches 0
  while {[set op [$decoder next]] != 12} {
    switch $op {
      0 { lappend items [list path [$decoder getLayer]] }
      1 { lappend items [list junction [$decoder getJunctionValue]] }
      4 { lappend items [list point [$decoder getJunctionId] {*}[$decoder getPoint]] }
      5 { lappend items [list point [$decoder getJunctionId] {*}[$decoder getPoint_ext]] }
      6 { lappend items [list via [$decoder getJunctionId] [$decoder getVia]] }
      7 { lappend items [list tech_via [$decoder getJunctionId] [$decoder getTechVia]] }
      8 { lappend items [list rect $patches]; incr patches }
      9 { lappend items [list iterm [$decoder getITerm]] }
      10 { lappend items [list bterm [$decoder getBTerm]] }
      11 { lappend items [list rule [$decoder getRule]] }
      default { error "trunk_route: wire of [$net getName] has opcode $op, which is not copied" }
    }
  }
  set rects {}
  if {$patches} {
    for {set i 0} {$i < [$wire length]} {incr i} {
      if {([$wire getOpcode $i] & 0x1f) == 0x0e} {
        lappend rects [list [$wire getData $i] [$wire getData [expr {$i + 1}]] \
          [$wire getData [expr {$i + 2}]] [$wire getData [expr {$i + 3}]]]
      }
    }
  }
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  set junctions [dict create]
  for {set i 0} {$i < [llength $items]} {incr i} {
    set rest [lassign [lindex $items $i] kind]
    set rule {}
    if {$kind in {path junction} && [lindex $items [expr {$i + 1}] 0] eq "rule"} {
      incr i
      set rule [lindex $items $i 1]
    }
    switch $kind {
      path { $encoder newPath [lindex $rest 0] $type {*}$rule }
      junction { $encoder newPath [dict get $junctions [lindex $rest 0]] $type {*}$rule }
      point { dict set junctions [lindex $rest 0] [$encoder addPoint {*}[lrange $rest 1 end]] }
      via { dict set junctions [lindex $rest 0] [$encoder addVia [lindex $rest 1]] }
      tech_via { dict set junctions [lindex $rest 0] [$encoder addTechVia [lindex $rest 1]] }
      rect { $encoder addRect {*}[lindex $rects [lindex $rest 0]] }
      iterm { $encoder addITerm [lindex $rest 0] }
      bterm { $encoder addBTerm [lindex $rest 0] }
      rule { error "trunk_route: wire of [$net getName] has a rule outside a path" }
    }
  }
  $encoder end
  $net setWireType $type
}

# Boxes of a list that overlap an area
proc overlapping {area boxes} {
  lassign $area ax1 ay1 ax2 ay2
  set found {}
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    if {$x1 < $ax2 && $x2 > $ax1 && $y1 < $ay2 && $y2 > $ay1} {
      lappend found $box
    }
  }
  return $found
}

# Signal pins of every instance and port, grown by 0.06 um and binned by 2.5 um for lookup
set bin [expr {round(2.5 * $units)}]
set pin_bins [dict create]
set grow [expr {round(0.06 * $units)}]
set terms [$block getBTerms]
foreach inst [$block getInsts] {
  lappend terms {*}[$inst getITerms]
}
foreach term $terms {
  if {[$term getNet] eq "NULL" || [[$term getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$term getBBox]
  set key "[expr {[$box xMin] / $bin}],[expr {[$box yMin] / $bin}]"
  dict lappend pin_bins $key [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
    [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
}

proc nearby_pins {area} {
  global bin pin_bins
  lassign $area x1 y1 x2 y2
  set found {}
  for {set i [expr {$x1 / $bin - 1}]} {$i <= $x2 / $bin} {incr i} {
    for {set j [expr {$y1 / $bin - 1}]} {$j <= $y2 / $bin} {incr j} {
      if {[dict exists $pin_bins "$i,$j"]} {
        lappend found {*}[dict get $pin_bins "$i,$j"]
      }
    }
  }
  return $found
}

set access_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= 2 && [$layer getRoutingLevel] < $trunk_low} {
    lappend access_layers $layer
  }
}

set trunks [trunk_nets $block]
set off [report_trunks before $trunks]
if {![llength $off]} {
  write_db $::env(OUTPUT)
  puts "trunk_route: no trunk net off its layers, detailed routing not run"
  exit
}

# Freed nets
# FREE_PINS names a file of instance pins (one a line) at which an earlier attempt stopped
# with DRT-1231, as in flow/eco_route.tcl: a kept wire ends on the pin away from its access
# points. The nets of those pins lose their wires and are routed again with the trunk nets,
# with the same open windows at their pins.
set freed {}
if {[info exists ::env(FREE_PINS)] && [file exists $::env(FREE_PINS)]} {
  set stream [open $::env(FREE_PINS)]
  foreach pin [lsearch -all -inline -not [split [read $stream] "\n"] ""] {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL" || [set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]] eq "NULL"} {
      utl::error FLW 132 "trunk_route: no pin $pin in the database"
    }
    if {[lsearch -exact $freed [$iterm getNet]] < 0} {
      lappend freed [$iterm getNet]
    }
  }
  close $stream
}

# FREE_NETS names a file of nets (one a line) whose wires meet a pin away from its access
# point (flow/far_contacts.py). Such a kept wire stops the router with DRT-1231 even when
# its type is FIXED, so those nets are routed again as well, without rings of their own.
set far_freed {}
if {[info exists ::env(FREE_NETS)] && [file exists $::env(FREE_NETS)]} {
  set stream [open $::env(FREE_NETS)]
  set listed [lsearch -all -inline -not [split [read $stream] "\n"] ""]
  close $stream
  set trunk_ids [dict create]
  foreach net [concat $off $freed] {
    dict set trunk_ids [$net getId] 1
  }
  foreach name $listed {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 133 "trunk_route: no net $name in the database"
    }
    if {![dict exists $trunk_ids [$net getId]]} {
      dict set trunk_ids [$net getId] 1
      lappend far_freed $net
    }
  }
}
set ringed [concat $off $freed]
set rerouted [concat $ringed $far_freed]

# Fixed wiring
# Every other net's wire is marked FIXED for the pass. The router then neither rips it up
# nor checks it against the obstructions below, and keeps the trunk nets clear of it.
set moving [dict create]
foreach net $rerouted {
  dict set moving [$net getId] 1
}
set fixed {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL" && ![dict exists $moving [$net getId]]} {
    set_wire_type $net FIXED
    lappend fixed $net
  }
}

# Obstructions
# Around each pin of the trunk nets, the layers below the trunk are blocked in a ring (0.9 um,
# TRUNK_RING_UM) outside a window (0.45 um, TRUNK_WINDOW_UM), 0.05 um inside the pin access
# that flow/compliance.py allows, so that via enclosures stay within it. On M2 the ring leaves
# every other pin open, so that no access point of a fixed net lies under it. Each
# obstruction costs the router memory (96,000 of them took it from 8.3 to 10.3 GB), so M3
# and M4 get plain rings.
# Inside a ring, the pins of the far-contact nets keep a smaller window (0.15 um,
# TRUNK_FREE_WINDOW_UM), room for a via stack up through the ring. With the trunk's own
# window they opened most of each ring in the partition, where scan flops crowd round the
# clock buffers.
set window [expr {round(([info exists ::env(TRUNK_WINDOW_UM)] ? $::env(TRUNK_WINDOW_UM) : 0.45) * $units)}]
set holes {}
foreach net $ringed {
  set holes [concat $holes [pin_windows $net $window]]
}
set open_windows $holes
set free_window [expr {round(([info exists ::env(TRUNK_FREE_WINDOW_UM)] ? $::env(TRUNK_FREE_WINDOW_UM) : 0.15) * $units)}]
foreach net $far_freed {
  set open_windows [concat $open_windows [pin_windows $net $free_window]]
}
foreach net $rerouted {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set ring [expr {round(([info exists ::env(TRUNK_RING_UM)] ? $::env(TRUNK_RING_UM) : 0.9) * $units)}]
set die [$block getDieArea]
set obstructions {}
foreach hole $holes {
  lassign $hole x1 y1 x2 y2
  set area [list [expr {max($x1 - $ring, [$die xMin])}] [expr {max($y1 - $ring, [$die yMin])}] \
    [expr {min($x2 + $ring, [$die xMax])}] [expr {min($y2 + $ring, [$die yMax])}]]
  set windows [overlapping $area $open_windows]
  foreach rect [cover $area [concat $windows [overlapping $area [nearby_pins $area]]]] {
    lappend obstructions [odb::dbObstruction_create $block [lindex $access_layers 0] {*}$rect]
  }
  foreach rect [cover $area $windows] {
    foreach layer [lrange $access_layers 1 end] {
      lappend obstructions [odb::dbObstruction_create $block $layer {*}$rect]
    }
  }
}
puts "trunk_route: [llength $off] trunk nets, [llength $freed] nets of stopped pins and\
  [llength $far_freed] far-contact nets rerouted under [llength $obstructions] obstructions\
  around [llength $holes] pins, [llength $fixed] nets fixed"

# Routing
# One detailed route a session: a second call in the same session keeps the router's own
# copy of the design, with the obstructions and wire types of the first.
set_routing_layers -signal M2-$::env(TOP_LAYER)
set passes [expr {[info exists ::env(TRUNK_DRT_PASSES)] ? $::env(TRUNK_DRT_PASSES) : 20}]
detailed_route -output_drc $reports/trunk_drc.rpt -droute_end_iter $passes -save_guide_updates -verbose 1
set violations [drt::detailed_route_num_drvs]

# Ordinary wiring again
foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}
foreach net $fixed {
  set_wire_type $net ROUTED
}
if {![design_is_routed -verbose]} {
  utl::error FLW 131 "trunk_route: nets left unrouted"
}
report_trunks after $trunks
write_db $::env(OUTPUT)
puts "trunk_route: $violations router violations, [expr {[clock seconds] - $started}] s"
