# Filler, supplies and the final views of the routed design
source flow/settings.tcl
source flow/kit.tcl
source flow/corners.tcl
set_thread_count $thread_count

read_kit_corners
read_db $flow_dir/5_eco.odb
set ::clock_tree_built 1
read_mode func

# Every row filled, so that the wells and rails run through
filler_placement $fill_cells
check_placement -verbose
global_connect

write_db $flow_dir/6_final.odb
write_def $flow_dir/6_final.def
write_verilog $flow_dir/6_final.v
write_sdc $flow_dir/6_final.sdc
