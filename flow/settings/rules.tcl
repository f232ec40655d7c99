# Product rules

set clock_ports {core_clk rx_clk}
set clock_trunk_layers {M5 M7}
set signal_layers {M2 M7}
set pin_layers {M4 M5}
set reserved_track_layer M7
set reserved_track_step 3
set south_band_layer M6
set south_band_height 6.0
set padding_min_signal_pins 5
set padding_sites 1
