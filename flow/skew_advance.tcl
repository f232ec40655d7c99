# Late gated trees advanced on extracted wires
# The skew trim delays early gated trees, which cannot help where registers outside any gated tree
# are the earliest sinks. On route-14's routed database the core_clk sinks spread from 390.1 to
# 480.4 ps at SS (derated), 4,101 ungated registers lay below the trim's window and the late end
# was 202 registers behind clock gates whose clock pins hang one buffer below the leaf nets of
# their neighbours. Here each gated tree whose latest register lies more than the window after the
# earliest sink has its clock gate's clock pin moved one buffer up the tree, onto the net that
# feeds the buffer that drives it, as long as the tree's earliest register stays after the
# earliest sink. Only buffers are passed, never an inverter or another clock gate, so the clock's
# sense is kept. Each step times the design again, so a move's gain is measured, not guessed. The
# two nets that a move changes are timed on placement estimates until they are routed.
# A pin moved in the database leaves the estimator with nets that it has not re-estimated, and the
# next repair then stopped with EST-0104 ("inconsistent parasitics state"). After each step's moves
# the command named by reload is called with every net changed so far: it must estimate the whole
# design again and read back the extracted wires of the nets that no move changed.
# Needs skew_trim.tcl for sink_arrivals.

proc advance_late_gates {port window steps reload} {
    set block [ord::get_db_block]
    set moved 0
    set changed {}
    for {set step 1} {$step <= $steps} {incr step} {
        set arrivals [lsort -real -index 0 [sink_arrivals $port]]
        set earliest [lindex $arrivals 0 0]
        set latest [lindex $arrivals end 0]
        puts [format "skew advance: %s step %d, %d sinks, %.1f to %.1f ps, skew %.1f ps against a window of %.1f ps" \
            $port $step [llength $arrivals] $earliest $latest [expr {$latest - $earliest}] $window]
        if {$latest - $earliest <= $window} {
            break
        }
        set ceiling [expr {$earliest + $window}]
        set span {}
        foreach entry $arrivals {
            lassign $entry time gate
            if {$gate eq ""} {
                continue
            }
            if {![dict exists $span $gate]} {
                dict set span $gate [list $time $time]
            }
            dict set span $gate [list [lindex [dict get $span $gate] 0] $time]
        }
        set late_ungated 0
        foreach entry $arrivals {
            if {[lindex $entry 0] > $ceiling && [lindex $entry 1] eq ""} {
                incr late_ungated
            }
        }
        if {$late_ungated} {
            puts [format "skew advance: %d registers outside any gated tree come after %.1f ps; they are left as built" \
                $late_ungated $ceiling]
        }
        set step_moves 0
        foreach gate [dict keys $span] {
            lassign [dict get $span $gate] first last
            if {$last <= $ceiling} {
                continue
            }
            set name [get_full_name $gate]
            set clock_pin [get_pins -quiet $name/CLK]
            if {![llength $clock_pin]} {
                error "skew advance: $name has no clock pin"
            }
            set net [get_nets -of_objects $clock_pin]
            set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
            if {[llength $drivers] != 1} {
                puts "skew advance: $name, [get_full_name $net] has no single driving pin; left as built"
                continue
            }
            set driver [[lindex $drivers 0] instance]
            if {![regexp {^BUF} [get_property $driver ref_name]]} {
                puts "skew advance: $name is driven by [get_full_name $driver] ([get_property $driver ref_name]), not a buffer; left as built"
                continue
            }
            set driver_input [get_pins -of_objects $driver -filter "direction == input"]
            set parent [get_nets -quiet -of_objects $driver_input]
            if {![llength $parent] || [llength [get_ports -quiet [get_full_name $parent]]]} {
                puts "skew advance: $name sits on the clock's first buffer; left as built"
                continue
            }
            set at_gate [sta::vertex_worst_arrival_path_rf [lindex [$clock_pin vertices] 0] rise max]
            set at_driver [sta::vertex_worst_arrival_path_rf [lindex [$driver_input vertices] 0] rise max]
            set gain [expr {([$at_gate arrival] - [$at_driver arrival]) * 1e12}]
            if {$first - $gain < $earliest} {
                puts [format "skew advance: %s spans %.1f to %.1f ps, one buffer up (%.1f ps) would come before the earliest sink; left as built" \
                    $name $first $last $gain]
                continue
            }
            set iterm [sta::sta_to_db_pin $clock_pin]
            set old_net [sta::sta_to_db_net $net]
            set new_net [sta::sta_to_db_net $parent]
            $iterm disconnect
            $iterm connect $new_net
            puts [format "skew advance: %s (%.1f to %.1f ps) moved from %s to %s, about %.1f ps earlier" \
                $name $first $last [$old_net getName] [$new_net getName] $gain]
            dict set changed [$old_net getName] 1
            dict set changed [$new_net getName] 1
            incr moved
            incr step_moves
        }
        if {!$step_moves} {
            break
        }
        # A buffer whose every load has moved up drives nothing, and its one-pin net stopped the
        # router (DRT-0222, no guide visits the driver): both go.
        foreach name [dict keys $changed] {
            set db_net [$block findNet $name]
            if {$db_net eq "NULL"} {
                continue
            }
            set loads 0
            set drivers {}
            foreach iterm [$db_net getITerms] {
                if {[$iterm isInputSignal]} {
                    incr loads
                } elseif {[$iterm isOutputSignal]} {
                    lappend drivers [$iterm getInst]
                }
            }
            if {$loads || [llength [$db_net getBTerms]]} {
                continue
            }
            foreach inst $drivers {
                puts "skew advance: [$inst getName] ([[$inst getMaster] getName]) drives nothing now and is removed"
                odb::dbInst_destroy $inst
            }
            odb::dbNet_destroy $db_net
        }
        $reload [dict keys $changed]
    }
    return $moved
}
