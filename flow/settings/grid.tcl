# Power grid

set rail_pitch 0.54
set m5_strap {width 0.12 spacing 0.072 pitch 2.7 offset 0.3}
set m6_strap {width 0.288 spacing 0.096 pitch 5.4}
set m8_strap {width 1.6 spacing 1.6 pitch 10.8}
set m9_strap {width 1.6 spacing 1.6 pitch 21.6}
set m7_strap_pitch_tracks 42
