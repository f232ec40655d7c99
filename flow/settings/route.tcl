# Routing

set layer_adjustment 0.25

set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
