# Kit views and settings shared by every OpenROAD stage
set design $::env(DESIGN)
set out $::env(OUT)
set kit $::env(KIT)
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $out/reports
set_thread_count $::env(THREADS)
# The kit's Liberty has timing groups on output pins, which OpenSTA warns of in every session.
suppress_message STA 1212

# Liberty of one corner, the slow one unless named, plus the partition's own view at the top.
# From the clock tree on, stages load the slow and fast corners together (CORNERS) to repair
# setup and hold in one session.
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : $corner}]
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach name $corners {
  set option [expr {[llength $corners] > 1 ? [list -corner $name] : {}}]
  foreach vt {L R SL} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
      read_liberty {*}$option $kit/lib/${group}_${vt}_$name.lib
    }
  }
  read_liberty {*}$option $kit/lib/fakeram_256x64.lib
  if {[info exists ::env(LANE_VIEWS)]} {
    read_liberty {*}$option $::env(LANE_VIEWS)/spmv_lane_[string tolower $name].lib
  }
}

# Reads the stage's input, from a netlist for the first stage and from a database after it
proc read_stage {input} {
  if {[file extension $input] eq ".odb"} {
    read_db $input
  } else {
    read_netlist $input
  }

  # Cells kept out of repair, as in synthesis
  set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */DFFHQx4* */DFFLQ* */DHL* */DLL*}]
}

# Reads the kit's LEFs, the partition's abstract at the top, and links the netlist
proc read_netlist {input} {
  global platform design
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram_256x64.lef
  if {[info exists ::env(LANE_VIEWS)]} {
    read_lef $::env(LANE_VIEWS)/spmv_lane.lef
  }
  read_verilog $input
  link_design $design
}

# Reads the functional constraints with the scan enable left free, so that shift paths are
# timed and repaired along with the functional ones. The scan enable gets the shift mode's
# earliest arrival (0 against each clock's mean register arrival) and no latest one: hold
# repair then sees its paths, while its slow fan-out tree, which has the shift period to
# settle, puts no weight on setup repair at the functional period.
proc read_constraints {} {
  global platform
  read_sdc $::env(SDC)
  unset_case_analysis [get_ports scan_en]
  foreach clock {core_clk ring_clk} {
    set_input_delay {*}[at_mean_arrival $clock] -min 0 [get_ports scan_en] -add_delay
  }
  source_wire_rc
}

# The kit's wire resistance and capacitance for the estimates, scaled by RC_R_SCALE and
# RC_C_SCALE when a level sets them. At the top, the delays of the same wires read 1.39 times
# (median, 36 nets on the worst paths) the global-route estimate after extraction, and their
# load 1.05 times (run T6, 5_1_grt against the routed database's extraction); the estimate
# then read +4.9 ps and extraction -65.7 ps. Scaling the estimate's resistance and capacitance
# lets the clock-tree and global-route repairs see the delays that extraction will give.
proc source_wire_rc {} {
  global platform
  set scale(-resistance) [expr {[info exists ::env(RC_R_SCALE)] ? $::env(RC_R_SCALE) : 1.0}]
  set scale(-capacitance) [expr {[info exists ::env(RC_C_SCALE)] ? $::env(RC_C_SCALE) : 1.0}]
  if {$scale(-resistance) == 1.0 && $scale(-capacitance) == 1.0} {
    source $platform/setRC.tcl
    return
  }
  foreach command {set_layer_rc set_wire_rc} {
    rename ::$command ::kit_$command
    proc ::$command {args} [format {
      array set scale {%s}
      set scaled {}
      for {set i 0} {$i < [llength $args]} {incr i} {
        set word [lindex $args $i]
        lappend scaled $word
        if {[info exists scale($word)]} {
          incr i
          lappend scaled [expr {[lindex $args $i] * $scale($word)}]
        }
      }
      kit_%s {*}$scaled
    } [array get scale] $command]
  }
  set failed [catch {source $platform/setRC.tcl} message options]
  foreach command {set_layer_rc set_wire_rc} {
    rename ::$command {}
    rename ::kit_$command ::$command
  }
  if {$failed} {
    return -options $options $message
  }
  puts [format "wire RC: the kit's resistance times %.2f, capacitance times %.2f" \
    $scale(-resistance) $scale(-capacitance)]
}
