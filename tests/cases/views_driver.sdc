# A driving cell set behind a semicolon, where the view scripts' line filter cannot take it out
create_clock -name core_clk -period 1250 [get_ports core_clk]
create_clock -name rx_clk -period 1600 [get_ports rx_clk]
set_load 10 [all_outputs]; set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
