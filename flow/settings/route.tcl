# Routing

set layer_adjustment 0.25
