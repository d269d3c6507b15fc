# Steps of the timing ECO (flow/eco.tcl) that read the extracted timing before any repair

# The technology's wire resistance and capacitance in the database
# set_layer_rc writes the values that it is given into the technology of the database. The
# top's ECO scales them for its estimates (RC_R_SCALE, RC_C_SCALE), and an extraction later in
# the same session used them: run R3's ECO read the constraints before extracting, and its
# extraction gave each wire 1.33 times the resistance of the same wire in R4's, which
# extracted first (22.88 against 17.20 ohm on one segment), so its repair started from
# -71.8 ps where the layout had -58.2 ps. The scaled values were also written with the ECO's
# databases into the final layouts of R2, T6E, T6F and R3 (M4 0.648 against 0.487 ohm a
# square). A fresh extraction does not take them: R2's final layout with the platform's values
# put back read sign-off's figures to the picosecond (-43.46 ps, -9.86 ps). The ECO's sessions
# save the values as they read the database and put them back before writing one.
proc save_tech_rc {} {
  set ::tech_rc {}
  foreach layer [[ord::get_db_tech] getLayers] {
    dict set ::tech_rc [$layer getName] [list [$layer getResistance] [$layer getCapacitance] [$layer getEdgeCapacitance]]
  }
}

proc restore_tech_rc {} {
  set changed 0
  foreach layer [[ord::get_db_tech] getLayers] {
    lassign [dict get $::tech_rc [$layer getName]] resistance capacitance edge
    if {[$layer getResistance] != $resistance || [$layer getCapacitance] != $capacitance || [$layer getEdgeCapacitance] != $edge} {
      $layer setResistance $resistance
      $layer setCapacitance $capacitance
      $layer setEdgeCapacitance $edge
      incr changed
    }
  }
  puts "eco: the database's wire resistance and capacitance put back on $changed layers"
}

# Port budgets against the reference register of the extracted layout
# The SDC times each port against the register whose clock arrival lies nearest the mean
# (at_mean_arrival): sign-off, one corner a session, takes the register nearest that corner's
# mean; with both corners loaded, the register nearest at both. The ECO read the SDC before
# the parasitics, so its register rested on unextracted clock wires. With ECO_PORT_REFERENCES
# set, flow/eco.tcl and flow/eco_route.tcl read the constraints only once the extracted
# parasitics are in. OpenSTA keeps one reference register for a port and clock edge, so one
# register serves both corners. Two other ways were tried: the fast corner's own register set
# again over the SDC's (run R3) read the hdr_data setup paths at the slow corner about 20 ps
# better than sign-off; port delays as numbers, one for both corners, read the fast corner's
# setup and the slow corner's hold of the port paths 200 ps off on R2's final layout. Setting
# a port delay again over one with a reference register is also what sign-off's sdc.tcl warns
# may crash OpenSTA later. On R2's final layout the register nearest both means lies within
# 0.5 ps of each, and read sign-off's worst setup at SS 1.6 ps better (-28.9 ps at
# header_data[72]) and its hold at FF 1.0 ps better (-8.8 ps).
proc report_references {} {
  foreach clock {core_clk ring_clk} {
    lassign [::clock_arrival::measure $clock] name pins means
    foreach {key pin} [array get ::clock_arrival::chosen $clock,*] {
      set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
      set offsets [lmap corner [dict keys $means] {
        format "%s %+.1f ps" $corner [sta::time_sta_ui [expr {[dict get $rising $clock $corner] - [dict get $means $corner]}]]
      }]
      puts "eco: ports of $clock against [sta::get_full_name $pin], from the mean: [join $offsets {, }]"
    }
  }
}

# The kit's slew limit (default_max_transition) at a corner, in ps
proc kit_slew_limit {corner} {
  set file $::kit/lib/INVBUF_R_$corner.lib
  set stream [open $file]
  set text [read $stream]
  close $stream
  if {![regexp {time_unit\s*:\s*"1ps"\s*;} $text] || ![regexp {default_max_transition\s*:\s*([0-9.]+)\s*;} $text -> limit]} {
    utl::error FLW 144 "eco: no default_max_transition in ps in $file"
  }
  return $limit
}

# Slew on the extracted parasitics
# The repair estimates the nets from global routes, and on R2 it saw 103 of the 209 slew
# violators that extraction showed; the rest reached sign-off (a 263 um net on M4 behind one
# BUFx16f, 700 ps at u_lane6/scan_in[0]; BUFx2 port buffers at 370 ps). The nets whose loads
# (or driver) exceed the slew limit less the margin on the extracted parasitics are listed here, and each
# is repaired on its own after repair_design (repair_extracted_slew).
proc extracted_slew_nets {limit margin_percent {source "extracted parasitics"}} {
  set nets {}
  set pins 0
  set clock_nets 0
  foreach net [get_nets *] {
    set loads [get_pins -quiet -of_objects $net]
    set over 0
    set clock 0
    foreach pin $loads {
      incr pins
      if {[get_property $pin is_clock]} {
        set clock 1
      }
      if {[get_property $pin slew_max] > $limit * (1.0 - $margin_percent / 100.0)} {
        set over 1
      }
    }
    if {$over && $clock} {
      incr clock_nets
    } elseif {$over} {
      lappend nets [get_full_name $net]
    }
  }
  puts "eco: [llength $nets] data nets over the slew limit of $limit less $margin_percent% on the $source, $clock_nets clock nets left to the tree ($pins load pins read)"
  return $nets
}

# Each listed net that still exists is repaired, after repair_design, with a wire length limit
# and the slew margin given (the top takes 50%), so that a long resistive wire is split and a
# weak driver resized even where its global route reads fast (run R3, with the 20% margin of
# the rest, added one cell on 103 such nets, and 29 pins still exceeded the limit after its
# routing). Ahead of repair_design, a resize in rsz::repair_net_cmd stops the session with a
# floating-point exception in the legalizer (Opendp::pointOffMacro, both starts of run R4).
# The nets behind buffers that repair_design put on a listed net are listed too
# (follow_new_buffers): in R3 its long-wire buffer wire12772 made the net to
# u_lane6/scan_in[0] anew, 263 um on M4 at 535 ps after routing.
proc follow_new_buffers {names cells_before} {
  set found {}
  set queue $names
  while {[llength $queue]} {
    set name [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $found $name]} {
      continue
    }
    dict set found $name 1
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [dict exists $cells_before [$inst getName]] || ![[$inst getMaster] isCore]} {
        continue
      }
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
          lappend queue [[$other getNet] getName]
        }
      }
    }
  }
  puts "eco: [dict size $found] nets for the extracted slew repair, [llength $names] listed and the rest behind new buffers"
  return [dict keys $found]
}

# The nets between the north and south ports and their buffers are kept from repair
# (flow/floorplan_cluster.tcl): there
# an output port's buffer is resized to BUFx6f of its threshold voltage (R2: BUFx2 port
# buffers of res_data at 370 ps over 146 um to the south edge); an input port's net, which
# the port itself drives, is counted and left.
proc repair_extracted_slew {names max_length_um slew_margin cap_margin} {
  set block [ord::get_db_block]
  set before [llength [$block getInsts]]
  set existing [dict create]
  foreach inst [$block getInsts] {
    dict set existing [$inst getName] 1
  }
  set repaired 0
  set resized 0
  set inputs 0
  foreach name $names {
    set net [sta::find_net $name]
    if {$net eq "NULL" || $net eq ""} {
      continue
    }
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net isDoNotTouch]} {
      set drivers [lmap iterm [$db_net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]
      if {![llength $drivers]} {
        incr inputs
        continue
      }
      set inst [[lindex $drivers 0] getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^BUFx[0-9]+f?_ASAP7_75t_(R|L|SL)$} $master -> vt]} {
        utl::error FLW 145 "eco: kept net $name is driven by [$inst getName] ($master), not a buffer"
      }
      replace_cell [$inst getName] BUFx6f_ASAP7_75t_$vt
      incr resized
      continue
    }
    rsz::repair_net_cmd $net [sta::distance_ui_sta $max_length_um] $slew_margin $cap_margin
    incr repaired
  }
  puts "eco: $repaired nets repaired for extracted slew with wires of at most $max_length_um um, [expr {[llength [$block getInsts]] - $before}] cells added; $resized output port buffers resized to BUFx6f, $inputs input port nets left"
  set ::slew_buffers [lmap inst [$block getInsts] { expr {[dict exists $existing [$inst getName]] ? [continue] : [$inst getName]} }]
}

# Useful skew
# The worst top paths are long by structure: a partition's request field leaves u_lane6 342 ps
# after its clock pin, crosses 80 um of spine in three buffers and takes about 14 levels of the
# crossbar's bank logic (R2: -43.5 ps at u_crossbar/bank_word[3]). The repair can't shorten
# them enough (R2's estimate stopped at -30.6 ps). The capture registers have room elsewhere:
# on R2's final layout, the 112 failing registers of the top had at least 110 ps of setup on the
# paths that they launch (30 ps for one) and 12 to 200 ps of hold at the fast corner. So a
# register of the top that misses setup at the slow corner takes its clock later, by a chain
# of delay buffers on its clock pin, when
#   - it is a register of clock_name;
#   - a port register (its D pin is reached from a port or its output reaches one) stays
#     within port_room of the mean arrival at the slow corner, since sign-off holds those
#     within 5% of the period (55.6 ps) of the mean (R2's worst: 24.0 ps);
#   - its clock stays within skew_room of the earliest register of the top at the slow corner,
#     since the cluster's skew target is 100 ps (R2: 48.7 ps on the flat design);
#   - the paths that it launches keep the margin after the delay;
#   - its hold at the fast corner keeps hold_keep after the delay there (fast_ratio of the
#     slow corner's delay).
# The delay is what setup needs, plus the margin, from min_ps up to max_ps.
proc skew_candidates {margin min_ps min_step max_ps fast_ratio hold_keep port_room skew_room clock_name corner} {
  lassign [::clock_arrival::measure $clock_name] name pins means
  set earliest [tcl::mathfunc::min {*}[lmap {pin corners} $pins { dict get $corners $corner }]]
  set port_registers 0
  set candidates {}
  set seen {}
  set skipped [dict create port 0 skew 0 launch 0 hold 0 small 0 other 0]
  # The path ends are read first: later queries invalidate them.
  set ends [lmap path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin] {
    list [get_property $path endpoint] [get_property $path slack]
  }]
  foreach end $ends {
    lassign $end pin slack
    set name [get_full_name $pin]
    if {[get_property $pin direction] ne "input" || ![regexp {^(.*)/D$} $name -> inst_name]} {
      dict incr skipped other
      continue
    }
    set inst [get_cells -of_objects $pin]
    set clock_pin {}
    foreach other [get_pins -of_objects $inst] {
      if {[get_property $other lib_pin_name] eq "CLK"} {
        set clock_pin $other
      }
    }
    set outputs [get_pins -of_objects $inst -filter "direction == output"]
    if {$clock_pin eq {} || ![llength $outputs] || [dict exists $seen $inst_name]} {
      dict incr skipped other
      continue
    }
    dict set seen $inst_name 1
    set arrivals [::clock_arrival::at_vertex [lindex [$clock_pin vertices] 0] rise 1]
    if {![dict exists $arrivals $clock_name $corner]} {
      dict incr skipped other
      continue
    }
    set port 0
    foreach start [get_fanin -to $pin -startpoints_only -flat] {
      if {[get_property $start is_port]} {
        set port 1
        break
      }
    }
    if {!$port} {
      foreach sink [get_fanout -from $outputs -endpoints_only -flat] {
        if {[get_property $sink is_port]} {
          set port 1
          break
        }
      }
    }
    # A port register may take a later clock only while it stays within port_room of the
    # mean arrival at the slow corner (sign-off's port skew limit is 5% of the period).
    set mid [dict get $arrivals $clock_name $corner]
    set port_cap $max_ps
    if {$port} {
      set port_cap [expr {$port_room - [sta::time_sta_ui [expr {$mid - [dict get $means $corner]}]]}]
    }
    set skew_cap [expr {$skew_room - [sta::time_sta_ui [expr {$mid - $earliest}]]}]
    set launch [tcl::mathfunc::min {*}[lmap output $outputs { get_property $output slack_max }]]
    set hold [get_property $pin slack_min]
    # One buffer is the smallest step (about 20 ps at the slow corner): a register that needs
    # less than min_ps, or has less room than one step (min_step), is left to the repair.
    set need [expr {$margin - $slack}]
    set room [expr {min($max_ps, $port_cap, $skew_cap, $launch - $margin, ($hold - $hold_keep) / $fast_ratio)}]
    if {$need < $min_ps} {
      dict incr skipped small
      continue
    }
    if {$room < $min_step} {
      if {$port_cap < $min_step} {
        dict incr skipped port
      } elseif {$skew_cap < $min_step} {
        dict incr skipped skew
      } elseif {$launch - $margin < $min_step} {
        dict incr skipped launch
      } else {
        dict incr skipped hold
      }
      continue
    }
    set delay [expr {min($need, $room)}]
    lappend candidates [list $clock_pin $delay [get_property $clock_pin arrival_max_rise] $room]
    incr port_registers $port
  }
  puts "eco: [llength $candidates] registers take a later clock ($port_registers of them port registers); skipped: [dict get $skipped port] port registers near their limit, [dict get $skipped skew] registers late already, [dict get $skipped launch] without launch room, [dict get $skipped hold] without hold room, [dict get $skipped small] that need under $min_ps ps, [dict get $skipped other] other endpoints"
  return $candidates
}

# Buffers are added in front of each clock pin, one a round, until the pin's arrival at the
# slow corner has grown by its delay less 3 ps, for at most `rounds` buffers. A buffer is not
# added where the growth would then pass the register's room, taking the next step to be the
# mean step so far (min_step before the first).
proc apply_skew {candidates cell rounds min_step} {
  set inserted 0
  set short 0
  set stopped 0
  set pending [lmap candidate $candidates { list {*}$candidate 0 }]
  for {set round 1} {$round <= $rounds && [llength $pending]} {incr round} {
    set next {}
    foreach candidate $pending {
      lassign $candidate pin delay start room buffers
      set gain [expr {[get_property $pin arrival_max_rise] - $start}]
      if {$gain >= $delay - 3.0} {
        continue
      }
      set step [expr {$buffers ? $gain / $buffers : $min_step}]
      if {$gain + $step > $room} {
        incr stopped
        continue
      }
      insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name eco_skew -net_name eco_skew_net
      incr inserted
      lappend next [list $pin $delay $start $room [expr {$buffers + 1}]]
    }
    set pending $next
  }
  set gains {}
  set over 0
  foreach candidate $candidates {
    lassign $candidate pin delay start room
    set gain [expr {[get_property $pin arrival_max_rise] - $start}]
    lappend gains $gain
    if {$gain < $delay - 3.0} {
      incr short
    }
    if {$gain > $room} {
      incr over
    }
  }
  if {[llength $gains]} {
    puts [format "eco: %d skew buffers (%s) on %d clock pins, later by %.1f to %.1f ps at the slow corner; %d short of their aim (%d stopped by their room), %d past their room" \
      $inserted $cell [llength $candidates] [tcl::mathfunc::min {*}$gains] [tcl::mathfunc::max {*}$gains] $short $stopped $over]
  } else {
    puts "eco: no clock pin takes a later clock"
  }
}

# Spaced routes for the north and south port nets
# Each north or south port reaches its buffer at the spine's edge over about 80 um of M7
# across a partition. The ECO's routing pass (ECO_ROUTE_ATTEMPTS=1) routes every net afresh
# on the repair's global routes, and in run R4 it put nz_tdata[12] on the M7 track beside
# nz_tdata[18] the whole way: 9.3 fF of coupling on a net of 20.9 fF, where R2's route had
# 0.7 fF, and the port pin's delay at SS rose from 33.6 to 82.1 ps; hdr_data[65]'s rose from
# 41.6 to 123.4 ps (10.5 against 30.2 fF), on the top's worst path (-66.7 ps, +54.0 ps in R2).
# A non-default rule with `multiplier` times the M7 spacing keeps the tracks beside each such
# net free; every other layer keeps its own width and spacing. Returns the nets.
proc space_port_nets {multiplier} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set rule [$block findNonDefaultRule port_spaced]
  if {$rule eq "NULL"} {
    create_ndr -name port_spaced -spacing [list M1:M6 *1 M7 *$multiplier M8:M9 *1] -width {M1:M9 *1}
    set rule [$block findNonDefaultRule port_spaced]
  }
  set nets {}
  foreach term [$block getBTerms] {
    set net [$term getNet]
    # A port that nothing inside reads (hdr_data[59] to [63] and [123] to [127]) has no wire.
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK} || ![llength [$net getITerms]]} {
      continue
    }
    set box [[lindex [$term getBPins] 0] getBBox]
    if {[$box yMax] >= [$die yMax] || [$box yMin] <= [$die yMin]} {
      $net setNonDefaultRule $rule
      lappend nets [$net getName]
    }
  }
  puts "eco: [llength $nets] north and south port nets routed with $multiplier times the M7 spacing"
  return $nets
}

# The extracted parasitics with the named nets' coupling capacitance left out of their own
# D_NET sections (a copy of the SPEF), for the spaced port nets: their extraction holds the
# coupling of routes that the routing pass replaces. R2's nz_tdata[222] had 17.1 fF and hold
# at FF of +14.8 ps; after R4's routing it had 9.6 fF and -6.5 ps, where R4's repair, on R2's
# extraction, had read +10 ps. Their wires and ground capacitance stay, since the spaced
# route runs the same way down M7. (Timing them on their global routes instead does not
# serve: read_spef drops every estimate, and est::estimate_parasitic_net crashed on the
# partition.) A net that is not found fails.
proc spef_uncoupled {spef names out} {
  set list [file rootname $out].nets
  set stream [open $list w]
  puts $stream [join $names "\n"]
  close $stream
  exec awk {
    NR == FNR { listed[$0] = 1; next }
    /^\*NAME_MAP/ { map = 1 }
    /^\*(PORTS|D_NET)/ { map = 0 }
    map && NF == 2 && ($2 in listed) { id[$1] = 1 }
    $1 == "*D_NET" { inside = ($2 in id); if (inside) found++ }
    inside && $1 == "*CAP" { caps = 1 }
    inside && $1 == "*RES" { caps = 0 }
    $1 == "*END" { inside = 0; caps = 0 }
    inside && caps && NF == 4 { dropped++; next }
    { print }
    END {
      if (found != length(listed)) { print "spef_uncoupled: " found " of " length(listed) " nets found" > "/dev/stderr"; exit 1 }
      print "spef_uncoupled: " dropped " coupling capacitances left out on " found " nets" > "/dev/stderr"
    }
  } $list $spef > $out 2>@ stderr
}

# Two masters of one layout: same size, and each pin of the first at the same place in the second
proc same_layout {old new} {
  if {[$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]} {
    return 0
  }
  foreach mterm [$old getMTerms] {
    set other [$new findMTerm [$mterm getName]]
    if {$other eq "NULL" || [[$mterm getBBox] ll] ne [[$other getBBox] ll] || [[$mterm getBBox] ur] ne [[$other getBBox] ur]} {
      return 0
    }
  }
  return 1
}

# Setup by threshold voltage alone (the closing round, flow/eco.sh)
# A cell of the kit and its twins of the other threshold voltages share one layout (same size
# and pins, same_layout), so a swap keeps every wire of the routed
# database and needs no routing. For each endpoint under the margin at any corner, worst
# first, the cells of its worst path are tried one at a time, largest stage delay first, at
# the fastest threshold voltage and then the next: RVT (R) to LVT (L) or SLVT (SL), LVT to
# SLVT. A swap stays when the endpoint's setup slack gains at least 0.1 ps and the worst hold
# slack through the cell's output does not fall below hold_keep (or, where it already lay
# below, does not fall at all); otherwise the cell goes back. Registers, clock network cells,
# partitions and cells kept from repair are left alone. The kit's excluded cells (read_stage)
# are excluded by name, and a swap keeps the name but for its threshold voltage, so it cannot
# bring one in. Passes repeat until no endpoint is under the margin or a pass swaps nothing.
proc vt_twin {master vt} {
  if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} [$master getName] -> base]} {
    return NULL
  }
  set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_$vt]
  if {$twin eq "NULL" || ![same_layout $master $twin]} {
    return NULL
  }
  return $twin
}

proc swap_vt_for_setup {margin hold_keep max_passes} {
  set block [ord::get_db_block]
  set faster [dict create R {SL L} L {SL} SL {}]
  set swapped [dict create]
  set tried 0
  for {set pass 1} {$pass <= $max_passes} {incr pass} {
    set ends [lmap path [find_timing_paths -path_delay max -group_path_count 10000 -endpoint_path_count 1 -slack_max $margin] {
      set stages {}
      set points [get_property $path points]
      for {set i 1} {$i < [llength $points]} {incr i} {
        set pin [get_property [lindex $points $i] pin]
        set name [get_full_name $pin]
        set slash [string last / $name]
        if {$slash < 0 || [get_property $pin direction] ne "output"} {
          continue
        }
        set delay [expr {[get_property [lindex $points $i] arrival] - [get_property [lindex $points [expr {$i - 1}]] arrival]}]
        lappend stages [list [string range $name 0 [expr {$slash - 1}]] $name $delay]
      }
      list [get_full_name [get_property $path endpoint]] [lsort -real -decreasing -index 2 $stages]
    }]
    if {![llength $ends]} {
      break
    }
    set pass_swaps 0
    foreach end $ends {
      lassign $end end_name stages
      set end_pin [get_pins $end_name]
      foreach stage $stages {
        if {[get_property $end_pin slack_max] >= $margin} {
          break
        }
        lassign $stage inst_name out_name
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL" || [$inst isDoNotTouch] || ![[$inst getMaster] isCore] || [[$inst getMaster] isSequential]} {
          continue
        }
        set clock_cell 0
        foreach iterm [$inst getITerms] {
          if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            set clock_cell 1
          }
        }
        if {$clock_cell || ![regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> vt]} {
          continue
        }
        set original [$inst getMaster]
        set out_pin [get_pins $out_name]
        set setup_before [get_property $end_pin slack_max]
        set hold_before [get_property $out_pin slack_min]
        foreach target [dict get $faster $vt] {
          set twin [vt_twin $original $target]
          if {$twin eq "NULL"} {
            continue
          }
          incr tried
          replace_cell $inst_name [$twin getName]
          set hold_after [get_property $out_pin slack_min]
          if {[get_property $end_pin slack_max] >= $setup_before + 0.1
              && ($hold_after >= $hold_keep || $hold_after >= $hold_before)} {
            set first [expr {[dict exists $swapped $inst_name] ? [lindex [dict get $swapped $inst_name] 0] : [$original getName]}]
            dict set swapped $inst_name [list $first [$twin getName]]
            incr pass_swaps
            break
          }
          replace_cell $inst_name [$original getName]
        }
      }
    }
    puts [format "eco: threshold-voltage pass %d, %d endpoints under %.1f ps, %d cells swapped" $pass [llength $ends] $margin $pass_swaps]
    if {!$pass_swaps} {
      break
    }
  }
  set counts [dict create]
  dict for {name change} $swapped {
    lassign $change from to
    regexp {_(R|L|SL)$} $from -> a
    regexp {_(R|L|SL)$} $to -> b
    dict incr counts "$a to $b"
  }
  puts "eco: [dict size $swapped] cells swapped to a faster threshold voltage ([join [lmap {k v} $counts { format "%s %d" $k $v }] {, }]) of $tried tried"
  return [dict keys $swapped]
}
