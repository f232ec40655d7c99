# Clock insertion delay and skew at the registers of each domain, on the routed database
source flow/settings.tcl
source flow/kit.tcl
set_thread_count 2

set database $flow_dir/6_final.odb
if {[info exists ::env(CHECK_DB)]} {
    set database $::env(CHECK_DB)
}
set corner SS
if {[info exists ::env(CORNER)]} {
    set corner $::env(CORNER)
}
if {$corner ni {SS FF}} {
    puts "FAIL clock_skew: no corner $corner, SS or FF"
    exit 1
}
set max_skew_ps 80.0
set clocks {core_clk rx_clk}
set tree_cells {^(BUF|INV|CKINV|HB|ICG)}

read_db $database
read_kit_liberty $corner
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# Extracted wires, and no derate, so that the figures are the tree's own. The extractor's result
# reaches the timer only through SPEF: read without it, the timer saw pin loads alone and gave
# 226.1 to 308.8 ps on one routed design where its wires give 337.1 to 425.1 ps.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef_channel [file tempfile spef_file clock_skew.spef]
close $spef_channel
write_spef $spef_file
read_spef $spef_file
file delete $spef_file
unset_timing_derate
sta::find_timing

# Sinks of a clock: every input that the port reaches through buffers, inverters and clock gates
# and that is not itself part of the tree
proc clock_sinks {port} {
    set sinks {}
    set ::unrouted 0
    set seen {}
    set queue [get_nets $port]
    while {[llength $queue]} {
        set net [lindex $queue end]
        set queue [lrange $queue 0 end-1]
        if {$net eq "NULL"} {
            continue
        }
        set name [get_full_name $net]
        if {[dict exists $seen $name]} {
            continue
        }
        dict set seen $name 1
        if {[[sta::sta_to_db_net $net] getWire] eq "NULL"} {
            incr ::unrouted
        }
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set inst [$pin instance]
            set master [get_property $inst ref_name]
            if {[regexp $::tree_cells $master] && [get_property $pin lib_pin_name] in {A CLK}} {
                foreach output [get_pins -of_objects $inst -filter "direction == output"] {
                    lappend queue {*}[get_nets -quiet -of_objects $output]
                }
            } else {
                lappend sinks $pin
            }
        }
    }
    return $sinks
}

set failed 0
foreach clock $clocks {
    set sinks [clock_sinks $clock]
    if {$unrouted} {
        puts "FAIL clock_skew $clock $corner: $unrouted clock nets have no routed wire to extract"
        incr failed
    }
    set arrivals {}
    set missing {}
    foreach pin $sinks {
        set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
        if {$path eq "NULL"} {
            lappend missing [get_full_name $pin]
            continue
        }
        set macro [expr {[get_property [$pin instance] ref_name] eq $macro_master}]
        lappend arrivals [list [expr {[$path arrival] * 1e12}] [get_full_name $pin] $macro]
    }
    if {![llength $arrivals]} {
        puts "FAIL clock_skew $clock $corner: no sink has an arrival"
        incr failed
        continue
    }
    if {[llength $missing]} {
        puts "FAIL clock_skew $clock $corner: [llength $missing] sinks without a clock arrival: [join [lrange $missing 0 4] {, }]"
        incr failed
    }
    set arrivals [lsort -real -index 0 $arrivals]
    lassign [lindex $arrivals 0] earliest earliest_pin
    lassign [lindex $arrivals end] latest latest_pin
    set sum 0.0
    foreach entry $arrivals {
        set sum [expr {$sum + [lindex $entry 0]}]
    }
    set mean [expr {$sum / [llength $arrivals]}]
    set skew [expr {$latest - $earliest}]
    set verdict [expr {$skew <= $max_skew_ps ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} {
        incr failed
    }
    puts [format "%s clock_skew %s %s: %d sinks, insertion %.1f to %.1f ps, mean %.1f ps, skew %.1f ps, limit %.0f ps" \
        $verdict $clock $corner [llength $arrivals] $earliest $latest $mean $skew $max_skew_ps]
    puts "  earliest $earliest_pin, latest $latest_pin"
    foreach {kind macro} {flops 0 macros 1} {
        set times [lmap entry $arrivals {expr {[lindex $entry 2] == $macro ? [lindex $entry 0] : [continue]}}]
        if {[llength $times]} {
            puts [format "  %s: %d sinks, %.1f to %.1f ps" $kind [llength $times] [lindex $times 0] [lindex $times end]]
        }
    }
}

exit [expr {$failed > 0}]
