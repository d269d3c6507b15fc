# Clock trunks along the spine, sourced by the clock tree stage when CLOCK_TRUNK is set

namespace eval trunk {
  variable trunk_master BUFx16f_ASAP7_75t_L
  variable leaf_master BUFx12_ASAP7_75t_L
  variable pad_master BUFx2_ASAP7_75t_L
  # No trunk net spans more than 60 um, as for the top's other clock wires. On the global
  # routes of a first trunk with 103 um branches, the crossbar's M6 tracks along the spine
  # turned the west branch into a staircase of M6 and M7 jogs 60 ps slower than the east one.
  variable repeater_um 60
  variable tap_nets {}
  variable groups {}
}

# Buffer centred on x y, fed from input; returns its output net
proc trunk::buffer {name master x y input} {
  set block [ord::get_db_block]
  set cell [[ord::get_db] findMaster $master]
  set inst [odb::dbInst_create $block $cell $name]
  $inst setLocation [expr {round($x - [$cell getWidth] / 2)}] [expr {round($y - [$cell getHeight] / 2)}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  return $net
}

# Repeaters from x0 to a last buffer at x1, at most repeater_um apart; returns its output net
proc trunk::line {prefix x0 x1 y input} {
  variable trunk_master
  variable repeater_um
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set segments [expr {max(1, int(ceil(abs($x1 - $x0) / double($repeater_um * $dbu))))}]
  set net $input
  for {set i 1} {$i < $segments} {incr i} {
    set net [trunk::buffer ${prefix}_repeater_$i $trunk_master [expr {$x0 + ($x1 - $x0) * $i / double($segments)}] $y $net]
  }
  return [trunk::buffer $prefix $trunk_master $x1 $y $net]
}

proc trunk::move {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

# Register clock pins at or below a net, through buffers and clock gates
proc trunk::registers_below {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(DFF|SDF)} $master]} {
        lappend found $iterm
      } elseif {[regexp {^(BUF|ICG)} $master]} {
        set output [$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
        if {[$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $found
}

# Before the tree
# The trunk of each clock runs from its port to the middle of the spine and splits twice, to
# the four columns. Each column's trunk buffer, level with the partitions' pins, drives a
# buffer at each pin and the column's register root at the column's middle, which feeds the
# taps of the top's register trees and the column's clock gates. The tree builder then makes
# only the trees below the taps.
proc trunk::build {} {
  variable trunk_master
  variable leaf_master
  variable tap_nets
  variable groups
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Columns and spine from the partitions
  set partitions {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master getName] ne "fakeram_256x64"} {
      lappend partitions $inst
    }
  }
  set die [$block getDieArea]
  set middle [expr {([$die yMin] + [$die yMax]) / 2}]
  set north_edge [$die yMax]
  set south_edge [$die yMin]
  set centres {}
  foreach inst $partitions {
    set box [$inst getBBox]
    lappend centres [expr {([$box xMin] + [$box xMax]) / 2}]
    if {[$box yMin] > $middle} {
      set north_edge [expr {min($north_edge, [$box yMin])}]
    } else {
      set south_edge [expr {max($south_edge, [$box yMax])}]
    }
  }
  set spine_y [expr {($north_edge + $south_edge) / 2}]
  set columns {}
  foreach x [lsort -integer $centres] {
    if {![llength $columns] || $x - [lindex $columns end 0] > 20 * $dbu} {
      lappend columns [list $x]
    } else {
      lset columns end [linsert [lindex $columns end] end $x]
    }
  }
  set columns [lmap column $columns { expr {round([tcl::mathop::+ {*}$column] / double([llength $column]))} }]
  if {[llength $columns] != 4} {
    utl::error FLW 112 "the spine trunks expect four columns of partitions, found [llength $columns]"
  }
  set pitch [expr {([lindex $columns end] - [lindex $columns 0]) / double([llength $columns] - 1)}]
  puts [format "cts: %d partitions in %d columns, spine at %.1f um" [llength $partitions] [llength $columns] [expr {$spine_y / double($dbu)}]]

  # Partition clock pins and clock gates off the clock
  set partition_pins {}
  foreach inst $partitions {
    foreach port {core_clk ring_clk} {
      set pin [$inst findITerm $port]
      $pin disconnect
      lappend partition_pins [list $port $pin]
    }
  }
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set pin [$inst findITerm CLK]
      lassign [$pin getAvgXY] found x
      set column [expr {max(0, min(3, round(($x - [lindex $columns 0]) / $pitch)))}]
      lappend gates [list [[lindex [[$pin getNet] getBTerms] 0] getName] $column $pin]
      $pin disconnect
    }
  }

  # Trunks either side of the spine's middle
  foreach port {core_clk ring_clk} offset {3 -3} taps_per_column {2 1} {
    set short [lindex [split $port _] 0]
    set y [expr {$spine_y + $offset * $dbu}]
    set port_net [[$block findBTerm $port] getNet]
    set registers [lmap iterm [$port_net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    set box [lindex [[lindex [[$block findBTerm $port] getBPins] 0] getBoxes] 0]
    set port_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set port_y [expr {([$box yMin] + [$box yMax]) / 2}]

    # The trunk ends at the x of each column's pins of this clock.
    set pin_x [lsort -integer -unique [lmap entry $partition_pins { expr {[lindex $entry 0] eq $port ? [lindex [[lindex $entry 1] getAvgXY] 1] : [continue]} }]]
    if {[llength $pin_x] != 4} {
      utl::error FLW 113 "$port: the partitions' pins stand at [llength $pin_x] x positions, expected four"
    }

    # Root at the port, repeaters to the middle
    set net [trunk::buffer clktrunk_${short}_root $trunk_master [expr {$port_x + 2 * $dbu}] $port_y $port_net]
    set centre [expr {([lindex $pin_x 0] + [lindex $pin_x end]) / 2}]
    set net [trunk::line clktrunk_${short}_centre $port_x $centre $y $net]

    # Halves, then columns
    set half_nets {}
    foreach half {west east} first {0 2} {
      set x [expr {([lindex $pin_x $first] + [lindex $pin_x [expr {$first + 1}]]) / 2}]
      lappend half_nets [trunk::line clktrunk_${short}_$half $centre $x $y $net]
    }
    set column_nets {}
    foreach x $pin_x index {0 1 2 3} {
      set net [lindex $half_nets [expr {$index / 2}]]
      lappend column_nets [trunk::buffer clktrunk_${short}_column_$index $trunk_master $x $y $net]
    }

    # Partition clock pins, each behind a buffer at the pin
    set index 0
    foreach entry $partition_pins {
      lassign $entry name pin
      if {$name ne $port} {
        continue
      }
      lassign [$pin getAvgXY] found x pin_y
      set column [lsearch $pin_x $x]
      set inward [expr {$pin_y > $spine_y ? -2 * $dbu : 2 * $dbu}]
      set buffer clktrunk_${short}_partition_$index
      set net [trunk::buffer $buffer $leaf_master $x [expr {$pin_y + $inward}] [lindex $column_nets $column]]
      $pin connect $net
      dict set groups $buffer [list $port partition $pin]
      incr index
    }

    # Registers to the nearest tap
    set tap_x {}
    foreach column_x $columns {
      for {set i 0} {$i < $taps_per_column} {incr i} {
        lappend tap_x [expr {round($column_x + $pitch * (($i + 0.5) / $taps_per_column - 0.5))}]
      }
    }
    set members [lrepeat [llength $tap_x] {}]
    foreach iterm $registers {
      lassign [$iterm getAvgXY] found x
      set best 0
      for {set i 1} {$i < [llength $tap_x]} {incr i} {
        if {abs([lindex $tap_x $i] - $x) < abs([lindex $tap_x $best] - $x)} {
          set best $i
        }
      }
      lset members $best [linsert [lindex $members $best] end $iterm]
    }
    foreach column_x $columns index {0 1 2 3} {
      set column_registers 0
      for {set i 0} {$i < $taps_per_column} {incr i} {
        incr column_registers [llength [lindex $members [expr {$index * $taps_per_column + $i}]]]
      }
      set column_gates [lmap entry $gates { expr {[lrange $entry 0 1] eq [list $port $index] ? [lindex $entry 2] : [continue]} }]
      if {!$column_registers && ![llength $column_gates]} {
        continue
      }
      set root clktrunk_${short}_registers_$index
      set root_net [trunk::buffer $root $trunk_master $column_x $y [lindex $column_nets $index]]
      for {set i 0} {$i < $taps_per_column} {incr i} {
        set tap [expr {$index * $taps_per_column + $i}]
        if {![llength [lindex $members $tap]]} {
          continue
        }
        set buffer clktrunk_${short}_tap_$tap
        set net [trunk::buffer $buffer $trunk_master [lindex $tap_x $tap] $y $root_net]
        foreach iterm [lindex $members $tap] {
          trunk::move $iterm $net
        }
        lappend tap_nets [$net getName]
        dict set groups $buffer [list $port tap]
      }

      # Clock gates, ten to a feed buffer along the spine
      if {[llength $column_gates]} {
        set points [lmap pin $column_gates { lassign [$pin getAvgXY] found x gy; list $x $gy $pin }]
        set gx [expr {round([tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / double([llength $points]))}]
        set gy [expr {round([tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / double([llength $points]))}]
        set buffer clktrunk_${short}_gates_$index
        set gate_net [trunk::buffer $buffer $trunk_master $gx $gy $root_net]
        dict set groups $buffer [list $port gates]
        set points [lsort -integer -index 0 $points]
        set feeds [expr {([llength $points] + 9) / 10}]
        set size [expr {([llength $points] + $feeds - 1) / $feeds}]
        for {set feed 0} {$feed < $feeds} {incr feed} {
          set share [lrange $points [expr {$feed * $size}] [expr {($feed + 1) * $size - 1}]]
          set fx [expr {round([tcl::mathop::+ {*}[lmap point $share { lindex $point 0 }]] / double([llength $share]))}]
          set fy [expr {round([tcl::mathop::+ {*}[lmap point $share { lindex $point 1 }]] / double([llength $share]))}]
          set net [trunk::buffer clktrunk_${short}_gate_feed_${index}_$feed $leaf_master $fx $fy $gate_net]
          foreach point $share {
            [lindex $point 2] connect $net
          }
        }
      }
    }
    set kinds [lmap entry [dict values $groups] { expr {[lindex $entry 0] eq $port ? [lindex $entry 1] : [continue]} }]
    puts "cts: $port trunk to [llength [lsearch -all $kinds partition]] partition pins, [llength $registers] registers on [llength [lsearch -all $kinds tap]] taps and [llength [lsearch -all $kinds gates]] clock gate feeds"
  }
}

# Each clock gate drives leaf buffers of its own
# A gate's registers spread over its whole FIFO entry, and the gate alone clocked them at 70
# to 125 ps of slew at TT on run T5. Each gate is sized up and gets one buffer for every 16
# registers, placed at the centroid of its share, split along the longer side.
proc trunk::gate_leaves {} {
  variable leaf_master
  set block [ord::get_db_block]
  set leaves 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match ICG* $master]} {
      continue
    }
    set output [[$inst findITerm GCLK] getNet]
    if {$output eq "NULL"} {
      continue
    }
    $inst swapMaster [[ord::get_db] findMaster [regsub {^ICGx[0-9p]+(DC)?_} $master ICGx4_]]
    set registers [lmap iterm [$output getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    set groups [expr {([llength $registers] + 15) / 16}]
    if {$groups < 2} {
      continue
    }
    set points [lmap iterm $registers { lassign [$iterm getAvgXY] found x y; list $x $y $iterm }]
    set xs [lsort -integer [lmap point $points { lindex $point 0 }]]
    set ys [lsort -integer [lmap point $points { lindex $point 1 }]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
    set points [lsort -integer -index $axis $points]
    set size [expr {([llength $points] + $groups - 1) / $groups}]
    for {set group 0} {$group < $groups} {incr group} {
      set share [lrange $points [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
      set x [expr {round([tcl::mathop::+ {*}[lmap point $share { lindex $point 0 }]] / double([llength $share]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap point $share { lindex $point 1 }]] / double([llength $share]))}]
      set net [trunk::buffer clkbuf_gate_$leaves $leaf_master $x $y $output]
      incr leaves
      foreach point $share {
        trunk::move [lindex $point 2] $net
      }
    }
  }
  puts "cts: $leaves leaf buffers below the clock gates"
}

# Rising arrival in ps at a corner, late (max) or early (min)
proc trunk::arrival_ps {iterm corner {side max}} {
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  dict for {key seconds} [::clock_arrival::edges [lindex [$pin vertices] 0] rise $side] {
    lassign $key clock name edge
    if {$name eq $corner && $edge eq "rise"} {
      return [expr {$seconds * 1e12}]
    }
  }
  error "no clock arrival at [sta::get_full_name $pin]"
}

# The partition's own clock tree, least and most, from its Liberty view of a corner
proc trunk::view_insertion_ps {port corner} {
  set file [open $::env(LANE_VIEWS)/spmv_lane_[string tolower $corner].lib]
  set text [read $file]
  close $file
  set start [string first "pin(\"$port\")" $text]
  if {$start < 0} {
    error "no pin $port in the partition's view"
  }
  set values {}
  foreach kind {min max} {
    set at [string first "timing_type : ${kind}_clock_tree_path;" $text $start]
    if {$at >= 0} {
      set at [string first "values(\"" $text $at]
    }
    if {$at < 0 || ![scan [string range $text [expr {$at + 8}] [expr {$at + 40}]] {%f} value]} {
      error "no ${kind}_clock_tree_path on $port in the partition's view"
    }
    lappend values $value
  }
  return $values
}

# Middle of the late register arrivals behind a group's buffer at a corner
# The view's least clock tree path is an early arrival, so it is scaled by the ratio of
# late to early arrival at the partition's pin to compare with the top's late arrivals.
proc trunk::group_middle {buffer corner} {
  variable groups
  lassign [dict get $groups $buffer] port kind pin
  if {$kind eq "partition"} {
    set late [trunk::arrival_ps $pin $corner]
    set ratio [expr {$late / [trunk::arrival_ps $pin $corner min]}]
    lassign [trunk::view_insertion_ps [[$pin getMTerm] getName] $corner] low high
    return [expr {$late + ($low * $ratio + $high) / 2}]
  }
  set output [[[[ord::get_db_block] findInst $buffer] findITerm Y] getNet]
  set times [lmap iterm [trunk::registers_below $output] { trunk::arrival_ps $iterm $corner }]
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
}

# Sets the number of delay buffers in front of a buffer's input
proc trunk::pad {buffer count} {
  variable pad_master
  set block [ord::get_db_block]
  set inst [$block findInst $buffer]
  set have 0
  while {[$block findInst ${buffer}_delay_$have] ne "NULL"} {
    incr have
  }
  lassign [$inst getLocation] x y
  while {$have < $count} {
    set input [[$inst findITerm A] getNet]
    set name ${buffer}_delay_$have
    set net [trunk::buffer $name $pad_master $x $y $input]
    trunk::move [$inst findITerm A] $net
    incr have
  }
  while {$have > $count} {
    incr have -1
    set delay [$block findInst ${buffer}_delay_$have]
    set net [[$delay findITerm Y] getNet]
    trunk::move [$inst findITerm A] [[$delay findITerm A] getNet]
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $net
  }
}

# After the tree
# Every group (a partition, a register tap, a column's clock gates) is brought to the latest
# group of the first round by delay buffers in front of its own buffer. The first round
# counts at the slow corner alone, at about 21 ps a delay buffer. A partition's tree and the
# top's buffers do not scale alike from the slow to the fast corner, so the later rounds use
# the mean of both corners' errors, each counted in that corner's delay buffers. A group
# within 0.6 of a delay buffer stays as it is, so that rounding cannot swing it to and fro.
proc trunk::balance {} {
  variable groups
  set ::clock_tree_built 1
  read_constraints
  set_wire_rc -clock -layer [lindex $rules::trunk_layers 0]
  set block [ord::get_db_block]
  set counts {}
  set targets {}
  set pad_ps [dict create [lindex $::corners 0] 21.0]
  for {set round 1} {$round <= 4} {incr round} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set delay [lindex [lmap buffer [dict keys $groups] { expr {[$block findInst ${buffer}_delay_0] ne "NULL" ? [$block findInst ${buffer}_delay_0] : [continue]} }] 0]
    if {$delay ne ""} {
      foreach corner $::corners {
        dict set pad_ps $corner [expr {[trunk::arrival_ps [$delay findITerm Y] $corner] - [trunk::arrival_ps [$delay findITerm A] $corner]}]
      }
    }
    foreach port {core_clk ring_clk} {
      set buffers [lmap buffer [dict keys $groups] { expr {[lindex [dict get $groups $buffer] 0] eq $port ? $buffer : [continue]} }]
      set errors {}
      foreach corner [dict keys $pad_ps] {
        set middles [lmap buffer $buffers { trunk::group_middle $buffer $corner }]
        if {![dict exists $targets $port $corner]} {
          dict set targets $port $corner [tcl::mathfunc::max {*}$middles]
        }
        set target [dict get $targets $port $corner]
        foreach buffer $buffers middle $middles {
          dict lappend errors $buffer [expr {($target - $middle) / [dict get $pad_ps $corner]}]
        }
        set spread [expr {[tcl::mathfunc::max {*}$middles] - [tcl::mathfunc::min {*}$middles]}]
        puts [format "cts: round %d %s %s group middles over %.1f ps, target %.1f ps, %d delay buffers of %.1f ps" \
          $round $port $corner $spread $target [tcl::mathop::+ 0 {*}[lmap buffer $buffers { expr {[dict exists $counts $buffer] ? [dict get $counts $buffer] : 0} }]] \
          [dict get $pad_ps $corner]]
      }
      if {$round == 4} {
        foreach buffer $buffers {
          set offsets [lmap error [dict get $errors $buffer] corner [dict keys $pad_ps] { format "%s %+.1f" $corner [expr {-$error * [dict get $pad_ps $corner]}] }]
          puts "cts: $buffer [join $offsets {, }] ps from the target, [expr {[dict exists $counts $buffer] ? [dict get $counts $buffer] : 0}] delay buffers"
        }
        continue
      }
      foreach buffer $buffers {
        set have [expr {[dict exists $counts $buffer] ? [dict get $counts $buffer] : 0}]
        set error [expr {[tcl::mathop::+ {*}[dict get $errors $buffer]] / [llength [dict get $errors $buffer]]}]
        set want [expr {abs($error) < 0.6 ? $have : max(0, $have + round($error))}]
        dict set counts $buffer $want
        trunk::pad $buffer $want
      }
    }
    if {$round == 1} {
      set pad_ps [dict create {*}[concat {*}[lmap corner $::corners { list $corner [dict get $pad_ps [lindex $::corners 0]] }]]]
    }
  }
}
