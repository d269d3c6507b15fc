# Partition power grid: M1/M2 rails, M5 straps, narrow M6 straps and M6 supply pins
source flow/common.tcl
source $::env(RULES)
read_stage $::env(INPUT)

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Standard cell grid
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# SRAMs
# Their supplies are M4 bars across the macro, reached from the M5 straps above.
define_pdn_grid -name sram -macro -cells fakeram_256x64 -voltage_domains CORE -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# M6 straps and supply pins
# M6 keeps one track in four free, so its straps are single-track wires: VDD on the first
# and VSS on the third free track after a reserved one, every tenth reserved period. pdngen
# places no V5 under a 0.032 um strap (it wants the M5 enclosure inside the crossing), so
# the straps, their VIA56 cuts onto the M5 straps and the pins are drawn here.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]
set m5 [$tech findLayer M5]
set m6 [$tech findLayer M6]
set via [$tech findVia VIA56]
set core [$block getCoreArea]
set half [expr {round($rules::track_width * $units) / 2}]

proc supply_strap {net y} {
  global block m5 m6 via core half
  set wire [odb::dbSWire_create $net ROUTED]
  odb::dbSBox_create $wire $m6 [$core xMin] [expr {$y - $half}] [$core xMax] [expr {$y + $half}] STRIPE
  foreach other [$net getSWires] {
    foreach box [$other getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m5 || [$box yMin] > $y || [$box yMax] < $y} {
        continue
      }
      odb::dbSBox_create $wire $via [expr {([$box xMin] + [$box xMax]) / 2}] $y STRIPE
    }
  }
  set pin [odb::dbBPin_create [$block findBTerm [$net getName]]]
  odb::dbBox_create $pin $m6 [$core xMin] [expr {$y - $half}] [$core xMax] [expr {$y + $half}]
  $pin setPlacementStatus FIRM
}

# pdngen turns the rails that reach the die's sides into M1 and M2 pins. The supply pins
# are on M6 alone, so those are removed.
foreach name {VDD VSS} {
  set term [$block findBTerm $name]
  if {$term eq "NULL"} {
    set term [odb::dbBTerm_create [$block findNet $name] $name]
  }
  foreach pin [$term getBPins] {
    odb::dbBPin_destroy $pin
  }
  $term setSigType [expr {$name eq "VDD" ? "POWER" : "GROUND"}]
  $term setIoType INOUT
}
set period [expr {10 * [rules::reserved_period]}]
set core_top [expr {[$core yMax] / double($units)}]
for {set y [rules::free_track 1 [expr {[$core yMin] / double($units)}]]} {$y + 2 * $rules::track_pitch < $core_top} {set y [expr {$y + $period}]} {
  supply_strap [$block findNet VDD] [expr {round($y * $units)}]
  supply_strap [$block findNet VSS] [expr {round(($y + 2 * $rules::track_pitch) * $units)}]
}

# Every supply pin must be on its net
check_power_grid -net VDD
check_power_grid -net VSS

write_db $out/2_3_pdn.odb
