# Wakarusa-TXS scan shift mode, ps and fF

# Clocks
# The tester drives both clock ports from its one 100 MHz shift clock, in phase, so the two
# domains are timed together here and need no crossing exception.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name rx_clk -period 10000 [get_ports rx_clk]
set_clock_uncertainty -setup 300 [get_clocks {core_clk rx_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk rx_clk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Shift enable
# Every scan flop takes SI and every clock gate is open while the chains shift.
set_case_analysis 1 [get_ports scan_en]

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

# Port budgets, 40% of the shift period from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set rx [at_mean_arrival rx_clk]

# Functional ports on core_clk
set core_inputs [get_ports {wr_valid wr_data[*] desc_ready cpl_ready core_rst_n scan_en}]
set core_outputs [get_ports {wr_ready desc_valid desc_data[*] cpl_valid cpl_data[*]}]
set_input_delay {*}$core -min 0 $core_inputs
set_input_delay {*}$core -max 4000 $core_inputs
set_output_delay {*}$core -min 0 $core_outputs
set_output_delay {*}$core -max 4000 $core_outputs

# Functional ports on rx_clk
set rx_inputs [get_ports {ack_valid ack_data[*] rx_rst_n}]
set rx_outputs [get_ports ack_ready]
set_input_delay {*}$rx -min 0 $rx_inputs
set_input_delay {*}$rx -max 4000 $rx_inputs
set_output_delay {*}$rx -min 0 $rx_outputs
set_output_delay {*}$rx -max 4000 $rx_outputs

# Scan chains. Chains 14 and 15 hold the rx_clk flops.
set core_chain_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]}]
set core_chain_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]}]
set_input_delay {*}$core -min 0 $core_chain_inputs
set_input_delay {*}$core -max 4000 $core_chain_inputs
set_output_delay {*}$core -min 0 $core_chain_outputs
set_output_delay {*}$core -max 4000 $core_chain_outputs
set rx_chain_inputs [get_ports {scan_in[14] scan_in[15]}]
set rx_chain_outputs [get_ports {scan_out[14] scan_out[15]}]
set_input_delay {*}$rx -min 0 $rx_chain_inputs
set_input_delay {*}$rx -max 4000 $rx_chain_inputs
set_output_delay {*}$rx -min 0 $rx_chain_outputs
set_output_delay {*}$rx -max 4000 $rx_chain_outputs
