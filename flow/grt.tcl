# Global route with functional timing repair on its parasitics, and antenna repair
source flow/settings.tcl
source flow/kit.tcl
source flow/settings/cts.tcl
source flow/settings/grt.tcl
source flow/corners.tcl
set_thread_count $thread_count

read_kit_corners
read_db $flow_dir/4_cts.odb
set ::clock_tree_built 1
read_mode func
source $rc_tcl
set_dont_use $dont_use
source flow/rules.tcl

# Layer capacity
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_trunk_layers -]

pin_access
# Ten rounds clear this design once the trees have no double-spacing rule; an overflow left after
# them stops the stage.
global_route -congestion_iterations $congestion_iterations -congestion_report_file $report_dir/grt_congestion.rpt \
    -verbose
write_db $flow_dir/5_1_global.odb

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Electrical repair, then legalise and reroute what moved
repair_design -slew_margin $design_slew_margin -cap_margin $design_cap_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/grt_congestion_design.rpt

# Setup and hold repair on global-route parasitics
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/grt_congestion_timing.rpt

# Antennas; the kit states no antenna rules, so this is expected to find nothing
repair_antennas
check_placement -verbose
check_antennas -report_file $report_dir/grt_antennas.txt

global_connect
write_db $flow_dir/5_2_func.odb

# Summary for the log
estimate_parasitics -global_routing
report_clock_skew
report_design_area
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
