# Top floorplan: two rows of four partitions around the spine, rows, taps, reserved tracks and pins
source flow/common.tcl
source $::env(RULES)
read_stage $::env(INPUT)

set block [ord::get_db_block]
proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}
proc snap {value step} {
  return [expr {$step * round($value / $step)}]
}

# Partitions, by master
set lanes [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
  [lmap inst [$block getInsts] { expr {[[$inst getMaster] getName] eq "spmv_lane" ? $inst : [continue]} }]]
if {[llength $lanes] != 8} {
  error "expected eight spmv_lane, found [llength $lanes]"
}
set lane_master [[lindex $lanes 0] getMaster]
set lane_width [um [$lane_master getWidth]]
set lane_height [um [$lane_master getHeight]]

# Outline
# Channels between partitions and to the die edge stay well under 10 um, and the spine holds
# the top's logic and the crossbar's wiring between the rows. Partition corners step by
# 1.728 um, a whole number of sites and of M3 to M7 tracks, so every copy's pins stay on track.
set grid 1.728
set channel 5.184
set margin 4.32
set spine 38.88
set width [snap [expr {2 * $margin + 4 * $lane_width + 3 * $channel}] $grid]
set height [snap [expr {2 * $margin + 2 * $lane_height + $spine}] 2.16]
initialize_floorplan -die_area "0 0 $width $height" -core_area "0 0.54 $width [expr {$height - 0.54}]" -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
puts [format "floorplan: %.2f x %.2f um, partitions %.2f x %.2f um" $width $height $lane_width $lane_height]

# Partition placement
# Lane 2c is north of the spine and lane 2c+1 south, in column c from the west, so the
# segmented chain zig-zags across the spine to the carry accumulator at the east end. The
# south row is mirrored, so every partition's pin edge faces the spine.
set south_y [snap $margin 2.16]
set north_y [snap [expr {$height - $margin - $lane_height}] 0.27]
for {set lane 0} {$lane < 8} {incr lane} {
  set column [expr {$lane / 2}]
  set x [snap [expr {$margin + $column * ($lane_width + $channel)}] $grid]
  set inst [$block findInst "u_lane$lane"]
  if {$lane % 2 == 0} {
    place_macro -macro_name [$inst getName] -location "$x $north_y" -orientation R0 -exact
  } else {
    place_macro -macro_name [$inst getName] -location "$x $south_y" -orientation MX -exact
  }
  $inst setPlacementStatus FIRM
  set column_x($column) $x
}

# Rows and taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L -halo_width_x 0.54 -halo_width_y 0.54

# Reserved tracks
set reserved [rules::reserve_tracks]
puts "floorplan: $reserved $rules::reserved_layer tracks reserved"

# Pins
# North: each lane's panel slice above its own column, the matrix streams and the panel
# handshake over the middle two columns. South: results over the south partition of column 3.
# West: clocks, resets, ring and scan, at the spine.
proc span {column {columns 1}} {
  global column_x lane_width
  set left $column_x($column)
  set right [expr {$column_x([expr {$column + $columns - 1}]) + $lane_width}]
  return "$left-$right"
}
for {set lane 0} {$lane < 8} {incr lane} {
  set bits {}
  for {set bit [expr {32 * $lane}]} {$bit < 32 * ($lane + 1)} {incr bit} {
    lappend bits [get_ports "panel_tdata\[$bit\]"]
  }
  set_io_pin_constraint -region "top:[span [expr {$lane / 2}]]" -pin_names $bits
}
set_io_pin_constraint -region "top:[span 1 2]" -pin_names [get_ports {nz_* hdr_* panel_tvalid panel_tready panel_tlast}]
set_io_pin_constraint -region "bottom:[span 3]" -pin_names [get_ports res_*]
set spine_low [expr {$south_y + $lane_height}]
set_io_pin_constraint -region "left:$spine_low-$north_y" -pin_names [get_ports {core_clk ring_clk core_rst_n ring_rst_n ring_* scan_*}]
place_pins -hor_layers $::env(PIN_H) -ver_layers $::env(PIN_V)

# Pins off the reserved tracks
# The pin placer does not see the reservation, so a north or south pin that lands on a
# reserved M7 track is moved to the nearest free track that no other pin holds.
set layer [[ord::get_db_tech] findLayer $rules::reserved_layer]
set pitch [expr {round($rules::track_pitch * [$block getDbUnitsPerMicron])}]
set reserved_positions {}
foreach position [rules::reserved_tracks] {
  dict set reserved_positions $position 1
}
set pins {}
set taken {}
foreach term [$block getBTerms] {
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box getTechLayer] eq $layer} {
        set centre [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend pins [list $term $pin $box $centre]
        dict set taken [$box yMin],$centre 1
      }
    }
  }
}
set moved 0
foreach entry $pins {
  lassign $entry term pin box centre
  if {![dict exists $reserved_positions $centre]} {
    continue
  }
  set half [expr {([$box xMax] - [$box xMin]) / 2}]
  set bottom [$box yMin]
  set top [$box yMax]
  foreach step {1 -1 2 -2 3 -3 5 -5 6 -6 7 -7} {
    set x [expr {$centre + $step * $pitch}]
    if {![dict exists $reserved_positions $x] && ![dict exists $taken $bottom,$x]} {
      break
    }
  }
  dict unset taken $bottom,$centre
  dict set taken $bottom,$x 1
  odb::dbBPin_destroy $pin
  set pin [odb::dbBPin_create $term]
  odb::dbBox_create $pin $layer [expr {$x - $half}] $bottom [expr {$x + $half}] $top
  $pin setPlacementStatus PLACED
  incr moved
}
puts "floorplan: $moved pins moved off reserved tracks"

write_db $out/2_2_floorplan.odb
