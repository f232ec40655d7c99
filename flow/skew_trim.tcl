# Clock skew trimmed on extracted wires
# The tree builder balances the small trees behind clock gates only coarsely. On an earlier final
# database, timed on its extracted wires at SS without derates, the core_clk skew was 87.7 ps
# against a limit of 80, its earliest registers behind gated trees. In the first functional round
# of the ECO, every gated tree whose earliest register lies more than the window before the latest
# register of its clock gets a delay buffer at its clock gate's clock pin, as long as its own
# latest register stays clear of the latest. Each step times the design again, so a buffer's delay
# is measured, not guessed. Registers outside the gated trees are left as built. A changed net has
# no extracted wires until the next round and is timed on its pin loads, so a step can misjudge
# the gates that feed it by a few picoseconds.

set trim_tree_cells {^(BUF|INV|CKINV|HB|ICG)}

# Register and macro clock pins of a clock, each with the clock gate that it sits behind ("" for
# none), found from the port through buffers, inverters and clock gates
proc gated_clock_sinks {port} {
    set sinks {}
    set seen {}
    set queue [list [list [get_nets $port] ""]]
    while {[llength $queue]} {
        lassign [lindex $queue end] net gate
        set queue [lrange $queue 0 end-1]
        if {$net eq "NULL"} {
            continue
        }
        set name [get_full_name $net]
        if {[dict exists $seen $name]} {
            continue
        }
        dict set seen $name 1
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set inst [$pin instance]
            if {$inst eq "NULL"} {
                continue
            }
            set master [get_property $inst ref_name]
            if {[regexp $::trim_tree_cells $master] && [get_property $pin lib_pin_name] in {A CLK}} {
                set next [expr {[string match ICG* $master] ? $inst : $gate}]
                foreach output [get_pins -of_objects $inst -filter "direction == output"] {
                    foreach out_net [get_nets -quiet -of_objects $output] {
                        lappend queue [list $out_net $next]
                    }
                }
            } else {
                lappend sinks [list $pin $gate]
            }
        }
    }
    return $sinks
}

# Latest rising clock arrival of each sink in ps, as {ps gate}
proc sink_arrivals {port} {
    sta::find_timing
    set arrivals {}
    foreach entry [gated_clock_sinks $port] {
        lassign $entry pin gate
        set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
        if {$path eq "NULL"} {
            error "skew trim: no clock arrival at [get_full_name $pin]"
        }
        lappend arrivals [list [expr {[$path arrival] * 1e12}] $gate]
    }
    if {![llength $arrivals]} {
        error "skew trim: no register behind $port"
    }
    return $arrivals
}

proc trim_clock_skew {port window buffer_cell steps} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set added 0
    for {set step 1} {$step <= $steps} {incr step} {
        set arrivals [lsort -real -index 0 [sink_arrivals $port]]
        set earliest [lindex $arrivals 0 0]
        set latest [lindex $arrivals end 0]
        puts [format "skew trim: %s step %d, %d sinks, %.1f to %.1f ps, skew %.1f ps against a window of %.1f ps" \
            $port $step [llength $arrivals] $earliest $latest [expr {$latest - $earliest}] $window]
        if {$latest - $earliest <= $window} {
            break
        }
        set floor [expr {$latest - $window}]
        set early {}
        set span {}
        foreach entry $arrivals {
            lassign $entry time gate
            if {$time < $floor} {
                dict set early $gate 1
            }
            if {![dict exists $span $gate]} {
                dict set span $gate [list $time $time]
            }
            dict set span $gate [list [lindex [dict get $span $gate] 0] $time]
        }
        if {[dict exists $early ""]} {
            puts "skew trim: registers outside any gated tree come before [format %.1f $floor] ps; they are left as built"
            dict unset early ""
        }
        # Room to the latest register, with a buffer's delay guessed as a fifth of the window
        set inserted 0
        foreach gate [dict keys $early] {
            lassign [dict get $span $gate] first last
            if {$last + $window / 5.0 > $latest} {
                puts [format "skew trim: %s spans %.1f to %.1f ps, no room for a delay" [get_full_name $gate] $first $last]
                continue
            }
            set clock_pin ""
            foreach pin [get_pins -of_objects $gate -filter "direction == input"] {
                if {[get_property $pin lib_pin_name] eq "CLK"} {
                    set clock_pin $pin
                }
            }
            if {$clock_pin eq ""} {
                error "skew trim: [get_full_name $gate] has no clock pin"
            }
            lassign [[sta::sta_to_db_inst $gate] getLocation] x y
            incr added
            insert_buffer -buffer_cell $buffer_cell -load_pins $clock_pin \
                -net [get_nets -of_objects $clock_pin] \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                -buffer_name clkskew_$added -net_name clknet_skew_$added
            incr inserted
        }
        puts "skew trim: $inserted delay buffers at clock gates in step $step"
        if {!$inserted} {
            break
        }
    }
    return $added
}
