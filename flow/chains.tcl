# Scan chains stitched by location on the placed design
source flow/settings.tcl
source flow/kit.tcl
source flow/settings/chains.tcl
set_thread_count $thread_count

read_db $flow_dir/3_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc driver_of {net} {
    if {$net eq "NULL"} {
        return ""
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return $bterm
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# A net left without loads loses its driver, and so on back to the tie cell
proc remove_unloaded {net} {
    if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} {
        return
    }
    set driver [driver_of $net]
    if {$driver ne ""} {
        set inst [$driver getInst]
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        foreach input $inputs {
            remove_unloaded $input
        }
    }
    odb::dbNet_destroy $net
}

# Clock source of a pin, through buffers, inverters and clock gates
proc clock_source {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [driver_of [$iterm getNet]]
        if {$driver eq ""} {
            return ""
        }
        if {[string match *dbBTerm $driver]} {
            return [$driver getName]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set iterm [$inst findITerm CLK]
        } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
            set iterm [$inst findITerm A]
        } else {
            return ""
        }
    }
    return ""
}

# Scan flops by clock
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    set clock [clock_source [$inst findITerm CLK]]
    if {$clock eq ""} {
        error "no clock port found for [$inst getName]"
    }
    dict lappend flops $clock $inst
    set domain($inst) $clock
}
foreach clock [dict keys $flops] {
    if {![dict exists $scan_chains $clock]} {
        error "flops on $clock, which has no chains"
    }
    puts "chains: [llength [dict get $flops $clock]] flops on $clock"
}

# Crossing endpoints
# A flop fed through logic from a flop of the other clock must not end a chain, because
# scan_out would then show a synchroniser's first stage. Every cone into a flop of the smaller
# domains is walked back, and every cone out of them forward.
proc cone {start direction} {
    set found {}
    set seen [dict create]
    set queue [list $start]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {$net eq "NULL" || [dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {$direction eq "back" && ![$iterm isOutputSignal]} {
                continue
            }
            if {$direction eq "forward" && [$iterm isOutputSignal]} {
                continue
            }
            if {[string match SDF* [$master getName]] || [$master isBlock] || [string match ICG* [$master getName]]} {
                lappend found $inst
                continue
            }
            foreach other [$inst getITerms] {
                if {[$other getSigType] in {POWER GROUND}} {
                    continue
                }
                if {($direction eq "back" && [$other isInputSignal]) || ($direction eq "forward" && [$other isOutputSignal])} {
                    lappend queue [$other getNet]
                }
            }
        }
    }
    return $found
}
set largest ""
foreach clock [dict keys $flops] {
    if {$largest eq "" || [llength [dict get $flops $clock]] > [llength [dict get $flops $largest]]} {
        set largest $clock
    }
}
set crossing [dict create]
foreach clock [dict keys $flops] {
    if {$clock eq $largest} {
        continue
    }
    foreach inst [dict get $flops $clock] {
        foreach source [cone [[$inst findITerm D] getNet] back] {
            if {[info exists domain($source)] && $domain($source) ne $clock} {
                dict set crossing $inst 1
            }
        }
        foreach sink [cone [[$inst findITerm QN] getNet] forward] {
            if {[info exists domain($sink)] && $domain($sink) ne $clock} {
                dict set crossing $sink 1
            }
        }
    }
}
puts "chains: [dict size $crossing] flops take data from another clock"

# Reset endpoints
# A flop whose D is formed by a gate that reads a reset port (through buffers and inverters only)
# holds a known value after reset, so scan_out is known too when such a flop ends the chain.
proc reset_tree {net} {
    set nets [dict create]
    set queue [list $net]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {$net eq "NULL" || [dict exists $nets $net]} {
            continue
        }
        dict set nets $net 1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                foreach other [$inst getITerms] {
                    if {[$other isOutputSignal]} {
                        lappend queue [$other getNet]
                    }
                }
            }
        }
    }
    return $nets
}
set reset_nets [dict create]
foreach port $reset_ports {
    set reset_nets [dict merge $reset_nets [reset_tree [[$block findBTerm $port] getNet]]]
}
set reset_flops [dict create]
foreach clock [dict keys $flops] {
    foreach inst [dict get $flops $clock] {
        set driver [driver_of [[$inst findITerm D] getNet]]
        # through buffers that repair put on D
        for {set depth 0} {$depth < 8 && $driver ne "" && ![string match *dbBTerm $driver]} {incr depth} {
            set gate [$driver getInst]
            if {![regexp {^(BUF|HB)} [[$gate getMaster] getName]]} {
                break
            }
            set driver [driver_of [[$gate findITerm A] getNet]]
        }
        if {$driver eq "" || [string match *dbBTerm $driver]} {
            continue
        }
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal] && [dict exists $reset_nets [$iterm getNet]]} {
                dict set reset_flops $inst 1
                break
            }
        }
    }
}
puts "chains: [dict size $reset_flops] flops take a reset into D"

# Order by location
# Columns one step wide are walked north and south in turn from the west edge, and the walk is
# cut into chains of equal length, so each chain covers a band of columns.
set step [expr {round($scan_column_width * $dbu)}]
proc walk {insts step} {
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set column [expr {$x / $step}]
        set along [expr {$column % 2 ? -$y : $y}]
        lappend keyed [list $column $along $inst]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $item 2]
    }
    return $ordered
}

set scan_enable_net [[$block findBTerm $scan_enable_port] getNet]
set lengths {}
set ends {}
dict for {clock chain_ids} $scan_chains {
    set ordered [walk [dict get $flops $clock] $step]
    set count [llength $chain_ids]
    set total [llength $ordered]
    set first 0
    set chain_members [dict create]
    for {set index 0} {$index < $count} {incr index} {
        set last [expr {($index + 1) * $total / $count - 1}]
        dict set chain_members [lindex $chain_ids $index] [lrange $ordered $first $last]
        set first [expr {$last + 1}]
    }

    # The last flop takes a reset and no crossing. The nearest such flop before it moves to the
    # end, and a chain with none borrows the nearest one from the other chains of its clock.
    set ends_taken [dict create]
    set lacking {}
    dict for {chain members} $chain_members {
        set end [expr {[llength $members] - 1}]
        while {$end >= 0 && ([dict exists $crossing [lindex $members $end]]
                || ![dict exists $reset_flops [lindex $members $end]])} {
            incr end -1
        }
        if {$end < 0} {
            lappend lacking $chain
            continue
        }
        set moved [lindex $members $end]
        dict set chain_members $chain [concat [lreplace $members $end $end] [list $moved]]
        dict set ends_taken $moved 1
    }
    foreach chain $lacking {
        lassign [[lindex [dict get $chain_members $chain] end] getLocation] x y
        set best ""
        dict for {owner members} $chain_members {
            foreach inst $members {
                if {[dict exists $ends_taken $inst] || [dict exists $crossing $inst]
                        || ![dict exists $reset_flops $inst]} {
                    continue
                }
                lassign [$inst getLocation] ix iy
                set distance [expr {abs($ix - $x) + abs($iy - $y)}]
                if {$best eq "" || $distance < $best_distance} {
                    set best $inst
                    set best_owner $owner
                    set best_distance $distance
                }
            }
        }
        if {$best eq ""} {
            error "no flop of $clock that takes a reset and no crossing is left for chain $chain"
        }
        set members [dict get $chain_members $best_owner]
        set position [lsearch -exact $members $best]
        dict set chain_members $best_owner [lreplace $members $position $position]
        dict lappend chain_members $chain $best
        dict set ends_taken $best 1
        puts [format "chains: chain %d ends on %s from chain %d, %.1f um away" $chain [$best getName] \
            $best_owner [expr {$best_distance / double($dbu)}]]
    }

    foreach chain $chain_ids {
        set members [dict get $chain_members $chain]

        # Scan input port to the first SI, each QN to the next SI
        set port [$block findBTerm "$scan_in_port\[$chain\]"]
        set net [$port getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "$scan_in_port\[$chain\]"]
            $port connect $net
        }
        foreach inst $members {
            set si [$inst findITerm SI]
            if {[$si getNet] ne "NULL"} {
                error "SI of [$inst getName] is already connected"
            }
            $si connect $net
            set qn [$inst findITerm QN]
            set net [$qn getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
                $qn connect $net
            }
        }

        # Last QN to the scan output port, in place of the tie that held it low
        set port [$block findBTerm "$scan_out_port\[$chain\]"]
        set old [$port getNet]
        if {$old ne "NULL"} {
            $port disconnect
            remove_unloaded $old
        }
        $port connect $net
        dict set lengths $chain [llength $members]
        dict set ends $chain [[lindex $members end] getName]
    }
}

# A buffer on every scan port
# The chains reach the ports straight from a flop, and each port must meet a buffer first. The
# buffer starts at the pin and is legalised with the tree's cells.
set port_buffer_master [[ord::get_db] findMaster $scan_port_buffer]
foreach chain [dict keys $lengths] {
    foreach port_name [list "$scan_in_port\[$chain\]" "$scan_out_port\[$chain\]"] {
        set bterm [$block findBTerm $port_name]
        set net [$bterm getNet]
        set name [string map {[ _ ] {}} $port_name]
        set buffer [odb::dbInst_create $block $port_buffer_master ${name}_buffer]
        if {[$bterm getIoType] eq "INPUT"} {
            set inner [odb::dbNet_create $block ${name}_buffered]
            foreach iterm [$net getITerms] {
                $iterm disconnect
                $iterm connect $inner
            }
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $inner
        } else {
            $bterm disconnect
            set outer [odb::dbNet_create $block ${name}_port]
            $bterm connect $outer
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $outer
        }
        set box [[lindex [$bterm getBPins] 0] getBBox]
        $buffer setLocation [$box xMin] [expr {max([$box yMin], [[$block getCoreArea] yMin])}]
        $buffer setPlacementStatus PLACED
    }
}

# Chain table
set table [open $report_dir/scan_chains.txt w]
puts $table [format "%-6s %-8s %7s  %s" chain clock flops "last flop"]
foreach chain [lsort -integer [dict keys $lengths]] {
    foreach {clock chain_ids} $scan_chains {
        if {$chain in $chain_ids} {
            break
        }
    }
    puts $table [format "%-6d %-8s %7d  %s" $chain $clock [dict get $lengths $chain] [dict get $ends $chain]]
}
close $table
puts "chains: lengths [join [dict values $lengths] { }]"

write_db $flow_dir/4_1_chains.odb
