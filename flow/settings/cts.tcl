# Clock trees and repair after them

set macro_clock_pins {rclk wclk}
set clock_gate_cell ICGx4_ASAP7_75t_R
set clock_wire_layer M5
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_buffers {BUFx12_ASAP7_75t_L}
set clock_cluster_size 20
set clock_cluster_diameter 20
# Slew and capacitance are repaired with room to spare, because the routed wires come out longer
# than the estimates (485 ps on a scan-enable net repaired on global-route parasitics).
set design_slew_margin 20
set design_cap_margin 20
set setup_margin 0
set blocked_load_offset 3.0
set hold_margin 5
set hold_buffer_percent 30
# A register file's two clock pins load its leaf with 50 fF, four times a flop leaf, so its buffer is
# twice as strong to keep it in step with the flops.
set macro_clock_buffer BUFx24_ASAP7_75t_L
set clock_delay_buffer BUFx4_ASAP7_75t_L
set clock_delay_guess 40.0
set clock_ndr none
# Window of the clock-gate delays, late arrivals at SS on placement estimates with the 1.05
# derate. The routed spread came 3.7 ps under the estimated one, but single gated trees came up to
# 29 ps later, so the window keeps 8 ps under the 72 ps that the ECO's trim allows.
set cts_skew_window 64.0
set skew_trim_steps 3
