# Figures of the placed design, worst paths by unit and a layout picture
source flow/settings.tcl
source flow/kit.tcl
set_thread_count $thread_count

read_kit_liberty SS
read_db $flow_dir/3_place.odb
read_sdc constraints/func.sdc
source $rc_tcl
set_dont_use $dont_use
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Figures; the timer works in the library's picoseconds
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
puts $summary [format "setup wns ns         %.3f" [expr {[sta::worst_slack -max] / 1000.0}]]
puts $summary [format "setup tns ns         %.3f" [expr {[sta::total_negative_slack -max] / 1000.0}]]
puts $summary [format "hold wns ns          %.3f" [expr {[sta::worst_slack -min] / 1000.0}]]
puts $summary [format "setup violations     %d" [sta::endpoint_violation_count max]]
close $summary

# Worst paths by unit
# Each failing endpoint counts once, under the units of its start and end.
proc unit_of {pin} {
    set name [get_full_name $pin]
    if {[string first / $name] < 0} {
        return port
    }
    set instance [join [lrange [split $name /] 0 end-1] /]
    if {[string first / $instance] < 0} {
        return top
    }
    return [lindex [split $instance /] 0]
}
set worst {}
set count {}
set example {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max 0] {
    set units {}
    set start ""
    foreach pin [lreverse [[$path_end path] pins]] {
        if {[sta::is_clock $pin]} {
            continue
        }
        if {$start eq ""} {
            set start $pin
        }
        if {[lindex $units end] ne [unit_of $pin]} {
            lappend units [unit_of $pin]
        }
    }
    set end [$path_end pin]
    set key "[unit_of $start] -> [unit_of $end]"
    set slack [expr {[$path_end slack] * 1e9}]
    dict incr count $key
    if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
        dict set worst $key $slack
        dict set example $key "[get_full_name $start] -> [get_full_name $end] through [join $units { > }]"
    }
}
set table [open $report_dir/place_worst_paths.txt w]
puts $table [format "%-40s %9s %9s  %s" "start unit -> end unit" "slack ns" endpoints "worst path"]
foreach key [lsort -command {apply {{a b} {expr {[dict get $::worst $a] < [dict get $::worst $b] ? -1 : 1}}}} [dict keys $worst]] {
    puts $table [format "%-40s %9.3f %9d  %s" $key [dict get $worst $key] [dict get $count $key] [dict get $example $key]]
}
close $table
# Start registers of failing paths, up to ten paths an endpoint, so that the second and third
# causes show behind the worst one; each with the slack of its own worst path
set starts {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 20000 -endpoint_path_count 10 \
        -unique_paths_to_endpoint -slack_max 0] {
    foreach pin [lreverse [[$path_end path] pins]] {
        if {![sta::is_clock $pin]} {
            set start [get_full_name $pin]
            break
        }
    }
    set slack [expr {[$path_end slack] * 1e9}]
    if {![dict exists $starts $start]} {
        dict set starts $start [list 0 $slack [unit_of [$path_end pin]]]
    }
    lassign [dict get $starts $start] paths worst_slack end_unit
    dict set starts $start [list [incr paths] [expr {min($worst_slack, $slack)}] $end_unit]
}
set table [open $report_dir/place_failing_starts.txt w]
puts $table [format "%-60s %7s %9s  %s" "start" paths "slack ns" "worst path ends in"]
foreach start [lrange [lsort -command {apply {{a b} {
        expr {[lindex [dict get $::starts $a] 1] < [lindex [dict get $::starts $b] 1] ? -1 : 1}}}} [dict keys $starts]] 0 29] {
    set paths [lindex [dict get $starts $start] 0]
    set from [get_pins -quiet $start]
    if {[llength $from]} {
        set from [get_cells -of_objects $from]
    } else {
        set from [get_ports $start]
    }
    set path_end [lindex [find_timing_paths -from $from -path_delay max -group_path_count 1 -sort_by_slack] 0]
    puts $table [format "%-60s %7d %9.3f  %s" $start $paths [expr {[$path_end slack] * 1e9}] \
        [get_full_name [$path_end pin]]]
}
close $table

report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -fields {fanout cap slew} \
    -digits 1 > $report_dir/place_paths.txt

# Static drop estimate
# Default switching activity without a clock tree, every register file at 1.5 mW, fed over the
# M9 pins. The kit gives M8 and M9 no resistance, so they take the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $macro_master} {
        set_pdnsim_inst_power -inst [$inst getName] -power 1.5e-3
    }
}
report_power > $report_dir/place_power.txt
foreach net {VDD VSS} {
    analyze_power_grid -net $net -voltage_file $report_dir/place_ir_$net.csv
}

# Trial global route for congestion, with the product-rule layers and blockages
# The clock is still ideal, so its nets route as plain leaf nets here.
source flow/rules.tcl
set_global_routing_layer_adjustment [join $signal_layers -] $layer_adjustment
global_route -allow_congestion -congestion_report_file $report_dir/place_congestion.rpt -verbose

# Picture without the power grid
save_image -width 1200 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $report_dir/place.png
