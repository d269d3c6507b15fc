# Top only: the port buffers of the north and south pins back at their pins
#
# The floorplan gives each north or south port a buffer of its own in the spine, and keeps the
# net between pin and buffer from repair. The global placer then pulls some buffers towards
# their logic: in run T6E the buffers of hdr_data[107] to [121] stood 72 to 77 um east or
# west of their pins (the median of all 638 north buffers is 0.7 um), so the port's driving
# cell, which no repair may resize, drove up to 155 um of wire, and the inputs of those
# buffers were the worst slew at sign-off (456 ps against 320 ps at SS). A buffer further
# than max_dx from its pin is moved to the spine's edge at the pin's x, and the legalizer
# then puts it on the nearest free site; the wire from the buffer to its logic is an ordinary
# net, which repair may buffer and resize.
#
# Returns the moved instances.
proc port_buffers_to_pins {max_dx} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set die [$block getDieArea]

  # The spine is the gap between the floorplan's two hard blockages.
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
