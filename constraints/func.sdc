# Wakarusa-TXS functional mode, ps and fF

# Clocks
create_clock -name core_clk -period 1250 [get_ports core_clk]
create_clock -name rx_clk -period 1600 [get_ports rx_clk]
set_clock_uncertainty -setup 37.5 [get_clocks core_clk]
set_clock_uncertainty -setup 48 [get_clocks rx_clk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk rx_clk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The register file has only a typical view, so it carries twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set rx [at_mean_arrival rx_clk]

# Work requests, west
set_input_delay {*}$core -min 0 [get_ports {wr_valid wr_data[*]}]
set_input_delay {*}$core -max 560 [get_ports {wr_valid wr_data[*]}]
set_output_delay {*}$core -min 0 [get_ports wr_ready]
set_output_delay {*}$core -max 560 [get_ports wr_ready]

# Descriptors, east
set_input_delay {*}$core -min 0 [get_ports desc_ready]
set_input_delay {*}$core -max 625 [get_ports desc_ready]
set_output_delay {*}$core -min 0 [get_ports {desc_valid desc_data[*]}]
set_output_delay {*}$core -max 625 [get_ports {desc_valid desc_data[*]}]

# ACKs, north gap, rx_clk
set_input_delay {*}$rx -min 0 [get_ports {ack_valid ack_data[*]}]
set_input_delay {*}$rx -max 640 [get_ports {ack_valid ack_data[*]}]
set_output_delay {*}$rx -min 0 [get_ports ack_ready]
set_output_delay {*}$rx -max 640 [get_ports ack_ready]

# Completions, north east
set_input_delay {*}$core -min 0 [get_ports cpl_ready]
set_input_delay {*}$core -max 500 [get_ports cpl_ready]
set_output_delay {*}$core -min 0 [get_ports {cpl_valid cpl_data[*]}]
set_output_delay {*}$core -max 500 [get_ports {cpl_valid cpl_data[*]}]

# Resets, half a period of their own clock
set_input_delay {*}$core -min 0 [get_ports core_rst_n]
set_input_delay {*}$core -max 625 [get_ports core_rst_n]
set_input_delay {*}$rx -min 0 [get_ports rx_rst_n]
set_input_delay {*}$rx -max 800 [get_ports rx_rst_n]

# Scan, half a period. Chains 14 and 15 hold the rx_clk flops.
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_input_delay {*}$core -max 625 [get_ports scan_en]
set core_chain_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]}]
set core_chain_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]}]
set_input_delay {*}$core -min 0 $core_chain_inputs
set_input_delay {*}$core -max 625 $core_chain_inputs
set_output_delay {*}$core -min 0 $core_chain_outputs
set_output_delay {*}$core -max 625 $core_chain_outputs
set rx_chain_inputs [get_ports {scan_in[14] scan_in[15]}]
set rx_chain_outputs [get_ports {scan_out[14] scan_out[15]}]
set_input_delay {*}$rx -min 0 $rx_chain_inputs
set_input_delay {*}$rx -max 800 $rx_chain_inputs
set_output_delay {*}$rx -min 0 $rx_chain_outputs
set_output_delay {*}$rx -max 800 $rx_chain_outputs

# Clock domain crossing
# ACK FIFO words, its Gray pointers and the flush handshake leave rx_clk through synchronisers.
# The bound of one core period keeps the pointer bits within one capture cycle of each other.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks core_clk]
# The read pointer, the flush acknowledge and scan_en enter rx_clk the same way.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk]
# scan_en is a core_clk input, and its input delay already counts from the core_clk mean arrival.
# At the rx_clk flops its bound therefore keeps the capture clock's latency, as at a core_clk flop,
# so it gets the same 625 ps as every other path from the pin.
set_max_delay 1250 -from [get_ports scan_en] -to [get_clocks rx_clk]
# Hold between unrelated clocks is meaningless at a synchroniser's first stage.
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks core_clk]
# Same for the crossings into rx_clk.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk]
