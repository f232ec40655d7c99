# Scan-enable tree of the clock gates
#
# A clock gate's clock arrives 130 to 150 ps before its registers' clocks, since it sits above
# their leaf level, so its SE pin has the shortest budget of all the scan-enable sinks. Repair after
# placement buffers scan_en as one net of about 20,800 sinks, up to six levels deep, and every ECO
# round's worst paths ran from scan_en into clock gates' SE pins. The clock gates therefore get a
# tree of their own from the port buffer: leaf buffers at the centres of location clusters of
# gates, mid buffers at the centres of clusters of leaf buffers, and one root buffer beside the
# port buffer. The registers' SE pins stay on the tree that repair built.
#
# Sourced by the placement stage after its electrical repair, before legalisation.

proc scan_tree_center {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Clusters of points by k-means on the Manhattan distance, started from points spread evenly in
# x. Returns the cluster centres and, for each, the indices of its points.
proc scan_tree_clusters {points count} {
    set total [llength $points]
    set sorted [lsort -integer -index 0 $points]
    set centres {}
    for {set i 0} {$i < $count} {incr i} {
        lappend centres [lindex $sorted [expr {int(($i + 0.5) * $total / $count)}]]
    }
    for {set pass 0} {$pass < 30} {incr pass} {
        set groups [lrepeat $count {}]
        set index 0
        foreach point $points {
            lassign $point x y
            set best 0
            set best_distance 1e30
            set cluster 0
            foreach centre $centres {
                set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
                if {$distance < $best_distance} {
                    set best_distance $distance
                    set best $cluster
                }
                incr cluster
            }
            lset groups $best [concat [lindex $groups $best] $index]
            incr index
        }
        set moved {}
        foreach centre $centres group $groups {
            if {![llength $group]} {
                lappend moved $centre
                continue
            }
            set sum_x 0
            set sum_y 0
            foreach i $group {
                incr sum_x [lindex $points $i 0]
                incr sum_y [lindex $points $i 1]
            }
            lappend moved [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
        }
        if {$moved eq $centres} {
            break
        }
        set centres $moved
    }
    return [list $centres $groups]
}

set scan_tree_index 0
proc scan_tree_buffer {block master_name x y} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "scan tree: no cell $master_name"
    }
    while {[$block findInst scan_tree_buf_$::scan_tree_index] ne "NULL"
           || [$block findNet scan_tree_net_$::scan_tree_index] ne "NULL"} {
        incr ::scan_tree_index
    }
    set index $::scan_tree_index
    set inst [odb::dbInst_create $block $master scan_tree_buf_$index]
    set net [odb::dbNet_create $block scan_tree_net_$index]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm Y] connect $net
    return [list $inst $net]
}

proc build_scan_tree {block port gate_pattern leaf_cell leaf_fanout mid_cell mid_fanout root_cell} {
    set sinks {}
    foreach inst [$block getInsts] {
        if {[string match $gate_pattern [[$inst getMaster] getName]]} {
            set se [$inst findITerm SE]
            if {$se ne "NULL" && [$se getNet] ne "NULL"} {
                lappend sinks $se
            }
        }
    }
    if {![llength $sinks]} {
        error "scan tree: no clock gate with a connected SE pin"
    }

    # The port buffer, which the root buffer joins
    set port_net [[$block findBTerm $port] getNet]
    set port_loads {}
    foreach iterm [$port_net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend port_loads $iterm
        }
    }
    if {[llength $port_loads] != 1 || ![string match BUF* [[[[lindex $port_loads 0] getInst] getMaster] getName]]} {
        error "scan tree: $port does not drive exactly one port buffer"
    }
    set port_buffer [[lindex $port_loads 0] getInst]
    set root_input [[$port_buffer findITerm Y] getNet]

    # Leaf buffers
    set points {}
    foreach se $sinks {
        lappend points [scan_tree_center $se]
    }
    lassign [scan_tree_clusters $points [expr {int(ceil([llength $sinks] / double($leaf_fanout)))}]] centres groups
    set leaves {}
    set old_nets {}
    foreach centre $centres group $groups {
        if {![llength $group]} {
            continue
        }
        lassign [scan_tree_buffer $block $leaf_cell {*}$centre] inst net
        foreach i $group {
            set se [lindex $sinks $i]
            dict set old_nets [$se getNet] 1
            $se disconnect
            $se connect $net
        }
        lappend leaves $inst
    }

    # Mid buffers
    set points {}
    foreach inst $leaves {
        lappend points [scan_tree_center [$inst findITerm A]]
    }
    lassign [scan_tree_clusters $points [expr {int(ceil([llength $leaves] / double($mid_fanout)))}]] centres groups
    set mids {}
    foreach centre $centres group $groups {
        if {![llength $group]} {
            continue
        }
        lassign [scan_tree_buffer $block $mid_cell {*}$centre] inst net
        foreach i $group {
            [[lindex $leaves $i] findITerm A] connect $net
        }
        lappend mids $inst
    }

    # Root beside the port buffer
    lassign [$port_buffer getLocation] x y
    lassign [scan_tree_buffer $block $root_cell [expr {$x + [[$port_buffer getMaster] getWidth]}] $y] root root_net
    [$root findITerm A] connect $root_input
    foreach inst $mids {
        [$inst findITerm A] connect $root_net
    }

    # Buffers of the old tree that drive nothing any more
    set removed 0
    set nets [dict keys $old_nets]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            if {[llength [$net getITerms]] != 1 || [llength [$net getBTerms]]} {
                continue
            }
            set driver [[lindex [$net getITerms] 0] getInst]
            if {![string match BUF* [[$driver getMaster] getName]]} {
                continue
            }
            set input [[$driver findITerm A] getNet]
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $net
            incr removed
            if {$input ne "NULL" && $input ni $next} {
                lappend next $input
            }
        }
        set nets $next
    }
    puts "scan tree: [llength $sinks] clock-gate SE pins, [llength $leaves] leaf, [llength $mids] mid and 1 root\
buffers, $removed buffers of the old tree removed"
}
