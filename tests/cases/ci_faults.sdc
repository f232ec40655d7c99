# Faults that the CI gate must catch, on top of the functional constraints
source constraints/func.sdc

# A port that does not exist
set_input_delay -clock core_clk 100 [get_ports no_such_port]

# A bound between two points that no path joins
set_max_delay 400 -from [get_ports ack_valid] -to [get_ports desc_valid]

# The ACK clock cut off at its port, which leaves every rx_clk register unclocked
set_disable_timing [get_ports rx_clk]
