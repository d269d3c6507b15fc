# Top only, between global placement and legalization: cells that the global placer left
# outside the spine are moved to the spine's nearest edge, at the same x, and edge pins
# move off the supply straps.
#
# The global placer keeps the top's logic in the spine by the hard blockages over both rows of
# partitions, but a cell that a fixed pin pulls hard, such as a port buffer of a north pin,
# still ends up over the partitions, up to 70 um from the nearest legal row, which is further
# than the legalizer searches. Moved to the edge, it is legalized nearby.
source flow/common.tcl
read_stage $::env(INPUT)

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# The spine is the gap between the two hard blockages.
set edges {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    continue
  }
  set box [$blockage getBBox]
  lappend edges [list [$box yMin] [$box yMax]]
}
if {[llength $edges] != 2} {
  error "expected the two hard blockages of the top's floorplan, found [llength $edges]"
}
set edges [lsort -integer -index 0 $edges]
set bottom [lindex $edges 0 1]
set top [lindex $edges 1 0]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

set moved 0
set furthest 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isFixed] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] >= $bottom && [$box yMax] <= $top} {
    continue
  }
  set y [expr {[$box yMin] < $bottom ? $bottom : $top - $row_height}]
  set furthest [expr {max($furthest, abs($y - [$box yMin]))}]
  $inst setLocation [$box xMin] $y
  incr moved
}
puts [format "spine_cells: %d cells moved into the spine, the furthest by %.1f um" $moved [expr {$furthest / double($units)}]]

# North and south port buffers back at their pins (flow/port_buffers.tcl), ahead of
# legalization like the cells above.
source flow/port_buffers.tcl
port_buffers_to_pins 10

# West pins off the M6 straps
# The pin placer of the global placement stage does not see the grid. Moved here, ahead of
# legalization, the pins keep clear of the straps through routing.
source flow/edge_pins.tcl
clear_edge_pins

write_db $out/3_2_spine.odb
