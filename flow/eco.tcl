# Timing ECO on the routed design, on extracted parasitics
source flow/settings.tcl
source flow/kit.tcl
source flow/settings/cts.tcl
source flow/settings/route.tcl
source flow/settings/eco.tcl
source flow/corners.tcl
set_thread_count $thread_count

# Up to two functional rounds, each in a session of its own, then hold in the shift mode
set mode $::env(MODE)
set input $::env(INPUT)
set output $::env(OUTPUT)

read_kit_corners
read_db $flow_dir/$input.odb
set ::clock_tree_built 1
read_mode $mode
source $rc_tcl
set_dont_use $dont_use
source flow/rules.tcl
source flow/trunk_guides.tcl
source flow/open_nets.tcl
source flow/skew_trim.tcl

set block [ord::get_db_block]
set rcx_rules $platform_dir/rcx_patterns.rules
define_process_corner -ext_model_index 0 X

# Extraction drops the router's patches from the wires in memory, so a session extracts only after
# its database is written, and the next session reads that SPEF.
proc extract {name} {
    extract_parasitics -ext_model_file $::rcx_rules
    write_spef $::flow_dir/$name.spef
    read_spef $::flow_dir/$name.spef
}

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
set report $report_dir/[expr {$input eq "5_route" ? "route" : $input}]_drc.rpt
if {[file exists $report]} {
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

# The first functional round always repairs with its margins, later rounds only what fails.
# Nets that a round adds or changes have no extracted wires, and are timed on their pin loads
# until the next round: route-8's second round repaired to +1.0 ps and routed to -12.5 ps.
# Placement estimates for them stopped the incremental global route in setup repair (GRT-0703)
# in a trial, so each round is timed again on its own extraction.
read_spef $flow_dir/$input.spef
set first_round [expr {$mode eq "func" && $input eq "5_route"}]
if {[violations] || $first_round} {
    set before [snapshot]

    # The incremental global route starts ahead of every change, the skew trim's included, so that
    # it takes each net that a change makes or touches. Started after the trim (route-8), it left
    # three of the trim's nets without a guide, which the detailed router then skipped.
    global_route -start_incremental
    if {$first_round} {
        foreach port $clock_ports {
            trim_clock_skew $port $skew_trim_window $clock_delay_buffer $skew_trim_steps
        }
    }
    if {$mode eq "func"} {
        repair_design -slew_margin $design_slew_margin -cap_margin $design_cap_margin
        repair_timing -setup -setup_margin $setup_margin -repair_tns 100
    }
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent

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

    global_route -end_incremental
    set unguided [unguided_nets $block]
    if {[llength $unguided]} {
        error "eco: [llength $unguided] nets without a guide after the global route: [lrange $unguided 0 4]"
    }

    # Every signal wire goes and the router starts afresh on the guides, which the incremental
    # global route has brought up to date for the touched nets. Routed incrementally, the router
    # stopped three times on a pin whose net had kept its wire and found no access point left
    # (DRT-1231, on scan-enable, scan-in and data pins, near changed cells and far from them), and
    # each stop cost a whole pass. A whole global route in each round (route-9) gave every net new
    # guides, and its second round ended at -58.1 ps of setup, where route-8's, on kept guides,
    # ended at -12.5 ps from the same start.
    set destroyed 0
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr destroyed
        }
    }
    puts "eco: $mode reroutes all $destroyed routed nets, [llength $nets] of them touched or reported"
    if {[trunk_guides $block [trunk_nets $block $clock_ports] [lindex $clock_trunk_layers 0]]} {
        error "trunk guides left below [lindex $clock_trunk_layers 0] outside pin gcells"
    }
    set_thread_count $route_thread_count
    detailed_route -output_drc $report_dir/${output}_drc.rpt -verbose 1
    set_thread_count $thread_count
    global_connect
}
set open [unrouted_nets $block]
if {[llength $open]} {
    error "eco: [llength $open] nets left without a wire: [lrange $open 0 4]"
}
check_placement -verbose
write_db $flow_dir/$output.odb
extract $output
violations
