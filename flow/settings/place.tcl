# Placement

set place_density 0.62
set timing_reweight_overflow {30}
