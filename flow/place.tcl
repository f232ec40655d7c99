# Placement: timing-driven global placement, repair and legalisation
source flow/settings.tcl
source flow/kit.tcl
set_thread_count $thread_count

read_kit_liberty SS
read_db $flow_dir/2_3_grid.odb
read_sdc constraints/func.sdc
source $rc_tcl
set_dont_use $dont_use
source flow/rules.tcl

# Synthesis buffers out, port buffers in
remove_buffers
buffer_ports

# Global placement
# One timing-driven pass, late enough that the cells have spread. Each pass runs a virtual
# repair_design over the whole netlist, which took ten minutes at 70,000 cells.
global_placement -timing_driven -density $place_density \
    -timing_driven_net_reweight_overflow $timing_reweight_overflow
write_db $flow_dir/3_1_global.odb

# Output port buffers onto their pins
source flow/port_buffers.tcl
report_port_buffers [ord::get_db_block] "after global placement"
place_port_buffers [ord::get_db_block]

# Electrical repair
estimate_parasitics -placement
repair_design
write_db $flow_dir/3_2_repaired.odb

# The clock gates' scan-enable tree, placed at its clusters' centres
source flow/scan_tree.tcl
build_scan_tree [ord::get_db_block] $scan_enable_port $scan_tree_gates $scan_tree_leaf_cell \
    $scan_tree_leaf_fanout $scan_tree_mid_cell $scan_tree_mid_fanout $scan_tree_root_cell

# Legalisation with the padding of the product rules
detailed_placement
optimize_mirroring
check_placement -verbose
report_port_buffers [ord::get_db_block] "after legalisation"

# Supplies of the buffers that placement added
global_connect
write_db $flow_dir/3_place.odb

# Summary for the log
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
