# Scan chains

set scan_in_port scan_in
set scan_out_port scan_out
set scan_chains {
    core_clk {0 1 2 3 4 5 6 7 8 9 10 11 12 13}
    rx_clk   {14 15}
}
set scan_column_width 2.16
set reset_ports {core_rst_n rx_rst_n}
set scan_port_buffer BUFx4_ASAP7_75t_R
