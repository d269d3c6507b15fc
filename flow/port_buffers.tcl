# North and south port buffers back at their pins (top only)

# The global placer pulls some port buffers towards their logic (72 to 77 um for hdr_data[107]
# to [121] in run T6E), and the port's driving cell then drives the whole wire. A buffer
# further than max_dx from its pin's x is moved to the spine's edge below or above the pin, and
# the legalizer places it there.
proc port_buffers_to_pins {max_dx} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set die [$block getDieArea]

  # Spine between the two hard blockages
  set edges {}
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set box [$blockage getBBox]
      lappend edges [list [$box yMin] [$box yMax]]
    }
  }
  if {[llength $edges] != 2} {
    utl::error FLW 130 "port_buffers: expected the two hard blockages of the top's floorplan, found [llength $edges]"
  }
  set edges [lsort -integer -index 0 $edges]
  set bottom [lindex $edges 0 1]
  set top [lindex $edges 1 0]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

  set moved {}
  set furthest 0
  foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
      continue
    }
    set pins [$term getBPins]
    set net [$term getNet]
    if {[llength $pins] == 0 || $net eq "NULL"} {
      continue
    }
    set box [[lindex $pins 0] getBBox]
    set north [expr {[$box yMax] >= [$die yMax]}]
    set south [expr {[$box yMin] <= [$die yMin]}]
    if {!$north && !$south} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} {
      continue
    }
    set inst [[lindex $iterms 0] getInst]
    if {![string match *port_buffer* [$inst getName]] || [$inst isFixed]} {
      continue
    }
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set cell [$inst getBBox]
    set dx [expr {abs(([$cell xMin] + [$cell xMax]) / 2 - $pin_x)}]
    if {$dx <= $max_dx * $units} {
      continue
    }
    set x [expr {$pin_x - [$cell getDX] / 2}]
    set y [expr {$north ? $top - $row_height : $bottom}]
    $inst setLocation $x $y
    set furthest [expr {max($furthest, $dx)}]
    lappend moved $inst
  }
  puts [format "port_buffers: %d port buffers moved back to their pins' x, the furthest by %.1f um" \
    [llength $moved] [expr {$furthest / double($units)}]]
  return $moved
}
