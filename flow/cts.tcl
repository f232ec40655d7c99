# Clock trees, then setup and hold repair at both corners in the functional mode
source flow/settings.tcl
source flow/kit.tcl
source flow/settings/cts.tcl
source flow/corners.tcl
set_thread_count $thread_count

read_kit_corners
read_db $flow_dir/4_1_chains.odb
read_mode func
source $rc_tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use
source flow/rules.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Register files off the tree
# The builder would give the macros a tree of their own, clocked well before the flops that
# feed them. Their clock pins join the register tree after it is built instead.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set roots {}
    foreach pin $macro_clock_pins {
        set iterm [$inst findITerm $pin]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            error "[$inst getName]/$pin has no clock"
        }
        lappend roots [$net getName]
        $iterm disconnect
    }
    if {[llength [lsort -unique $roots]] != 1} {
        error "[$inst getName] has its clock pins on different nets"
    }
    lappend macro_clocks [list $inst [lindex $roots 0]]
}

# Clock gates at a stronger size
# The RTL instantiates the smallest gate. Driving the root of its gated tree, which the builder
# places at the middle of the gate's registers, it gave 238 ps of slew and 136 ps of delay.
set gate_master [[ord::get_db] findMaster $clock_gate_cell]
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        $inst swapMaster $gate_master
    }
}

# Trees
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -apply_ndr $clock_ndr \
    -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter -repair_clock_nets

write_db $flow_dir/4_2_tree.odb

# Root net of a leaf, through buffers
proc root_of {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
            return $net
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return $net
}

# Long gated leaves split by location
# On the small trees behind clock gates the builder clusters nothing, so one leaf buffer can drive
# flops 50 um apart, and those leaves broke the clock slew limit. Each such leaf keeps its level: a
# copy of its buffer drives every group of flops beyond the cluster diameter, and every leaf buffer
# moves to the middle of its group. The register tree is left as built, since its skew is set by the
# register-file leaves.
set leaf_span [expr {round($clock_cluster_diameter * $dbu)}]
proc location_groups {iterms span} {
    set xs {}
    set ys {}
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$dx + $dy <= $span || [llength $iterms] < 2} {
        return [list $iterms]
    }
    set axis [expr {$dx >= $dy ? 0 : 1}]
    set sorted [lsort -command [list compare_location $axis] $iterms]
    set half [expr {[llength $sorted] / 2}]
    return [concat [location_groups [lrange $sorted 0 $half-1] $span] \
        [location_groups [lrange $sorted $half end] $span]]
}
proc compare_location {axis a b} {
    set pa [lindex [[$a getInst] getLocation] $axis]
    set pb [lindex [[$b getInst] getLocation] $axis]
    return [expr {$pa < $pb ? -1 : ($pa > $pb ? 1 : 0)}]
}
proc group_middle {group} {
    set sx 0
    set sy 0
    foreach iterm $group {
        lassign [[$iterm getInst] getLocation] x y
        incr sx $x
        incr sy $y
    }
    return [list [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]]
}
set split_leaves 0
set leaf_copies 0
set folded_dummies 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver ""
    set sinks {}
    set others 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[$iterm isInputSignal]} {
            set inst [$iterm getInst]
            if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
                lappend sinks $iterm
            } elseif {[llength [lmap output [$inst getITerms] {expr {[$output isOutputSignal]
                    && [$output getNet] ne "NULL" ? 1 : [continue]}}]]} {
                incr others
            } else {
                lappend sinks $iterm
            }
        }
    }
    # A net that also feeds buffers of the level below is not a leaf. The builder's dummy loads,
    # which drive nothing, go with the flops nearest to them.
    if {$driver eq "" || $others > 0 || ![llength $sinks]
            || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    set gate ""
    foreach iterm [[root_of $net] getITerms] {
        if {[$iterm isOutputSignal]} {
            set gate [[$iterm getInst] getMaster]
        }
    }
    if {$gate eq "" || ![string match ICG* [$gate getName]]} {
        continue
    }
    set groups [location_groups $sinks $leaf_span]
    # A group of dummy loads alone would leave a leaf that clocks nothing, so it joins the
    # group of flops whose middle is nearest.
    set flop_groups {}
    set dummy_groups {}
    foreach group $groups {
        set flops 0
        foreach iterm $group {
            if {[regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
                incr flops
            }
        }
        lappend [expr {$flops ? "flop_groups" : "dummy_groups"}] $group
    }
    if {![llength $flop_groups]} {
        continue
    }
    foreach group $dummy_groups {
        lassign [group_middle $group] dx dy
        set best -1
        set nearest 0
        set index 0
        foreach flop_group $flop_groups {
            lassign [group_middle $flop_group] fx fy
            set distance [expr {abs($fx - $dx) + abs($fy - $dy)}]
            if {$best < 0 || $distance < $best} {
                set best $distance
                set nearest $index
            }
            incr index
        }
        lset flop_groups $nearest [concat [lindex $flop_groups $nearest] $group]
        incr folded_dummies
    }
    set groups $flop_groups
    set buffer [$driver getInst]
    set feed [[$buffer findITerm A] getNet]
    lassign [$buffer getLocation] bx by
    # The buffer keeps the group nearest to it.
    set nearest 0
    set best -1
    set index 0
    foreach group $groups {
        foreach iterm $group {
            lassign [[$iterm getInst] getLocation] x y
            set distance [expr {abs($x - $bx) + abs($y - $by)}]
            if {$best < 0 || $distance < $best} {
                set best $distance
                set nearest $index
            }
        }
        incr index
    }
    if {[llength $groups] > 1} {
        incr split_leaves
    }
    set index 0
    foreach group $groups {
        set sx 0
        set sy 0
        foreach iterm $group {
            lassign [[$iterm getInst] getLocation] x y
            incr sx $x
            incr sy $y
        }
        set cx [expr {$sx / [llength $group]}]
        set cy [expr {$sy / [llength $group]}]
        if {$index == $nearest} {
            $buffer setLocation $cx $cy
        } else {
            incr leaf_copies
            set copy [odb::dbInst_create $block [$buffer getMaster] [$buffer getName]_split$index]
            set out [odb::dbNet_create $block [$net getName]_split$index]
            $out setSigType CLOCK
            [$copy findITerm A] connect $feed
            [$copy findITerm Y] connect $out
            foreach iterm $group {
                $iterm disconnect
                $iterm connect $out
            }
            $copy setLocation $cx $cy
            $copy setPlacementStatus PLACED
        }
        incr index
    }
}
puts "cts: $split_leaves leaves split by location, $leaf_copies leaf buffer copies,\
    $folded_dummies groups of dummy loads alone joined to the nearest flops"

# Flops on a branch net
# The builder can hang a flop on a net that also feeds the buffers of the level below, where it
# sees the long branch wire: one such flop had 79.7 ps of clock slew at TT against a limit of 60.
# Those flops get a leaf buffer of their own at their middle, fed from the branch, so that they
# sit at the leaf level like every other flop of the tree.
set leaf_master [[ord::get_db] findMaster [lindex $clock_buffers 0]]
set branch_leaves 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver ""
    set flops {}
    set buffers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[$iterm isInputSignal]} {
            set master [[[$iterm getInst] getMaster] getName]
            if {[regexp {^(SDF|DFF)} $master]} {
                lappend flops $iterm
            } elseif {[regexp {^(BUF|ICG)} $master]} {
                incr buffers
            }
        }
    }
    if {$driver eq "" || !$buffers || ![llength $flops]
            || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    incr branch_leaves
    set name [string map {/ _ . _ \\ {} [ _ ] _} [$net getName]]
    set buffer [odb::dbInst_create $block $leaf_master clkbuf_branch_$name]
    set out [odb::dbNet_create $block clknet_branch_$name]
    $out setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out
    foreach iterm $flops {
        $iterm disconnect
        $iterm connect $out
    }
    lassign [group_middle $flops] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "cts: [llength $flops] flops on branch [$net getName] moved to leaf buffer [$buffer getName]"
}
puts "cts: $branch_leaves branch nets with flops given a leaf buffer"

# Leaf nets of each root net, found from the flops' clock pins back to the root without a gate
set leaves {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {[dict exists $leaves $net]} {
        continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver ne "" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
        dict set leaves $net [list [[root_of $net] getName] [$driver getInst]]
    }
}

# Each register file gets a leaf buffer of its own beside its clock pins, fed from the net that
# feeds the nearest leaf buffer of its root. Two macro clock pins load a leaf net like a dozen
# flops, and a shared leaf 40 um or more away clocked them 300 ps late.
set macro_buffer_master [[ord::get_db] findMaster $macro_clock_buffer]
foreach item $macro_clocks {
    lassign $item inst root
    lassign [[$inst findITerm [lindex $macro_clock_pins 0]] getAvgXY] found x y
    set best ""
    set best_distance 0
    dict for {net leaf} $leaves {
        lassign $leaf leaf_root buffer
        if {$leaf_root ne $root} {
            continue
        }
        lassign [$buffer getLocation] bx by
        set distance [expr {abs($bx - $x) + abs($by - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $buffer
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no leaf buffer of $root for [$inst getName]"
    }
    set name [string map {/ _ . _ \\ {} [ _ ] _} [$inst getName]]
    set buffer [odb::dbInst_create $block $macro_buffer_master clkbuf_macro_$name]
    set net [odb::dbNet_create $block clknet_macro_$name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$best findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    foreach pin $macro_clock_pins {
        [$inst findITerm $pin] connect $net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts [format "cts: %s fed beside %s, %.1f um away" [$buffer getName] [$best getName] \
        [expr {$best_distance / double($dbu)}]]
}
detailed_placement

# Constraints again, with propagated clocks and port budgets from the built trees
set ::clock_tree_built 1
read_mode func
estimate_parasitics -placement

# rx_clk delayed to the core_clk mean
# In shift both clock ports carry the tester's one clock in phase, so any difference of the two
# insertion delays is hold lost on every crossing. The rx_clk tree is much smaller, so a chain
# of buffers at its root makes up the difference: one pass to learn the buffer's delay, one to
# finish.
proc delay_root {port count} {
    set bterm [$::block findBTerm $port]
    set net [$bterm getNet]
    set sinks [$net getITerms]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [$box xMin]
    set y [$box yMin]
    set master [[ord::get_db] findMaster $::clock_delay_buffer]
    set feed $net
    for {set step 0} {$step < $count} {incr step} {
        set index [incr ::delay_buffers]
        set buffer [odb::dbInst_create $::block $master clkdelay_${port}_$index]
        set out [odb::dbNet_create $::block clknet_delay_${port}_$index]
        $out setSigType CLOCK
        [$buffer findITerm A] connect $feed
        [$buffer findITerm Y] connect $out
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set feed $out
    }
    foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $feed
    }
}
set delay_buffers 0
set core_mean [mean_clock_arrival core_clk slow]
set rx_mean [mean_clock_arrival rx_clk slow]
set first [expr {int(($core_mean - $rx_mean) / $clock_delay_guess)}]
if {$first > 0} {
    delay_root rx_clk $first
    estimate_parasitics -placement
    set step_delay [expr {([mean_clock_arrival rx_clk slow] - $rx_mean) / $first}]
    set rest [expr {round(($core_mean - [mean_clock_arrival rx_clk slow]) / $step_delay)}]
    if {$rest > 0} {
        delay_root rx_clk $rest
        estimate_parasitics -placement
    }
    puts [format "cts: %d buffers at the rx_clk root, mean arrival %.1f ps against %.1f ps on core_clk" \
        [expr {$first + max($rest, 0)}] [mean_clock_arrival rx_clk slow] [mean_clock_arrival core_clk slow]]
}

# Early gated trees delayed
# The builder balances the small trees behind clock gates only coarsely, and the earliest of them
# came 80 ps or more before the latest register-file clock pins. Each gated tree whose earliest
# register lies more than the window before the latest sink gets a delay buffer at its clock
# gate, here, where placement and the repairs below take the buffers in, so that the routed
# design needs no trim.
source flow/skew_trim.tcl
foreach port $clock_ports {
    trim_clock_skew $port $cts_skew_window $clock_delay_buffer $skew_trim_steps
}
detailed_placement
report_clock_skew
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
write_db $flow_dir/4_3_func.odb

# Summary for the log
estimate_parasitics -placement
report_clock_skew
report_design_area
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
