# Wakarusa-TXS flow settings by stage

set design wakarusa_txs
set flow_dir build/flow
set report_dir $flow_dir/reports
set thread_count 8

# Synthesis
set synth_period_ps 1250
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*}
set max_slvt_pct 35

# Scan
set scan_enable_port scan_en
set scan_flop_pattern {^DFFHQN(x[0-9]+)_(ASAP7_75t_[A-Z]+)$}
set scan_flop_master {SDFH\1_\2}

# Floorplan
set utilisation_pct 50.0
set aspect_ratio 2.0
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

# Product rules
set clock_trunk_layers {M5 M7}
set signal_layers {M2 M7}
set pin_layers {M4 M5}
set reserved_track_layer M7
set reserved_track_step 3
set south_band_layer M6
set south_band_height 6.0
set padding_min_signal_pins 5
set padding_sites 1

# Power grid
set rail_pitch 0.54
set m5_strap {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set m6_strap {width 0.288 spacing 0.096 pitch 5.4}
set m8_strap {width 1.6 spacing 1.6 pitch 10.8}
set m9_strap {width 1.6 spacing 1.6 pitch 21.6}
set m7_strap_pitch_tracks 42

# Placement
set place_density 0.62
set timing_reweight_overflow {30}

# Routing
set layer_adjustment 0.25
