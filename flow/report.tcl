# Figures of the placed design, worst paths by unit and a layout picture
source flow/settings.tcl
source flow/kit.tcl
set_thread_count $thread_count

read_kit_liberty SS
read_db $flow_dir/4_place.odb
read_sdc constraints/func.sdc
source $rc_tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Figures
set cells 0
set slvt 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
}
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set summary [open $report_dir/place_summary.txt w]
puts $summary [format "cells                %d" $cells]
puts $summary [format "cell area um2        %.1f" $cell_area]
puts $summary [format "macro area um2       %.1f" $macro_area]
puts $summary [format "utilisation pct      %.1f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $summary [format "slvt pct             %.1f" [expr {100.0 * $slvt / $cells}]]
puts $summary [format "setup wns ns         %.3f" [expr {[sta::worst_slack -max] * 1e9}]]
puts $summary [format "setup tns ns         %.3f" [expr {[sta::total_negative_slack -max] * 1e9}]]
puts $summary [format "hold wns ns          %.3f" [expr {[sta::worst_slack -min] * 1e9}]]
puts $summary [format "setup violations     %d" [sta::endpoint_violation_count max]]
close $summary

# Worst paths by unit
# Each failing endpoint counts once, under the units of its start and end.
proc unit_of {pin} {
    set name [get_full_name $pin]
    if {[string first / $name] < 0} {
        return port
    }
    return [lindex [split $name /] 0]
}
set worst {}
set count {}
set example {}
foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max 0] {
    set key "[unit_of [$path startpoint]] -> [unit_of [$path endpoint]]"
    set slack [expr {[$path slack] * 1e9}]
    dict incr count $key
    if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
        dict set worst $key $slack
        dict set example $key "[get_full_name [$path startpoint]] -> [get_full_name [$path endpoint]]"
    }
}
set table [open $report_dir/place_worst_paths.txt w]
puts $table [format "%-40s %9s %9s  %s" "start unit -> end unit" "slack ns" endpoints "worst path"]
foreach key [lsort -command {apply {{a b} {expr {[dict get $::worst $a] < [dict get $::worst $b] ? -1 : 1}}}} [dict keys $worst]] {
    puts $table [format "%-40s %9.3f %9d  %s" $key [dict get $worst $key] [dict get $count $key] [dict get $example $key]]
}
close $table
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {fanout cap slew} \
    -digits 1 > $report_dir/place_paths.txt

# Picture without the power grid
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $report_dir/place.png
