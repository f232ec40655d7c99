# Figures of the routed design on extracted parasitics, and a layout picture
source flow/settings.tcl
source flow/kit.tcl
source flow/corners.tcl
set_thread_count $thread_count

read_kit_corners
read_db $flow_dir/6_final.odb
set ::clock_tree_built 1

# The SPEF is read before the constraints, as the sign-off's timing reads them: the port budgets
# count from a register near the mean clock arrival, chosen while the constraints are read, and
# chosen on pin loads alone the register can sit 15 ps or more from the extracted mean.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/6_final.spef
read_spef $flow_dir/6_final.spef
read_mode func

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Cells without filler and taps; hold buffers are the cells that repair_timing -hold names hold*
set cells 0
set hold_buffers 0
set slvt 0
set buffers 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[string match FILLER* [$master getName]] || [string match TAPCELL* [$master getName]]} {
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
    if {[string match hold* [$inst getName]]} {
        incr hold_buffers
    }
}

set summary [open $report_dir/route_summary.txt w]
puts $summary [format "cells                %d" $cells]
puts $summary [format "hold buffers         %d" $hold_buffers]
puts $summary [format "cell area um2        %.1f" $cell_area]
puts $summary [format "utilisation pct      %.1f" [expr {100.0 * ($cell_area + $macro_area) / ([$core dx] * [$core dy] / double($dbu) / $dbu)}]]
puts $summary [format "slvt pct             %.1f" [expr {100.0 * $slvt / $cells}]]
puts $summary [format "setup wns ns         %.3f" [expr {[sta::worst_slack -max] / 1000.0}]]
puts $summary [format "setup tns ns         %.3f" [expr {[sta::total_negative_slack -max] / 1000.0}]]
puts $summary [format "hold wns ns          %.3f" [expr {[sta::worst_slack -min] / 1000.0}]]
puts $summary [format "setup violations     %d" [sta::endpoint_violation_count max]]
puts $summary [format "hold violations      %d" [sta::endpoint_violation_count min]]
close $summary

report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -format end \
    > $report_dir/route_paths.txt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -format end \
    >> $report_dir/route_paths.txt
# Latency spread of each clock, one corner at a time
foreach corner {slow fast} {
    report_clock_latency -scenes $corner > $report_dir/route_latency_$corner.txt
}

# Picture without the power grid
save_image -width 800 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $report_dir/route.png
