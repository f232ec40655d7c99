# Synthesis

set synth_period_ps 1250
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*}
set max_slvt_pct 35
