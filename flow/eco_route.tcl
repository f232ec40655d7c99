# Detailed route of an ECO round, its parasitics and its functional timing
source flow/settings.tcl
source flow/kit.tcl
source flow/settings/route.tcl
source flow/corners.tcl
set_thread_count $thread_count

set input $::env(INPUT)
set routed $::env(ROUTED)
set output $::env(OUTPUT)

set file [open $flow_dir/${input}_touched.txt]
set changed [split [string trim [read $file]] \n]
close $file

# A round that changed nothing passes the routed design on
if {![llength $changed]} {
    puts "eco: the round changed nothing, $routed goes on as $output"
    file copy -force $flow_dir/$routed.odb $flow_dir/$output.odb
    file copy -force $flow_dir/$routed.spef $flow_dir/$output.spef
    set report $report_dir/[expr {$routed eq "5_route" ? "route" : $routed}]_drc.rpt
    if {[file exists $report]} {
        file copy -force $report $report_dir/${output}_drc.rpt
    }
    exit
}

read_kit_corners
read_db $flow_dir/$input.odb
source flow/rules.tcl
source flow/open_nets.tcl
set block [ord::get_db_block]

# Every signal wire goes and the router starts afresh on the guides, which the edits' incremental
# global routes have brought up to date for the changed nets. Routed incrementally, the router
# stopped on pins whose nets had kept their wires and found no access point left (DRT-1231), near
# changed cells and far from them, and each stop cost a whole pass. A new global route of every
# net instead moved the guides of nets that timed well and did not converge.
set destroyed 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
}
puts "eco: all $destroyed routed nets routed again, [llength $changed] of them changed in the round"
# The trunk guides are not cut back here. After the edits' full global route, cut-back guides of
# leaf and delay nets of the clock no longer reached their pins, and the router stopped with
# DRT-0218 on 13 of them.
set_thread_count $route_thread_count
detailed_route -output_drc $report_dir/${output}_drc.rpt -verbose 1
set_thread_count $thread_count
global_connect

set open [unrouted_nets $block]
if {[llength $open]} {
    error "eco: [llength $open] nets left without a wire: [lrange $open 0 4]"
}
check_placement -verbose
write_db $flow_dir/$output.odb

# Parasitics, then the functional constraints, in the sign-off's order
# Extraction drops the router's patches from the wires in memory, so it follows the write.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/$output.spef
read_spef $flow_dir/$output.spef
set ::clock_tree_built 1
read_mode func
puts [format "eco: routed, worst setup %.1f ps, worst hold %.1f ps, %d setup and %d hold endpoints failing" \
    [sta::worst_slack -max] [sta::worst_slack -min] [sta::endpoint_violation_count max] \
    [sta::endpoint_violation_count min]]
