# Stage timing of one arithmetic unit at the slow corner, run by unit_timing_fp32.sh
set unit $::env(UNIT)
set dir $::env(UNIT_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
suppress_message STA 1212

# Views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach vt {L R SL} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty $dir/lib/${group}_${vt}_SS.lib
  }
}
read_verilog $dir/$unit.v
link_design ${unit}_harness

# Clock and ports
set operands [delete_from_list [all_inputs] [get_ports clk]]
create_clock -name clk -period $::env(PERIOD) [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $operands
set_input_delay 0 -clock clk $operands
set_output_delay 0 -clock clk [all_outputs]
set_load 1.0 [all_outputs]

# Stages, told apart by the names of the registers that end them
set stages {}
foreach {stage pattern} {stage1 u_unit.s1_* stage2 u_unit.s2_* output u_unit.product* output u_unit.sum*} {
  set pins [get_pins -quiet $pattern/D]
  if {[llength $pins] > 0} {
    dict set stages $stage $pins
  }
}

# Worst arrival at the end of each stage, against the same clock
proc report_stages {label stages} {
  foreach stage [dict keys $stages] {
    set ends [find_timing_paths -to [dict get $stages $stage] -path_delay max]
    set end [lindex $ends 0]
    puts [format "stage %-7s %-10s arrival %7s ps  slack %7s ps" $stage $label \
      [sta::format_time [$end data_arrival_time] 1] [sta::format_time [$end slack] 1]]
  }
  foreach stage [dict keys $stages] {
    puts "=== $stage, $label"
    report_checks -path_delay max -to [dict get $stages $stage] -format full -digits 1 -fields {fanout cap slew}
  }
}

report_stages synthesis $stages

# Placement
initialize_floorplan -utilization 50 -aspect_ratio 1 -core_space 1 -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
place_pins -hor_layers M4 -ver_layers M5
global_placement -density 0.6
source $platform/setRC.tcl
estimate_parasitics -placement

# Slew, capacitance and fanout repair, with no timing-driven sizing
repair_design
estimate_parasitics -placement
report_stages placed $stages
report_design_area
