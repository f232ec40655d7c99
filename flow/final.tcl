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
read_db $flow_dir/5_vt.odb
set ::clock_tree_built 1
read_mode func
set block [ord::get_db_block]

# Nets left without a wire
# An ECO once gave three nets of its skew trim no guide, and the detailed router skipped them
# without a word. Routed on the routed design, those three stopped the router on a pin of an
# untouched net without an access point (DRT-1231). So the global router, which leaves routed nets
# as they are, gives the open nets guides, then every signal wire goes and the whole design is
# routed again on its guides, the ECO's for every other net. The stage stops if a net is still open.
set open [unrouted_nets $block]
if {[llength $open]} {
    puts "final: [llength $open] nets without a wire: [lrange $open 0 4]"
    source flow/rules.tcl
    foreach {layer adjustment} $layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -congestion_iterations $congestion_iterations
    set destroyed 0
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr destroyed
        }
    }
    puts "final: all $destroyed routed nets routed again"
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
