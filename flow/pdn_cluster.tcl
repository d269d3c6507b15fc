# Top power grid: rails, M5/M6 straps in the spine, narrow M7 straps, and an M8/M9 mesh
source flow/common.tcl
source $::env(RULES)
read_stage $::env(INPUT)

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Spine and channel grid, and the mesh above everything
# pdngen keeps these clear of the partitions, whose abstracts block M1 to M6.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.0
# The two M6 straps of a period lie half a period apart. As a pair 0.096 um apart they covered
# 0.672 um, more than a 0.57 um gcell row, and left about one row in ten without a free M6
# track, so a clock trunk's horizontal run there went to M4: at R7's global route 27 trunk
# nets had 546.6 um of guides below M6; set apart (run T10), 13 had 261.6 um, and the main
# route's trunk wire off M6-M7 fell from 709.4 to 458.1 um, with the same static drop.
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 2.412 -pitch 5.4 -offset 1.5
# M8 at half the M9 pitch, so that no point of an M7 strap lies more than 3.2 um from the mesh.
# At pitches of 9.6 and 19.2 um the drop at the partitions' pins was 1.52% on VSS (run T5)
# against the top's share of 1.5%. M8 and M9 carry no signals, so the denser mesh costs no
# routing track.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 6.4 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 12.8 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

pdngen

# M7 straps
# M7 keeps one track in four free over the whole top, so its straps are single-track wires:
# VDD on the first and VSS on the third free track after a reserved one, every fourth
# reserved period. A single-track strap has 12.5 ohm/um, and these straps carry each
# partition's supply from the M8 mesh down to its M6 pins: with a pair every tenth period,
# run T4 read 3.3% static drop at the partitions against the top's share of 1.5%. pdngen places no via where a 0.032 um strap crosses another strap (it
# wants both enclosures inside the crossing), so the straps and their VIA78 cuts up to the
# M8 mesh and VIA67 cuts down to the spine's M6 straps and the partitions' M6 pins are drawn
# here.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]
set m6 [$tech findLayer M6]
set m7 [$tech findLayer M7]
set m8 [$tech findLayer M8]
set via67 [$tech findVia VIA67]
set via78 [$tech findVia VIA78]
set core [$block getCoreArea]
set half [expr {round($rules::track_width * $units) / 2}]

# Horizontal supply shapes that an M7 strap can land on: {layer yMin yMax xMin xMax}
proc landings {net} {
  global block m6 m8
  set found {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [$box getTechLayer] in [list $m6 $m8]} {
        lappend found [list [$box getTechLayer] [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
      }
    }
  }
  # The partitions' M6 supply pins, mirrored with the south row
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ne "spmv_lane"} {
      continue
    }
    set origin [$inst getBBox]
    set height [$master getHeight]
    set mterm [$master findMTerm [$net getName]]
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[$shape getTechLayer] ne $m6} {
          continue
        }
        if {[$inst getOrient] eq "MX"} {
          set low [expr {[$origin yMin] + $height - [$shape yMax]}]
          set high [expr {[$origin yMin] + $height - [$shape yMin]}]
        } else {
          set low [expr {[$origin yMin] + [$shape yMin]}]
          set high [expr {[$origin yMin] + [$shape yMax]}]
        }
        lappend found [list $m6 $low $high [expr {[$origin xMin] + [$shape xMin]}] [expr {[$origin xMin] + [$shape xMax]}]]
      }
    }
  }
  return $found
}

# Cuts sit 0.16 um apart along the strap, inside the shape they land on.
proc supply_strap {net x landings} {
  global core half m6 m7 via67 via78 units
  set wire [odb::dbSWire_create $net ROUTED]
  odb::dbSBox_create $wire $m7 [expr {$x - $half}] [$core yMin] [expr {$x + $half}] [$core yMax] STRIPE
  set step [expr {round(0.16 * $units)}]
  set edge [expr {round(0.04 * $units)}]
  foreach landing $landings {
    lassign $landing layer low high left right
    if {$x - $half < $left || $x + $half > $right || $high < [$core yMin] || $low > [$core yMax]} {
      continue
    }
    set via [expr {$layer eq $m6 ? $via67 : $via78}]
    if {$high - $low < 2 * $edge} {
      odb::dbSBox_create $wire $via $x [expr {($low + $high) / 2}] STRIPE
      continue
    }
    for {set y [expr {$low + $edge}]} {$y <= $high - $edge} {incr y $step} {
      odb::dbSBox_create $wire $via $x $y STRIPE
    }
  }
}

set period [expr {4 * [rules::reserved_period]}]
set core_left [expr {[$core xMin] / double($units)}]
set core_right [expr {[$core xMax] / double($units)}]
set vdd [$block findNet VDD]
set vss [$block findNet VSS]
set vdd_landings [landings $vdd]
set vss_landings [landings $vss]
set straps 0
for {set x [rules::free_track 1 $core_left]} {$x + 2 * $rules::track_pitch < $core_right} {set x [expr {$x + $period}]} {
  supply_strap $vdd [expr {round($x * $units)}] $vdd_landings
  supply_strap $vss [expr {round(($x + 2 * $rules::track_pitch) * $units)}] $vss_landings
  incr straps
}
puts "pdn: $straps M7 strap pairs"

# Every supply pin must be on its net
check_power_grid -net VDD
check_power_grid -net VSS

write_db $out/2_3_pdn.odb
