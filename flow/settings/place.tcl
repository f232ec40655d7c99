# Placement

set place_density 0.62
set timing_reweight_overflow {30}

# The clock gates' scan-enable tree: about 16 gates a leaf buffer and 7 leaf buffers a mid buffer,
# which put the latest clock-gate SE pin 155 ps nearer the port on placement estimates
set scan_tree_gates ICG*
set scan_tree_leaf_cell BUFx6f_ASAP7_75t_L
set scan_tree_leaf_fanout 16
set scan_tree_mid_cell BUFx12f_ASAP7_75t_L
set scan_tree_mid_fanout 7
set scan_tree_root_cell BUFx16f_ASAP7_75t_L
