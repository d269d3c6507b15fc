# spmv_lane, functional mode (ps, fF)

# Port budgets
# Every lane port crosses the spine register to register. The top is given 60% of the core
# period outside the lane, and the lane keeps 444 ps for its pin-to-flop and flop-to-pin paths.
# The bank port drives the SRAM through the role mux and its hold buffers, so it keeps half.
# The core reset leaves a pipeline copy that the top places beside the lane, and fans out to
# every synchronous reset here, so the lane keeps 70% of the period for it.
# Ring ports take 40% of the ring period, as at the top.
set core_input_ps 667
set core_output_ps 667
set bank_input_ps 555
set reset_input_ps 333
set ring_port_ps 8000

# Clocks
create_clock -name core_clk -period 1111 [get_ports core_clk]
create_clock -name ring_clk -period 20000 [get_ports ring_clk]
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

# Mode
# Functional mode holds the scan enable low, which also keeps the clock gates' test pins off.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Ports
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]

set ring_inputs [get_ports {ring_rst ring_in_valid ring_in_data[*] scan_in[2]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*] scan_out[2]}]
set bank_inputs [get_ports {bank_valid bank_word[*] bank_half bank_parity}]
set core_inputs [get_ports {slot_* gnt_grant[*] ret_* retire_* load_* chain_in_* scan_in[0] scan_in[1]}]
set core_outputs [get_ports {req_* rd_data[*] chain_out_* scan_out[0] scan_out[1]}]

set_input_delay {*}$core -max $core_input_ps $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_input_delay {*}$core -max $bank_input_ps $bank_inputs
set_input_delay {*}$core -min 0 $bank_inputs
set_input_delay {*}$core -max $reset_input_ps [get_ports core_rst]
set_input_delay {*}$core -min 0 [get_ports core_rst]
set_output_delay {*}$core -max $core_output_ps $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

set_input_delay {*}$ring -max $ring_port_ps $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max $ring_port_ps $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# Straps
# lane_id is tied to the lane number at the top and never changes in operation, so it is a
# static input with no clock. Its paths through the delay-line tap into the adder, the clock
# gates' enables and the ring node's address match keep a bound of two core periods, and hold
# is not checked because the strap never moves.
set_max_delay 2222 -ignore_clock_latency -from [get_ports lane_id*]
set_false_path -hold -from [get_ports lane_id*]

# Crossings
# The ring node reaches the core registers by a request and acknowledge that pass two-flop
# synchronizers, and the packet fields and answer stay held while the other side samples
# them. Each path is bounded to one core period, and hold is not checked across the clocks.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
