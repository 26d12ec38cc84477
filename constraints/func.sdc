# CORE CLOCK
create_clock -name clk_core -period 941 [get_ports clk_core]
set_clock_uncertainty -setup 28 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# DIVIDED CLOCKS
# The divider flops run on the clk_core pin ahead of the core tree. Each divided
# clock is created on the buffer after its divider flop, because the clock tree
# builder stops on a generated clock that sits on a register output.
create_generated_clock -name clk_rx -source [get_ports clk_core] -divide_by 2 \
    [get_pins -hierarchical *u_rx_divider_buffer/Y]
set_clock_uncertainty -setup 56 [get_clocks clk_rx]
set_clock_uncertainty -hold 8 [get_clocks clk_rx]

create_generated_clock -name clk_tx -source [get_ports clk_core] -divide_by 4 \
    [get_pins -hierarchical *u_tx_divider_buffer/Y]
set_clock_uncertainty -setup 113 [get_clocks clk_tx]
set_clock_uncertainty -hold 8 [get_clocks clk_tx]

# RING CLOCK
create_clock -name clk_ring -period 6400 [get_ports clk_ring]
set_clock_uncertainty -setup 192 [get_clocks clk_ring]
set_clock_uncertainty -hold 8 [get_clocks clk_ring]

# MODE
# Functional mode: the clock muxes select the functional clocks and every scan
# flop takes its functional input.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_enable]

# The test clock is held low in functional mode.
set_case_analysis 0 [get_ports clk_scan]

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

# FABRIC AND CREDIT PORTS
set rx_arrival [at_mean_arrival clk_rx]
set_input_delay {*}$rx_arrival -max 850 [get_ports fab_*]
set_input_delay {*}$rx_arrival -min 0 [get_ports fab_*]
set_output_delay {*}$rx_arrival -max 850 [get_ports crd_*]
set_output_delay {*}$rx_arrival -min 0 [get_ports crd_*]

# PACKET PORTS
set tx_arrival [at_mean_arrival clk_tx]
set packet_outputs [get_ports -filter "direction == output" pkt_*]
set_output_delay {*}$tx_arrival -max 1500 $packet_outputs
set_output_delay {*}$tx_arrival -min 0 $packet_outputs
set_input_delay {*}$tx_arrival -max 1900 [get_ports pkt_ready]
set_input_delay {*}$tx_arrival -min 0 [get_ports pkt_ready]

# RING PORTS
set ring_arrival [at_mean_arrival clk_ring]
set_input_delay {*}$ring_arrival -max 3200 [get_ports ring_in_*]
set_input_delay {*}$ring_arrival -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring_arrival -max 3200 [get_ports ring_out_*]
set_output_delay {*}$ring_arrival -min 0 [get_ports ring_out_*]

# The node number is a static strap, stable before ring_rst_n is released. It
# has no budget at the pins and is bounded like an asynchronous input.
set_input_delay 0 -clock clk_ring [get_ports ring_node_id]
set_max_delay 941 -ignore_clock_latency -from [get_ports ring_node_id]
set_false_path -hold -from [get_ports ring_node_id]

# The strap also reaches ring_out_data through the node compare and the
# response select. It never changes while the ring runs, so that path is not
# timed.
set_false_path -from [get_ports ring_node_id] -to [get_ports ring_out_*]

# DIVIDER RESET
set core_arrival [at_mean_arrival clk_core]
set_input_delay {*}$core_arrival -max 470 [get_ports div_rst_n]
set_input_delay {*}$core_arrival -min 0 [get_ports div_rst_n]

# SCAN PORTS
set_input_delay 0 -clock clk_core [get_ports scan_in*]
set_output_delay 0 -clock clk_core [get_ports scan_out*]

# The chains are stitched after global placement. Until then the scan ports
# connect to nothing and take no exception.
if {[llength [get_pins -quiet -of_objects [get_nets -quiet scan_in*]]] > 0} {
  # The scan inputs carry no data in functional mode, where scan_enable is 0,
  # so they are only bounded to one core period. scan_out is held at 0 by its
  # test_mode gate and has no path here.
  set_max_delay 941 -ignore_clock_latency -from [get_ports scan_in*]
  set_false_path -hold -from [get_ports scan_in*]
}

# ASYNCHRONOUS RESETS
set_input_delay 0 -clock clk_core [get_ports core_rst_n]
set_input_delay 0 -clock clk_rx [get_ports rx_rst_n]
set_input_delay 0 -clock clk_tx [get_ports tx_rst_n]
set_input_delay 0 -clock clk_ring [get_ports ring_rst_n]

# Each reset sets or clears the first two flops of the three-flop synchronizer
# in its own domain at once. Its paths end at their set and clear pins, or pass
# through them into the next stage, which samples the level as a synchronizer
# stage. Those paths only need to settle within one core period and have no hold
# check. The last stage has no live asynchronous pin, so any other path from a
# reset pin stays timed.
set async_resets [get_ports {core_rst_n rx_rst_n tx_rst_n ring_rst_n}]
set reset_stage_pins [get_pins {u_*_reset.g_stage*.g_set.u_flop/SETN u_*_reset.g_stage*.g_clear.u_flop/RESETN}]
set_max_delay 941 -ignore_clock_latency -from $async_resets -through $reset_stage_pins
set_false_path -hold -from $async_resets -through $reset_stage_pins

# RING CROSSINGS
# clk_ring is asynchronous to clk_core. Every crossing passes a two-flop
# synchronizer or a request and acknowledge handshake, so its data path is
# bounded to one core period and has no hold check.
set_max_delay 941 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_max_delay 941 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
