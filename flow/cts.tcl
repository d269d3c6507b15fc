# Clock tree synthesis, then setup and hold repair at the slow and fast corners
source flow/common.tcl
source $::env(RULES)
read_stage $::env(INPUT)
read_constraints

set block [ord::get_db_block]
set trunk [join $rules::trunk_layers -]
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock $trunk
rules::pad_cells

# Clock wire
# The platform's clock estimate is 51 ohm/um. Trunks run on the lower trunk layer and above,
# so the tree is built and timed with that layer's RC.
set_wire_rc -clock -layer [lindex $rules::trunk_layers 0]

# SRAM clock pins
# The tree builder puts macros on a tree of their own, which clocked the SRAMs well ahead of
# the registers that talk to them. They are taken off the clock here and hung on the
# register tree once it is built.
set sram_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    set pin [$inst findITerm clk]
    lappend sram_pins $pin [$pin getNet]
    $pin disconnect
  }
}

# Partitions and clock gates at the top: spine trunks (CLOCK_TRUNK, flow/cts_trunk.tcl) or
# hung by arrival (HANG_GATES, flow/cts_hang.tcl)
set partition_pins {}
set spine_trunk [expr {[info exists ::env(CLOCK_TRUNK)] && $::env(CLOCK_TRUNK)}]
set hang [expr {!$spine_trunk && [info exists ::env(HANG_GATES)] && $::env(HANG_GATES)}]
if {$spine_trunk} {
  source flow/cts_trunk.tcl
  trunk::build
}
if {$hang} {
  namespace eval hang {}
  source flow/cts_hang.tcl
  hang::hold_back
}

# Tree
# With the spine trunks the builder makes only the register trees below their taps.
set tap_option [expr {$spine_trunk ? [list -clk_nets $trunk::tap_nets] : {}}]
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -balance_levels -repair_clock_nets {*}$tap_option

# Long clock wires at the top
# The ring clock has few sinks along the whole spine, and its leaves reached reset pipeline
# registers 150 um away on M4 (run T5: 129 ps of slew at TT). The builder's own repair judges
# length by the trunk layer's RC, so the top's clock wires are cut here at 60 um.
if {$hang} {
  estimate_parasitics -placement
  repair_clock_nets -max_wire_length 60
}

# Clock nets
# Every net from a clock port through buffers, inverters and clock gates is marked as clock,
# the port's own net too, so the router keeps the nets above the leaf level on the trunk layers.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc clock_cell {master} {
  return [regexp {^(BUF|INV|ICG)} $master]
}

set pending {}
foreach port {core_clk ring_clk} {
  lappend pending [[$block findBTerm $port] getNet]
}
set clock_nets {}
while {[llength $pending]} {
  set pending [lassign $pending net]
  if {[dict exists $clock_nets [$net getName]]} {
    continue
  }
  dict set clock_nets [$net getName] $net
  $net setSigType CLOCK
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [clock_cell [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
}
puts "cts: [dict size $clock_nets] clock nets"

# A leaf buffer reaches its port through buffers alone and clocks registers. Each SRAM gets
# a strong leaf buffer of its own at its clock pin, fed from the net that feeds the nearest
# leaf buffer of its clock, so that its large pin neither loads nor delays a register leaf.
proc ungated_root {net} {
  while {1} {
    foreach term [$net getBTerms] {
      return [$term getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

proc is_register {iterm} {
  return [regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]
}

set leaf_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set sram_leaves {}
foreach {pin original} $sram_pins {
  set port [lindex [$original getBTerms] 0]
  if {$port eq ""} {
    error "[[$pin getInst] getName] clock net [$original getName] does not come from a port"
  }
  set port [$port getName]
  lassign [$pin getAvgXY] found x y
  set best ""
  foreach name [dict keys $clock_nets] {
    set net [dict get $clock_nets $name]
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set registers [llength [lmap iterm [$net getITerms] { expr {[is_register $iterm] ? 1 : [continue]} }]]
    if {!$registers || [ungated_root $net] ne $port} {
      continue
    }
    lassign [$driver getAvgXY] found bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance [$driver getInst]]
    }
  }
  if {$best eq ""} {
    error "no leaf buffer of $port for [[$pin getInst] getName]"
  }
  set leaf [lindex $best 1]
  set name clkbuf_sram_[llength [dict keys $sram_leaves]]
  dict set sram_leaves $name [$pin getInst]
  set buffer [odb::dbInst_create $block $leaf_master $name]
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $pin connect $net
  dict set clock_nets [$net getName] $net
  puts [format "cts: [[$pin getInst] getName] clk from $name beside [$leaf getName], %.1f um away" [expr {[lindex $best 0] / double([$block getDbUnitsPerMicron])}]]
}

# Clock gates and partitions at the top, hung by arrival or balanced on the trunks
if {$hang} {
  hang::by_arrival
}
if {$spine_trunk} {
  trunk::gate_leaves
  trunk::balance
}

# Port budgets follow the tree
# The constraints are read again once the tree is built, so the port delays count from the
# mean clock arrival at the registers.
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer [lindex $rules::trunk_layers 0]
estimate_parasitics -placement
report_clock_skew -digits 1
report_clock_latency -digits 1 > $out/reports/cts_latency.txt

# Repair
# Hold keeps a margin inside the partition, since flat timing across the hierarchy reads
# a few picoseconds worse than the partition alone.
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 20
detailed_placement
optimize_mirroring
check_placement -verbose

# Reports
estimate_parasitics -placement
set reports $out/reports
foreach name $corners {
  puts "cts: corner $name"
  report_checks -corner $name -path_delay max -format slack_only -digits 1
  report_checks -corner $name -path_delay min -format slack_only -digits 1
}
report_tns -digits 1
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end -digits 1 > $reports/cts_timing.txt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end -digits 1 >> $reports/cts_timing.txt
report_clock_skew -digits 1 >> $reports/cts_timing.txt
report_design_area

# New buffers join the supplies
global_connect

write_db $out/4_cts.odb
