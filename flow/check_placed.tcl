# CI gate on a placed database: a constraint that matches nothing, an unconstrained endpoint,
# an illegal macro or an unconnected supply fails it
source flow/common.tcl
read_stage $::env(INPUT)
source $platform/setRC.tcl

set block [ord::get_db_block]
set failures {}

# Constraints of one mode
# Every warning while the SDC is read counts, since OpenSTA only warns when a name matches
# nothing. An endpoint may be left untimed by one mode's case analysis if another mode
# times it, as the scan inputs are in shift, so only those untimed in every mode listed in
# OTHER_MODES as well fail.
set sdc $::env(MODE_SDC)
utl::teeStringBegin
read_sdc $sdc
set log [utl::teeStringEnd]
foreach line [split $log "\n"] {
  if {[string match *WARNING* $line] || [string match *ERROR* $line]} {
    lappend failures "$sdc: $line"
  }
}

utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set log [utl::teeStringEnd]
set untimed {}
foreach line [split [string trim $log] "\n"] {
  if {[regexp {^\s+(\S+)$} $line -> pin]} {
    lappend untimed $pin
  } elseif {[string trim $line] ne "" && ![string match "*unconstrained endpoints*" $line]} {
    lappend failures "$sdc: $line"
  }
}
set channel [open $out/reports/untimed_[file rootname [file tail $sdc]].txt w]
puts $channel [join $untimed "\n"]
close $channel
foreach other [expr {[info exists ::env(OTHER_MODES)] ? $::env(OTHER_MODES) : ""}] {
  set channel [open $out/reports/untimed_[file rootname [file tail $other]].txt]
  set elsewhere [split [read $channel] "\n"]
  close $channel
  set untimed [lmap pin $untimed { expr {$pin in $elsewhere ? $pin : [continue]} }]
}
if {[info exists ::env(OTHER_MODES)]} {
  foreach pin $untimed {
    lappend failures "unconstrained in every mode: $pin"
  }
}

# Macros
# Each is fixed, inside the core, on the manufacturing grid and clear of the others.
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $inst || [$other getName] < $name} {
      continue
    }
    set second [$other getBBox]
    if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
      lappend failures "macros $name and [$other getName] overlap"
    }
  }
}

# Supplies
# Every instance's supply pins are on VDD and VSS, and each net's grid is in one piece.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend failures "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "$net: $message"
  }
}

if {[llength $failures]} {
  foreach failure [lrange $failures 0 49] {
    puts "FAIL $failure"
  }
  puts "check_placed: [llength $failures] failures"
  exit 1
}
puts "check_placed: [file tail $sdc], its endpoints, [llength $macros] macros and the supplies pass"
