# spmv_cluster, scan shift mode (ps, fF)

# Port budgets
# The tester drives both clock ports with the 10 ns scan clock and takes 40% of it outside.
set scan_port_ps 4000

# Clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAMs have only a typical view, so their delays and checks carry 10% each way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_check -early 1.10 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_check -late 1.10 [get_lib_cells */fakeram_256x64]

# Mode
# Test mode hands the reset ports straight to the logic, past the synchronizers. The scan
# enable is left free, so shift and capture paths within each clock are both timed.
set_case_analysis 1 [get_ports scan_mode]
# core_rst_n and ring_rst_n must stay high (inactive) whenever scan_mode is high, in shift
# and capture alike, so they are constants here and no path starts at them.
set_case_analysis 1 [get_ports {core_rst_n ring_rst_n}]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Ports
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]

set stream_inputs [get_ports {nz_tvalid nz_tdata[*] nz_tlast hdr_valid hdr_data[*]}]
set stream_outputs [get_ports {nz_tready hdr_ready}]
set panel_inputs [get_ports {panel_tvalid panel_tdata[*] panel_tlast}]
set panel_outputs [get_ports panel_tready]
set result_inputs [get_ports res_ready]
set result_outputs [get_ports {res_valid res_data[*]}]
set ring_inputs [get_ports {ring_req_valid ring_req_write ring_req_addr[*] ring_req_wdata[*] ring_rsp_ready}]
set ring_outputs [get_ports {ring_req_ready ring_rsp_valid ring_rsp_rdata[*] ring_rsp_error}]
set core_scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]

set core_inputs [concat $stream_inputs $panel_inputs $result_inputs $core_scan_inputs]
set core_outputs [concat $stream_outputs $panel_outputs $result_outputs $core_scan_outputs]
set ring_inputs [concat $ring_inputs [get_ports {scan_in[16]}]]
set ring_outputs [concat $ring_outputs [get_ports {scan_out[16]}]]

set_input_delay {*}$core -max $scan_port_ps $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max $scan_port_ps $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set_input_delay {*}$ring -max $scan_port_ps $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max $scan_port_ps $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs
set_input_delay {*}$ring -max $scan_port_ps [get_ports scan_en] -add_delay
set_input_delay {*}$ring -min 0 [get_ports scan_en] -add_delay

# Crossings
# The chains never mix clocks, so in shift the two domains still meet only at the ring
# master's synchronizers and held fields. Both clocks are the scan clock here, so each
# crossing is bounded to one shift period: a port of one domain that reaches the other
# domain's synchronizer already takes 40% of that period outside. Hold is not checked
# across the clocks, so a capture cycle must pulse only one of core_clk and ring_clk. With
# both pulsed, the short flop-to-flop paths of the crossings race against the clocks'
# difference in insertion delay.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
