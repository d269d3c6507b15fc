# spmv_lane, scan shift mode (ps, fF)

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
# The SRAM has only a typical view, so its delays and checks carry 10% each way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_check -early 1.10 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_check -late 1.10 [get_lib_cells */fakeram_256x64]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Ports
# scan_en is left free, so the shift and capture paths within each clock are both timed.
# It reaches flops of both domains, so it has a delay on each clock.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]

set ring_inputs [get_ports {ring_rst ring_in_valid ring_in_data[*] scan_in[2]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*] scan_out[2]}]
set core_inputs [get_ports {core_rst lane_id[*] slot_* gnt_grant[*] bank_* ret_* retire_* load_* chain_in_* scan_in[0] scan_in[1]}]
set core_outputs [get_ports {req_* rd_data[*] chain_out_* scan_out[0] scan_out[1]}]

set_input_delay {*}$core -max $scan_port_ps $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max $scan_port_ps $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set_input_delay {*}$ring -max $scan_port_ps $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max $scan_port_ps $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

set_input_delay {*}$core -max $scan_port_ps [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_input_delay {*}$ring -max $scan_port_ps [get_ports scan_en] -add_delay
set_input_delay {*}$ring -min 0 [get_ports scan_en] -add_delay

# Crossings
# The chains never mix clocks, so in shift the two domains still meet only at the ring
# node's synchronizers and held fields. Both clocks are the scan clock here, so each
# crossing is bounded to one shift period: a port of one domain that reaches the other
# domain's synchronizer already takes 40% of that period outside. Hold is not checked
# across the clocks, so a capture cycle must pulse only one of core_clk and ring_clk. With
# both pulsed, the short flop-to-flop paths of the crossings race against the clocks'
# difference in insertion delay.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
