# Filler, supplies and the final views of the routed design
source flow/settings.tcl
source flow/kit.tcl
source flow/settings/grt.tcl
source flow/settings/route.tcl
source flow/corners.tcl
source flow/trunk_guides.tcl
source flow/open_nets.tcl
set_thread_count $thread_count

read_kit_corners
read_db $flow_dir/5_eco.odb
set ::clock_tree_built 1
read_mode func
set block [ord::get_db_block]

# Nets left without a wire
# Route-8's ECO gave three nets of its skew trim no guide, and the detailed router skipped them
# without a word. A global route of the nets without wires gives them guides, the router routes
# them on the routed design, and the stage stops if one is still open.
set open [unrouted_nets $block]
if {[llength $open]} {
    puts "final: [llength $open] nets without a wire: [lrange $open 0 4]"
    source flow/rules.tcl
    foreach {layer adjustment} $layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -congestion_iterations $congestion_iterations
    if {[trunk_guides $block [trunk_nets $block $clock_ports] [lindex $clock_trunk_layers 0]]} {
        error "trunk guides left below [lindex $clock_trunk_layers 0] outside pin gcells"
    }
    set_thread_count $route_thread_count
    detailed_route -output_drc $report_dir/final_drc.rpt -verbose 1
    set_thread_count $thread_count
    global_connect
    set open [unrouted_nets $block]
    if {[llength $open]} {
        error "final: [llength $open] nets still without a wire: [lrange $open 0 4]"
    }
    puts "final: every net has a wire"
}

# Every row filled, so that the wells and rails run through
filler_placement $fill_cells
check_placement -verbose
global_connect

write_db $flow_dir/6_final.odb
write_def $flow_dir/6_final.def
write_verilog $flow_dir/6_final.v
write_sdc $flow_dir/6_final.sdc
