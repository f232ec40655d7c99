# Floorplan

set utilisation_pct 50.0
set aspect_ratio 2.0
# Outline held since RTL freeze (commit 045c2ff): 67 steps of eight rows, die 298.08 x 149.04 um
set frozen_core_steps 67
set core_margin 2.16
set macro_groups {
    context *context*
    base    *base*
    bitmap  *bitmap*
}
set macro_group_size {context 8 base 4 bitmap 8}
set pin_channel 8.0
set ack_gap 32.0
set macro_halo 1.0
set tap_distance 25.0
