# Hold repair in the scan shift mode, after the functional repair of the same stage
source flow/settings.tcl
source flow/kit.tcl
source flow/settings/cts.tcl
source flow/corners.tcl
set_thread_count $thread_count

set stage $::env(STAGE)
set routed [expr {$stage eq "grt"}]
read_kit_corners
read_db $flow_dir/[dict get {cts 4_3_func grt 5_2_func} $stage].odb
set ::clock_tree_built 1
read_mode shift
source $rc_tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use
source flow/rules.tcl

# Crossings between the two clocks and the scan ports are timed here and in no functional path
if {$routed} {
    estimate_parasitics -global_routing
    global_route -start_incremental
} else {
    estimate_parasitics -placement
}
report_worst_slack -min -digits 1
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
if {$routed} {
    global_route -end_incremental -congestion_report_file $report_dir/grt_congestion_shift.rpt
}
check_placement -verbose
global_connect
write_db $flow_dir/[dict get {cts 4_cts grt 5_grt} $stage].odb

report_worst_slack -min -digits 1
report_design_area
