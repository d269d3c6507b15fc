# Flat timing of spmv_cluster with every partition copy linked in, one corner and mode per session

# Session settings
foreach name {CORNER MODE KIT LANE_NETLIST TOP_NETLIST REPORTS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "flat_timing: FAIL $name is not set"
    exit 1
  }
}
set corner $::env(CORNER)
set mode $::env(MODE)
set kit $::env(KIT)
set reports $::env(REPORTS)
set estimate [expr {[info exists ::env(NO_SPEF)] && $::env(NO_SPEF) eq "1"}]
set copies_expected [expr {[info exists ::env(LANE_COPIES)] ? $::env(LANE_COPIES) : 8}]
set tag ${mode}_$corner
set failures {}
file mkdir $reports
sta::set_thread_count 2
suppress_msg 1212

if {$corner ni {SS FF}} {
  puts "flat_timing: FAIL corner $corner, expected SS or FF"
  exit 1
}
if {$mode ni {func shift}} {
  puts "flat_timing: FAIL mode $mode, expected func or shift"
  exit 1
}

# Liberty
# The kit's cells are read first, so the session's units are theirs (ps, fF).
foreach vt {L R SL} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty $kit/lib/${group}_${vt}_$corner.lib
  }
}
read_liberty $kit/lib/fakeram_256x64.lib

# Netlists
# A missing module must stop the session, so the link makes no black boxes.
read_verilog $::env(LANE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -no_black_boxes spmv_cluster

set copy_names {}
foreach copy [get_cells -filter "ref_name == spmv_lane" *] {
  lappend copy_names [get_full_name $copy]
}
set copy_names [lsort -dictionary $copy_names]
puts "flat_timing: [llength $copy_names] copies of spmv_lane: [join $copy_names]"
if {[llength $copy_names] != $copies_expected} {
  puts "flat_timing: FAIL [llength $copy_names] copies of spmv_lane linked, expected $copies_expected"
  exit 1
}

# Parasitics
if {$estimate} {
  puts "flat_timing: no SPEF read, so every figure of this session is an estimate"
} else {
  foreach name {TOP_SPEF LANE_SPEF} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
      puts "flat_timing: FAIL $name is not set or not readable"
      exit 1
    }
  }
  read_spef $::env(TOP_SPEF)
  foreach copy $copy_names {
    read_spef -path $copy $::env(LANE_SPEF)
  }
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  set file [open $reports/${tag}_annotation.txt w]
  puts $file $annotation
  close $file
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    puts "flat_timing: FAIL report_parasitic_annotation gave no driver counts"
    exit 1
  }

  # Drivers with no load (the clock tree's dummy loads, unused input ports) have no
  # parasitics to annotate, so only loaded ones count.
  set section unannotated
  set loaded 0
  foreach line [split $annotation \n] {
    set name [string trim $line]
    if {[regexp {^Found \d+ partially} $name]} {
      set section partial
    }
    if {$name eq "" || [string match Found* $name] || $section eq "partial"} {
      continue
    }
    set driver [get_pins -quiet $name]
    if {$driver ne ""} {
      set net [get_nets -quiet -of_objects $driver]
    } elseif {[get_ports -quiet $name] ne ""} {
      set net [get_nets -quiet $name]
    } else {
      puts "flat_timing: FAIL unparsed annotation line '$line'"
      exit 1
    }
    if {$net eq ""} {
      continue
    }
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if {[llength $loads]} {
      incr loaded
      if {$loaded <= 20} {
        puts "flat_timing: unannotated loaded driver $name"
      }
    }
  }
  puts "flat_timing: $unannotated unannotated drivers, $loaded of them loaded, $partial partially annotated"
  if {$loaded || $partial} {
    lappend failures "parasitics: $loaded loaded drivers unannotated, $partial partially annotated (see ${tag}_annotation.txt)"
  }
}

# Constraints
# The port budgets count from the mean clock arrival once the tree is built, and the
# same flag makes the SDC propagate every clock.
set ::clock_tree_built 1
read_sdc constraints/spmv_cluster.$mode.sdc
foreach clock [all_clocks] {
  if {![get_property $clock is_propagated]} {
    lappend failures "clock [get_name $clock] is not propagated"
  }
}

# Slack
set note [expr {$estimate ? " estimate" : ""}]
foreach {check side} {setup max hold min} {
  set worst [sta::worst_slack_cmd $side]
  set total [sta::total_negative_slack_cmd $side]
  if {abs($worst) > 1.0} {
    puts "flat_timing: FAIL no $check path was timed"
    exit 1
  }
  set worst_ns [format %.4f [expr {$worst * 1e9}]]
  set total_ns [format %.4f [expr {$total * 1e9}]]
  puts "FIGURE flat_${tag}_${check}_ns $worst_ns$note"
  puts "FIGURE flat_${tag}_${check}_tns_ns $total_ns$note"
  if {$worst < 0} {
    lappend failures "$check slack $worst_ns ns"
  }
  report_checks -path_delay $side -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap input_pins fanout} -digits 1 > $reports/${tag}_$check.txt
}
report_tns -digits 1 > $reports/${tag}_tns.txt
report_worst_slack -max -digits 1 >> $reports/${tag}_tns.txt
report_worst_slack -min -digits 1 >> $reports/${tag}_tns.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${tag}_electrical.txt

# Clock skew and insertion delay
# Every figure is the late rising arrival at the clock pin, which carries the 5% late
# derate. Skew is the largest minus the smallest arrival in a group of register clock
# pins, and insertion is the largest arrival at a register or SRAM clock pin. Clock
# gates are not sinks and are left out, and so are registers whose clock pin is held
# constant (the delay-line groups that a lane_id strap turns off).
set skew_copy_limit_ps 80
set skew_cluster_limit_ps 100
set insertion_limit_ps 595

if {$mode eq "func"} {
  set sram_clock_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == fakeram_256x64" *] -filter "lib_pin_name == clk"]
  if {[llength $sram_clock_pins] != 2 * $copies_expected} {
    lappend failures "[llength $sram_clock_pins] SRAM clock pins found, expected [expr {2 * $copies_expected}]"
  }
  set file [open $reports/${tag}_clock_pins.txt w]
  foreach clock {core_clk ring_clk} {
    set arrivals {}
    set unreached 0
    set stopped 0
    foreach pin_object [all_registers -clock $clock -edge_triggered -clock_pins] {
      set pin [get_full_name $pin_object]
      set arrival [get_property $pin_object arrival_max_rise]
      if {![string is double -strict $arrival] || abs($arrival) > 1e9} {
        if {[sta::pin_sim_logic_value $pin_object] in {0 1}} {
          incr stopped
          puts $file "$clock $pin stopped"
        } else {
          incr unreached
          puts $file "$clock $pin unreached"
        }
        continue
      }
      set group [expr {[regexp {^(u_lane\d+)/} $pin -> copy] ? $copy : "top"}]
      dict lappend arrivals $group $arrival
      puts $file "$clock $pin $arrival"
    }
    puts "flat_timing: $clock stopped at $stopped register clock pins by constants"
    if {$unreached} {
      lappend failures "$clock has no rising arrival at $unreached register clock pins that are not held constant"
    }
    if {![dict size $arrivals]} {
      lappend failures "$clock reaches no register"
      continue
    }

    set everything {}
    dict for {group values} $arrivals {
      set everything [concat $everything $values]
      if {$group eq "top"} {
        continue
      }
      set skew [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
      set verdict [expr {$skew <= $skew_copy_limit_ps ? "PASS" : "FAIL"}]
      puts [format "FIGURE flat_skew_%s_%s_%s_ps %.1f %s (%d registers, limit %d)$note" $clock $group $corner $skew $verdict [llength $values] $skew_copy_limit_ps]
      if {$verdict eq "FAIL"} {
        lappend failures [format "%s skew %.1f ps in %s" $clock $skew $group]
      }
    }
    foreach copy $copy_names {
      if {![dict exists $arrivals $copy]} {
        lappend failures "$clock reaches no register in $copy"
      }
    }

    set skew [expr {[tcl::mathfunc::max {*}$everything] - [tcl::mathfunc::min {*}$everything]}]
    set verdict [expr {$skew <= $skew_cluster_limit_ps ? "PASS" : "FAIL"}]
    puts [format "FIGURE flat_skew_%s_cluster_%s_ps %.1f %s (%d registers, limit %d)$note" $clock $corner $skew $verdict [llength $everything] $skew_cluster_limit_ps]
    if {$verdict eq "FAIL"} {
      lappend failures [format "%s skew %.1f ps across the cluster" $clock $skew]
    }

    # Every SRAM is clocked by core_clk
    set sinks $everything
    if {$clock eq "core_clk"} {
      foreach pin $sram_clock_pins {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e9} {
          lappend failures "[get_full_name $pin] has no clock arrival"
          continue
        }
        lappend sinks $arrival
        puts $file "$clock [get_full_name $pin] $arrival"
      }
    }
    set insertion [tcl::mathfunc::max {*}$sinks]
    set verdict [expr {$insertion <= $insertion_limit_ps ? "PASS" : "FAIL"}]
    puts [format "FIGURE flat_insertion_%s_%s_ps %.1f %s (%d sinks, limit %d)$note" $clock $corner $insertion $verdict [llength $sinks] $insertion_limit_ps]
    if {$verdict eq "FAIL"} {
      lappend failures [format "%s insertion delay %.1f ps" $clock $insertion]
    }
  }
  close $file
}

# Verdict
foreach failure $failures {
  puts "flat_timing: FAIL $tag $failure"
}
if {[llength $failures]} {
  puts "flat_timing: $tag FAIL"
  exit 1
}
puts "flat_timing: $tag PASS[expr {$estimate ? " (estimate, no SPEF)" : ""}]"
exit 0
