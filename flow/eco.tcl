# Timing ECO on the routed design, on extracted parasitics
source flow/settings.tcl
source flow/kit.tcl
source flow/settings/cts.tcl
source flow/settings/route.tcl
source flow/settings/grt.tcl
source flow/settings/eco.tcl
source flow/corners.tcl
set_thread_count $thread_count

# A round edits in the functional mode, then in the shift mode, each in a session of its own, and
# eco_route.tcl routes once after both.
set mode $::env(MODE)
set input $::env(INPUT)
set routed $::env(ROUTED)
set output $::env(OUTPUT)

read_kit_corners
read_db $flow_dir/$input.odb
source $rc_tcl
set_dont_use $dont_use
source flow/rules.tcl
source flow/trunk_guides.tcl
source flow/open_nets.tcl
source flow/skew_trim.tcl
source flow/skew_advance.tcl

set block [ord::get_db_block]

proc violations {} {
    set setup [sta::worst_slack -max]
    set hold [sta::worst_slack -min]
    puts [format "eco: worst setup %.1f ps, worst hold %.1f ps, %d setup and %d hold endpoints failing" \
        $setup $hold [sta::endpoint_violation_count max] [sta::endpoint_violation_count min]]
    return [expr {$setup < 0 || $hold < 0}]
}

# Instances and net sizes before a round, to find what the repair touched
proc snapshot {} {
    set state {}
    foreach inst [$::block getInsts] {
        dict set state inst [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    foreach net [$::block getNets] {
        dict set state net [$net getName] [llength [$net getITerms]]
    }
    return $state
}
proc touched_nets {before} {
    set nets {}
    foreach inst [$::block getInsts] {
        set key [list [[$inst getMaster] getName] {*}[$inst getLocation]]
        set name [$inst getName]
        if {![dict exists $before inst $name] || [dict get $before inst $name] ne $key} {
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
                    dict set nets [$iterm getNet] 1
                }
            }
        }
    }
    foreach net [$::block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set name [$net getName]
        if {![dict exists $before net $name] || [dict get $before net $name] != [llength [$net getITerms]]} {
            dict set nets $net 1
        }
    }
    return [dict keys $nets]
}

# Nets that the router left with a violation, and those of them cut by a blockage
set report_nets {}
set blocked_nets {}
set report $report_dir/[expr {$routed eq "5_route" ? "route" : $routed}]_drc.rpt
if {$mode eq "func" && [file exists $report]} {
    set file [open $report]
    foreach {- sources} [regexp -all -inline {srcs:([^\n]*)} [read $file]] {
        foreach {- name} [regexp -all -inline {net:(\S+)} $sources] {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                set net [$block findNet [string map {\\ {}} $name]]
            }
            if {$net eq "NULL"} {
                continue
            }
            if {$net ni $report_nets} {
                lappend report_nets $net
            }
            if {[string match *obstruction* $sources] && $net ni $blocked_nets} {
                lappend blocked_nets $net
            }
        }
    }
    close $file
}

# Parasitics as the sign-off reads them, then the constraints
# The port budgets pick their reference register while the constraints are read, so the wires must
# be in place by then: read on pin loads, the reference moved and the scan-enable paths came out
# 16.6 ps worse than at sign-off. Every net gets a placement estimate first and the extracted
# wires of the routed design over it, so that a net that a repair makes or changes is timed on its
# estimate rather than on its pin loads. Nets that an earlier edit of the round changed keep their
# estimates, since their extracted wires no longer fit. Estimates from the global route stopped the
# session with a floating-point exception after EST-0026 warnings on clock nets.
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
set spef $flow_dir/$routed.spef
set changed_file $flow_dir/${input}_touched.txt
set changed {}
if {$input ne $routed} {
    if {![file exists $changed_file]} {
        error "eco: $changed_file is missing"
    }
    set file [open $changed_file]
    set changed [split [string trim [read $file]] \n]
    close $file
    set spef $flow_dir/${output}_kept.spef
    puts [exec python3 flow/spef_drop.py $flow_dir/$routed.spef $changed_file $spef]
}
read_spef $spef
# read_spef drops every estimate made before it, so the nets that the kept SPEF leaves out, those
# changed earlier in the round, get their placement estimates again.
proc estimate_changed {changed} {
    if {![llength $changed]} {
        return
    }
    set wanted [dict create]
    foreach name $changed {
        dict set wanted $name 1
    }
    set estimated 0
    foreach net [get_nets -hierarchical *] {
        set db_net [sta::sta_to_db_net $net]
        if {$db_net ne "NULL" && [dict exists $wanted [$db_net getName]]} {
            est::estimate_parasitic_net $net
            incr estimated
        }
    }
    puts "eco: $estimated changed nets estimated again after the SPEF"
}
estimate_changed $changed

# Parasitics again after database edits made outside the repair commands: placement estimates for
# every net, then the extracted wires of the nets that neither the round nor these edits changed
proc reload_parasitics {edited} {
    global flow_dir routed output changed
    set names [lsort -unique [concat $changed $edited]]
    set listing $flow_dir/${output}_reload.txt
    set file [open $listing w]
    puts -nonewline $file [join $names \n]
    close $file
    set kept $flow_dir/${output}_reload.spef
    puts [exec python3 flow/spef_drop.py $flow_dir/$routed.spef $listing $kept]
    estimate_parasitics -placement
    read_spef $kept
    estimate_changed $names
    file delete $listing $kept
}
set ::clock_tree_built 1
read_mode $mode

# Nets that the functional edit found short of setup slack stay as they are.
set kept_nets {}
if {$mode eq "shift"} {
    set file [open $flow_dir/${input}_setup_critical.txt]
    foreach name [split [string trim [read $file]] \n] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "eco: no net $name from the functional edit"
        }
        $net setDoNotTouch 1
        lappend kept_nets $net
    }
    close $file
}

# Nets that functional setup needs, kept out of the shift edit
# The shift mode times no functional path, so its hold repair could lengthen a net that a
# functional path shares with a scan path. The functional edit lists every net whose driver has less
# setup slack than the margin, and the shift edit does not touch them. The list is taken before the
# global route: after it the timer read no slack under the margin at all (an empty list on route-14,
# against 9,797 nets on route-13).
proc write_setup_critical {} {
    global eco_shift_setup_margin
    set critical {}
    foreach pin [get_pins -hierarchical -filter "direction == output" *] {
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack] && $slack < $eco_shift_setup_margin} {
            set net [get_nets -quiet -of_objects $pin]
            if {[llength $net]} {
                lappend critical [[sta::sta_to_db_net $net] getName]
            }
        }
    }
    if {![llength $critical]} {
        error "eco: no net with less than $eco_shift_setup_margin ps of setup slack, the timer has lost its paths"
    }
    puts "eco: [llength [lsort -unique $critical]] nets with less than $eco_shift_setup_margin ps of setup slack kept from the shift edit"
    set file [open $::flow_dir/$::output\_setup_critical.txt w]
    puts -nonewline $file [join [lsort -unique $critical] \n]
    close $file
}

# The first round always repairs to its margins, a later one only what fails.
set first_round [expr {$routed eq "5_route"}]
set nets {}
set critical_written 0
if {[violations] || $first_round} {
    set before [snapshot]

    # The first round's edits run without the incremental global route, and one global route after
    # them gives every net its guide. On route-14's routed database, whose clock trunk guides the
    # route stage had cut back to the pins' gcells, the incremental global route stopped the first
    # setup move on the scan-enable tree with GRT-0703. A later round starts from the first round's
    # uncut guides, where the incremental global route took a repair of 16 resized cells and 227
    # hold buffers on route-14 and keeps the guides of every net that the round leaves alone: a
    # new global route of every net moved guides of nets that timed well and cost about 35 ps of
    # setup on route-14's first round. eco_route.tcl routes every net again from the guides in
    # either case.
    set incremental [expr {!$first_round}]
    if {$incremental} {
        global_route -start_incremental
    }
    if {$first_round && $mode eq "func" && $input eq $routed} {
        foreach port $clock_ports {
            advance_late_gates $port $skew_trim_window $skew_trim_steps reload_parasitics
            trim_clock_skew $port $skew_trim_window $clock_delay_buffer $skew_trim_steps
        }
    }
    if {$mode eq "func"} {
        repair_design -slew_margin $design_slew_margin -cap_margin $design_cap_margin
        repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100
    }
    repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_percent

    # The loads of a register-file output that the router could not take across its bank pair
    # without the blocked M6 move into the channel that the pin faces.
    foreach net $blocked_nets {
        set pin ""
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] isBlock] && [$iterm isOutputSignal]} {
                set pin $iterm
            }
        }
        if {$pin eq ""} {
            continue
        }
        set macro [$pin getInst]
        set box [$pin getBBox]
        set side [expr {[$macro getOrient] eq "MY" ? 1 : -1}]
        set x [expr {[$box xMin] + $side * round($blocked_load_offset * [$block getDbUnitsPerMicron])}]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![[$inst getMaster] isBlock] && [$iterm isInputSignal]} {
                $inst setLocation $x [$box yMin]
                puts "eco: [$inst getName] moved beside [$macro getName]/[[$pin getMTerm] getName]"
            }
        }
    }

    # Only new and resized cells move
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before inst $name] && [$inst getPlacementStatus] eq "PLACED"
                && [dict get $before inst $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    set nets [touched_nets $before]
    foreach net $report_nets {
        if {$net ni $nets} {
            lappend nets $net
        }
    }

    if {$mode eq "func"} {
        write_setup_critical
        set critical_written 1
    }
    if {$incremental} {
        global_route -end_incremental
    } else {
        foreach {layer adjustment} $layer_adjustments {
            set_global_routing_layer_adjustment $layer $adjustment
        }
        set_routing_layers -signal [join $signal_layers -] -clock [join $clock_trunk_layers -]
        pin_access
        global_route -congestion_iterations $congestion_iterations
    }
    set unguided [unguided_nets $block]
    if {[llength $unguided]} {
        error "eco: [llength $unguided] nets without a guide after the global route: [lrange $unguided 0 4]"
    }
    check_placement -verbose
}

if {$mode eq "func" && !$critical_written} {
    write_setup_critical
} elseif {$mode eq "shift"} {
    file copy -force $flow_dir/${input}_setup_critical.txt $flow_dir/${output}_setup_critical.txt
}

foreach net $kept_nets {
    $net setDoNotTouch 0
}

# Changed nets of the round so far, for the next session
set names [lsort -unique [concat $changed [lmap net $nets {$net getName}]]]
puts "eco: $mode edit changed [llength $nets] nets, [llength $names] in the round"
set file [open $flow_dir/${output}_touched.txt w]
puts -nonewline $file [join $names \n]
close $file
write_db $flow_dir/$output.odb
