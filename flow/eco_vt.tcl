# Last setup misses of the routed design mended by threshold swaps alone
# A swap between the kit's R, L and SL flavours of a cell keeps its outline and pins, so the wires
# and their extracted parasitics stay as routed and nothing is routed again. A round of the ECO
# instead routes every net again from its guides, and on route-14 each round's routing moved
# setup by 25 to 50 ps from the estimates it was repaired on.
source flow/settings.tcl
source flow/kit.tcl
source flow/corners.tcl
set_thread_count $thread_count

# Setup margin of the swaps. The swaps change no wire, so the margin only covers the difference
# between this session's timing and the sign-off's (0.7 ps on route-13).
set vt_swap_setup_margin 5
set input $::env(INPUT)
set output $::env(OUTPUT)

read_kit_corners
read_db $flow_dir/$input.odb
source $rc_tcl
source flow/settings/cts.tcl
# Placement estimates first, so that the repair re-estimates the nets of a swapped cell rather than
# asking the global router, which holds no routes here and crashed on the first swap.
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
read_spef $flow_dir/$input.spef
set ::clock_tree_built 1
set block [ord::get_db_block]

proc outline {master} {
    set pins {}
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend pins [list [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return [list [$master getWidth] [$master getHeight] [lsort $pins]]
}

read_mode func
set setup [sta::worst_slack -max]
puts [format "vt swap: worst setup %.1f ps at the start, %d endpoints failing" $setup [sta::endpoint_violation_count max]]
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [$inst getMaster]
}
if {$setup < 0} {
    # The global router's callbacks follow every swap, and without an incremental session open
    # the first swap crashed them. The wires stay as they are.
    global_route -start_incremental
    repair_timing -setup -sequence vt_swap -setup_margin $vt_swap_setup_margin
    global_route -end_incremental
}
# The wires are as routed, so every net's extracted parasitics hold again after the swaps.
estimate_parasitics -placement
read_spef $flow_dir/$input.spef
set swapped 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        error "vt swap: $name is new, the repair may only swap flavours"
    }
    set old [dict get $before $name]
    if {$old ne [$inst getMaster]} {
        if {[outline $old] ne [outline [$inst getMaster]]} {
            error "vt swap: $name went from [$old getName] to [[$inst getMaster] getName], another outline"
        }
        incr swapped
    }
}
if {[llength [$block getInsts]] != [dict size $before]} {
    error "vt swap: the repair removed cells"
}
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts [format "vt swap: %d cells swapped, worst setup %.1f ps, worst hold %.1f ps in func" $swapped $setup $hold]
if {$setup < 0 || $hold < 0} {
    error "vt swap: timing still fails after the swaps"
}
# Only the functional mode is timed here: the swaps make cells faster on functional setup paths,
# and the sign-off times hold in both modes.
write_db $flow_dir/$output.odb
