# Clock trunk guides
# The global router keeps a clock net to its clock layers only when it finds no register clock pin
# on it, and even then it ran stretches of some trunk nets on M4. The detailed router follows the
# guides, so each trunk net's guides below the trunk layers are cut back to the gcells of its pins,
# and every stretch it had there is offered on M5 and M6 instead. The router can still step
# sideways inside a pin's gcell, which the rule report counts.

set trunk_tree_cells {^(BUF|INV|CKINV|HB|ICG)}

# Nets that the clock ports reach through tree cells and that drive no register or macro
proc trunk_nets {block ports} {
    set level {}
    foreach port $ports {
        set bterm [$block findBTerm $port]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            error "trunk guides: no clock port $port"
        }
        set queue [list [$bterm getNet]]
        while {[llength $queue]} {
            set net [lindex $queue end]
            set queue [lrange $queue 0 end-1]
            if {[dict exists $level $net]} {
                continue
            }
            set trunk 1
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {[regexp $::trunk_tree_cells [[$inst getMaster] getName]]
                        && [[$iterm getMTerm] getName] in {A CLK}} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend queue [$output getNet]
                        }
                    }
                } else {
                    set trunk 0
                }
            }
            dict set level $net $trunk
        }
    }
    return [dict keys [dict filter $level value 1]]
}

# The gcell that holds a point, as {xl yl xh yh}
proc gcell_of {x y} {
    set i [lsearch -integer -sorted -bisect $::trunk_grid_x $x]
    set j [lsearch -integer -sorted -bisect $::trunk_grid_y $y]
    set i [expr {max($i, 0)}]
    set j [expr {max($j, 0)}]
    set xh [expr {$i + 1 < [llength $::trunk_grid_x] ? [lindex $::trunk_grid_x $i+1] : [$::trunk_die xMax]}]
    set yh [expr {$j + 1 < [llength $::trunk_grid_y] ? [lindex $::trunk_grid_y $j+1] : [$::trunk_die yMax]}]
    return [list [lindex $::trunk_grid_x $i] [lindex $::trunk_grid_y $j] $xh $yh]
}

# Rewrites the guides of the given trunk nets and returns the guide boxes left below the trunk
# layers outside the gcells of their pins, which must be none.
proc trunk_guides {block nets bottom} {
    set tech [$block getTech]
    set grid [$block getGCellGrid]
    set ::trunk_grid_x [lsort -integer -unique [$grid getGridX]]
    set ::trunk_grid_y [lsort -integer -unique [$grid getGridY]]
    set ::trunk_die [$block getDieArea]
    set bottom_level [[$tech findLayer $bottom] getRoutingLevel]
    set lower {}
    foreach layer [$tech getLayers] {
        if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] < $bottom_level} {
            lappend lower $layer
        }
    }
    set upper [list [$tech findLayer $bottom] [$tech findRoutingLayer [expr {$bottom_level + 1}]]]
    set via_layer [lindex $upper 1]

    set rewritten 0
    set moved 0
    set stray 0
    foreach net $nets {
        if {![llength [$net getGuides]]} {
            continue
        }
        set pin_cells {}
        foreach iterm [$net getITerms] {
            set box [$iterm getBBox]
            dict set pin_cells [gcell_of [$box xCenter] [$box yCenter]] 1
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            dict set pin_cells [gcell_of [$box xCenter] [$box yCenter]] 1
        }

        # Lower guides outside the pins' gcells move up
        set kept {}
        set lifted {}
        foreach guide [$net getGuides] {
            set layer [$guide getLayer]
            set box [$guide getBox]
            set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            if {[$layer getRoutingLevel] >= $bottom_level} {
                continue
            }
            if {[dict exists $pin_cells $rect]} {
                dict set kept [list [$layer getName] {*}$rect] 1
                continue
            }
            dict set lifted $rect 1
            odb::dbGuide_destroy $guide
            incr moved
        }
        if {![dict size $lifted]} {
            continue
        }
        incr rewritten

        # Each pin's gcell keeps a full stack up to the trunk layers
        set new {}
        dict for {rect -} $pin_cells {
            foreach layer $lower {
                if {![dict exists $kept [list [$layer getName] {*}$rect]]} {
                    set above [$tech findRoutingLayer [expr {[$layer getRoutingLevel] + 1}]]
                    dict set new [list $layer $above {*}$rect] 1
                }
            }
            dict set lifted $rect 1
        }
        dict for {rect -} $lifted {
            foreach layer $upper {
                dict set new [list $layer $via_layer {*}$rect] 1
            }
        }
        dict for {item -} $new {
            lassign $item layer above xl yl xh yh
            odb::dbGuide_create $net $layer $above [odb::new_Rect $xl $yl $xh $yh] 0
        }

        foreach guide [$net getGuides] {
            set box [$guide getBox]
            if {[[$guide getLayer] getRoutingLevel] < $bottom_level
                    && ![dict exists $pin_cells [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]} {
                incr stray
            }
        }
    }
    puts "trunk guides: [llength $nets] trunk nets, $rewritten rewritten, $moved lower guides lifted to\
        [join [lmap layer $upper {$layer getName}] { and }], $stray left below $bottom outside pin gcells"
    return $stray
}
