# A port delay that asks the sign-off helper for a number, which the view generator cannot resolve
create_clock -name core_clk -period 1250 [get_ports core_clk]
create_clock -name rx_clk -period 1600 [get_ports rx_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
set_load 10 [all_outputs]
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set_input_delay {*}$core -max 560 [get_ports wr_valid]
set_input_delay -clock core_clk -max [expr {560 + [mean_clock_arrival core_clk]}] [get_ports desc_ready]
