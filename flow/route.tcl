# Detailed route
source flow/settings.tcl
source flow/kit.tcl
source flow/settings/route.tcl
set_thread_count $route_thread_count

read_kit_liberty SS
read_db $flow_dir/5_grt.odb
source flow/rules.tcl

# Clock trunk on its own layers
source flow/trunk_guides.tcl
source flow/open_nets.tcl
set block [ord::get_db_block]
if {[trunk_guides $block [trunk_nets $block $clock_ports] [lindex $clock_trunk_layers 0]]} {
    error "trunk guides left below [lindex $clock_trunk_layers 0] outside pin gcells"
}

detailed_route -output_drc $report_dir/route_drc.rpt -output_maze $flow_dir/route_maze.log \
    -drc_report_iter_step 5 -verbose 1
check_antennas -report_file $report_dir/route_antennas.txt
set open [unrouted_nets $block]
if {[llength $open]} {
    error "route: [llength $open] nets left without a wire: [lrange $open 0 4]"
}
write_db $flow_dir/5_route.odb
