# SCAN CLOCK
create_clock -name clk_scan -period 10000 [get_ports clk_scan]
set_clock_uncertainty -setup 300 [get_clocks clk_scan]
set_clock_uncertainty -hold 8 [get_clocks clk_scan]

# MODE
# Scan shift: every clock mux selects clk_scan and every scan flop takes its
# scan input.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_enable]

# The chip holds the divider reset low and the functional clocks still for the
# whole test, so the dividers stay stopped.
set_case_analysis 0 [get_ports div_rst_n]
set_case_analysis 0 [get_ports {clk_core clk_ring}]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views exist at the typical corner only, so their delays carry 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port delays count from the mean clock arrival at the registers once the
# clock tree is built.
source /opt/signoff/sdc.tcl
set scan_arrival [at_mean_arrival clk_scan]

# DATA PORTS
set data_inputs [get_ports {fab_* pkt_ready ring_in_* ring_node_id}]
set data_outputs [get_ports {crd_* pkt_* ring_out_*} -filter "direction == output"]
set_input_delay {*}$scan_arrival -max 3000 $data_inputs
set_input_delay {*}$scan_arrival -min 0 $data_inputs
set_output_delay {*}$scan_arrival -max 3000 $data_outputs
set_output_delay {*}$scan_arrival -min 0 $data_outputs

# SCAN PORTS
set_input_delay {*}$scan_arrival -max 3000 [get_ports scan_in*]
set_input_delay {*}$scan_arrival -min 0 [get_ports scan_in*]
set_output_delay {*}$scan_arrival -max 3000 [get_ports scan_out*]
set_output_delay {*}$scan_arrival -min 0 [get_ports scan_out*]

# ASYNCHRONOUS RESETS
set async_resets [get_ports {core_rst_n rx_rst_n tx_rst_n ring_rst_n}]
set_input_delay 0 -clock clk_scan $async_resets

# Each reset sets or clears the first two flops of its synchronizer at once.
# Only the paths through their set and clear pins are bounded to one core period
# without a hold check, as in functional mode.
set reset_stage_pins [get_pins {u_*_reset.g_stage*.g_set.u_flop/SETN u_*_reset.g_stage*.g_clear.u_flop/RESETN}]
set_max_delay 941 -ignore_clock_latency -from $async_resets -through $reset_stage_pins
set_false_path -hold -from $async_resets -through $reset_stage_pins
