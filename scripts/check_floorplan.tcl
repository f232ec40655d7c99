# Floorplan and scan check of a placed database against the flow settings
source flow/settings.tcl
source flow/kit.tcl

set database $flow_dir/3_place.odb
if {[info exists ::env(CHECK_DB)]} {
    set database $::env(CHECK_DB)
}
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

set passed 0
set failed 0
proc verdict {name ok detail} {
    if {$ok} {
        puts "PASS $name: $detail"
        incr ::passed
    } else {
        puts "FAIL $name: $detail"
        incr ::failed
    }
}
proc um {value} {
    return [format %.3f [expr {$value / double($::dbu)}]]
}
proc overlaps {a b} {
    return [expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2]
        && [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}]
}

# Outline
set die_width [$die dx]
set die_height [$die dy]
verdict outline [expr {abs($die_width - $aspect_ratio * $die_height) <= 1}] \
    "die [um $die_width] x [um $die_height] um"

# Starting utilisation, from the cell area that the floorplan was sized with
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight]}]
    } elseif {[$master isCore]} {
        lappend cells $inst
    }
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set sized [odb::dbDoubleProperty_find $block starting_cell_area]
if {$sized eq "NULL"} {
    verdict utilisation 0 "the database does not record the cell area it was sized with"
} else {
    set start [expr {100.0 * ([$sized getValue] * $dbu * $dbu + $macro_area) / $core_area}]
    if {[info exists frozen_core_steps]} {
        # A held outline was solved for the netlist of the RTL freeze, so here it is checked for
        # its size, and the netlist's own starting utilisation is judged by the utilisation check
        # of the final database.
        set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
        set steps [expr {double([$core dy]) / (8 * $row_height)}]
        verdict outline_held [expr {abs($steps - $frozen_core_steps) < 0.01}] \
            [format "core %.2f steps of eight rows, %d held since RTL freeze" $steps $frozen_core_steps]
        puts [format "NOT JUDGED utilisation: %.1f%% at the floorplan against %.1f%%, judged by the utilisation check of the final database" \
            $start $utilisation_pct]
    } else {
        verdict utilisation [expr {abs($start - $utilisation_pct) <= 1.0}] \
            [format "%.1f%% at the floorplan against %.1f%%" $start $utilisation_pct]
    }
}

# Macro orientation and legality
set bad {}
set grid [$tech getManufacturingGrid]
foreach inst $macros {
    set box [$inst getBBox]
    if {[$inst getOrient] ni {R0 MY} || ![$inst isFixed]
        || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]
        || [$box xMin] % $grid || [$box yMin] % $grid} {
        lappend bad "[$inst getName] [$inst getOrient] at ([um [$box xMin]], [um [$box yMin]])"
    }
}
verdict macro_orientation [expr {[llength $macros] == 20 && ![llength $bad]}] \
    "[llength $macros] macros, R0 or MY, fixed, inside the core, on grid[expr {[llength $bad] ? {: } : {}}][join [lrange $bad 0 3] {, }]"

set boxes {}
foreach inst $macros {
    set box [$inst getBBox]
    lappend boxes [list [$inst getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [$inst getOrient]]
}
set bad {}
foreach a $boxes {
    foreach b $boxes {
        if {[lindex $a 0] < [lindex $b 0] && [overlaps [lindex $a 1] [lindex $b 1]]} {
            lappend bad "[lindex $a 0] and [lindex $b 0]"
        }
    }
}
verdict macro_overlap [expr {![llength $bad]}] "[llength $bad] overlapping pairs [join [lrange $bad 0 3] {, }]"

# Macro rows
foreach {group pattern} $macro_groups {
    set members($group) {}
}
foreach entry $boxes {
    foreach {group pattern} $macro_groups {
        if {[string match $pattern [lindex $entry 0]]} {
            lappend members($group) $entry
            break
        }
    }
}
set bad {}
foreach {group count} $macro_group_size {
    if {[llength $members($group)] != $count} {
        lappend bad "$group has [llength $members($group)] of $count"
    }
    foreach entry $members($group) {
        lassign [lindex $entry 1] x1 y1 x2 y2
        if {$group eq "context" && $y1 != [$core yMin]} {
            lappend bad "[lindex $entry 0] off the south edge"
        }
        if {$group ne "context" && $y2 != [$core yMax]} {
            lappend bad "[lindex $entry 0] off the north edge"
        }
    }
}
verdict macro_rows [expr {![llength $bad]}] \
    "base and bitmap flush north, context flush south[expr {[llength $bad] ? {: } : {}}][join [lrange $bad 0 3] {, }]"

# Back-to-back pairs and pin channels
set bad {}
set channel [expr {round($pin_channel * $dbu)}]
foreach entry $boxes {
    lassign $entry name box orient
    lassign $box x1 y1 x2 y2
    if {$orient eq "R0"} {
        set strip [list [expr {$x1 - $channel}] $y1 $x1 $y2]
        set back [list $x2 $y1 [expr {$x2 + 1}] $y2]
    } else {
        set strip [list $x2 $y1 [expr {$x2 + $channel}] $y2]
        set back [list [expr {$x1 - 1}] $y1 $x1 $y2]
    }
    if {[lindex $strip 0] < [$core xMin] || [lindex $strip 2] > [$core xMax]} {
        lappend bad "$name channel leaves the core"
    }
    set partner 0
    foreach other $boxes {
        if {[lindex $other 0] eq $name} {
            continue
        }
        if {[overlaps $strip [lindex $other 1]]} {
            lappend bad "$name channel holds [lindex $other 0]"
        }
        if {[overlaps $back [lindex $other 1]] && [lindex $other 2] ne $orient} {
            set partner 1
        }
    }
    if {!$partner} {
        lappend bad "$name has no back-to-back partner"
    }
}
verdict macro_channels [expr {![llength $bad]}] \
    "[um $channel] um free at every pin edge, pairs back to back[expr {[llength $bad] ? {: } : {}}][join [lrange $bad 0 3] {, }]"

# ACK gap: the widest space in the north row, with base banks on both sides
set north [lsort -integer -index {1 0} [concat $members(base) $members(bitmap)]]
set widest 0
set gap_lx 0
set gap_ux 0
set sides {}
for {set i 1} {$i < [llength $north]} {incr i} {
    set west [lindex $north [expr {$i - 1}]]
    set east [lindex $north $i]
    set space [expr {[lindex $east 1 0] - [lindex $west 1 2]}]
    if {$space > $widest} {
        set widest $space
        set gap_lx [lindex $west 1 2]
        set gap_ux [lindex $east 1 0]
        set sides [list [lindex $west 0] [lindex $east 0]]
    }
}
set north_end [lindex $north end 1 2]
set base_pattern [dict get $macro_groups base]
verdict ack_gap [expr {$widest >= round(($ack_gap + 2 * $pin_channel) * $dbu)
    && [string match $base_pattern [lindex $sides 0]] && [string match $base_pattern [lindex $sides 1]]}] \
    "[um $widest] um between [join $sides { and }]"

# Pins: side and layer of every port
set pin_plan {
    wr_*       west  M4
    desc_*     east  M4
    ack_*      gap   M5
    rx_*       gap   M5
    cpl_*      corner M5
    core_*     south M5
    scan_*     south M5
}
set bad {}
set checked 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    set plan ""
    foreach {pattern side layer} $pin_plan {
        if {[string match $pattern $name]} {
            set plan [list $side $layer]
            break
        }
    }
    set pins [$bterm getBPins]
    if {$plan eq "" || [llength $pins] != 1} {
        lappend bad "$name has no planned place"
        continue
    }
    lassign $plan side layer
    set shapes [[lindex $pins 0] getBoxes]
    set box [lindex $shapes 0]
    set at ""
    if {[$box xMin] == [$die xMin]} {
        set at west
    } elseif {[$box xMax] == [$die xMax]} {
        set at east
    } elseif {[$box yMax] == [$die yMax]} {
        set at north
    } elseif {[$box yMin] == [$die yMin]} {
        set at south
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set ok [expr {[[$box getTechLayer] getName] eq $layer}]
    switch $side {
        gap {
            set ok [expr {$ok && $at eq "north" && $x > $gap_lx && $x < $gap_ux}]
        }
        corner {
            set ok [expr {$ok && $at eq "north" && $x > $north_end}]
        }
        default {
            set ok [expr {$ok && $at eq $side}]
        }
    }
    if {!$ok} {
        lappend bad "$name on [[$box getTechLayer] getName] at the $at edge"
    }
    incr checked
}
verdict pins [expr {$checked > 0 && ![llength $bad]}] \
    "$checked signal pins on their planned edge and layer[expr {[llength $bad] ? {: } : {}}][join [lrange $bad 0 3] {, }]"

set bad {}
foreach net {VDD VSS} {
    set bterm [$block findBTerm $net]
    if {$bterm eq "NULL"} {
        lappend bad "$net has no pin"
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] ne "M9"} {
                lappend bad "$net pin on [[$box getTechLayer] getName]"
            }
        }
    }
}
verdict supply_pins [expr {![llength $bad]}] "VDD and VSS pins on M9 [join [lrange $bad 0 3] {, }]"

# Padding and macro keep-out
set site_width 0
foreach lib [[ord::get_db] getLibs] {
    if {[$lib findSite $site] ne "NULL"} {
        set site_width [[$lib findSite $site] getWidth]
    }
}
set padded_masters {}
set rows {}
foreach inst $cells {
    set master [$inst getMaster]
    set name [$master getName]
    if {![dict exists $padded_masters $name]} {
        set signal_pins 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signal_pins
            }
        }
        dict set padded_masters $name [expr {$signal_pins >= $padding_min_signal_pins || [string match SDF* $name]}]
    }
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [dict get $padded_masters $name] [$inst getName]]
}
set padded 0
set bad {}
dict for {y row} $rows {
    set row [lsort -integer -index 0 $row]
    for {set i 0} {$i < [llength $row]} {incr i} {
        lassign [lindex $row $i] x1 x2 is_padded name
        if {!$is_padded} {
            continue
        }
        incr padded
        if {$i > 0 && $x1 - [lindex $row [expr {$i - 1}] 1] < $padding_sites * $site_width} {
            lappend bad "$name west"
        }
        if {$i < [llength $row] - 1 && [lindex $row [expr {$i + 1}] 0] - $x2 < $padding_sites * $site_width} {
            lappend bad "$name east"
        }
    }
}
verdict padding [expr {$padded > 0 && ![llength $bad]}] \
    "$padded padded cells, [llength $bad] sides without a free site [join [lrange $bad 0 3] {, }]"

set halo [expr {round($macro_halo * $dbu)}]
set bad {}
foreach entry $boxes {
    lassign [lindex $entry 1] x1 y1 x2 y2
    set keepout [list [expr {$x1 - $halo}] [expr {$y1 - $halo}] [expr {$x2 + $halo}] [expr {$y2 + $halo}]]
    dict for {y row} $rows {
        if {$y >= [lindex $keepout 3] || $y < [lindex $keepout 1] - 2 * $halo} {
            continue
        }
        foreach cell $row {
            set box [[$block findInst [lindex $cell 3]] getBBox]
            if {[overlaps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $keepout]} {
                lappend bad "[lindex $cell 3] by [lindex $entry 0]"
            }
        }
    }
}
verdict macro_keepout [expr {![llength $bad]}] "no cell within [um $halo] um of a macro [join [lrange $bad 0 3] {, }]"

# Routing layers
set level(M1) 1
foreach layer {M2 M3 M4 M5 M6 M7 M8 M9} {
    set level($layer) [[$tech findLayer $layer] getRoutingLevel]
}
verdict routing_layers [expr {$level([lindex $signal_layers 1]) <= $level(M7)
    && $clock_trunk_layers eq {M5 M7} && $pin_layers eq {M4 M5}}] \
    "signals [join $signal_layers -], clock trunks [join $clock_trunk_layers -], pins [join $pin_layers { and }]"

set high 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
        continue
    }
    foreach shape [[$net getWire] getShapes] {
        if {[$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getRoutingLevel] > $level(M7)} {
            incr high
        }
    }
}
verdict signal_wiring [expr {$high == 0}] "$high signal wire shapes above M7"

# Reserved tracks and the south band
set reserved [$tech findLayer $reserved_track_layer]
set band [$tech findLayer $south_band_layer]
set band_top [expr {[$die yMin] + round($south_band_height * $dbu)}]
set blocked {}
set band_blocked 0
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $reserved && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
        dict set blocked [expr {([$box xMin] + [$box xMax]) / 2}] 1
    }
    if {[$box getTechLayer] eq $band && [$box xMin] <= [$die xMin] && [$box xMax] >= [$die xMax]
        && [$box yMin] <= [$die yMin] && [$box yMax] >= $band_top} {
        set band_blocked 1
    }
}
set missing 0
set tracks 0
set index 0
set reserved_x {}
foreach x [[$block findTrackGrid $reserved] getGridX] {
    if {$index % $reserved_track_step == 0 && $x > [$die xMin] && $x < [$die xMax]} {
        incr tracks
        lappend reserved_x $x
        if {![dict exists $blocked $x]} {
            incr missing
        }
    }
    incr index
}
verdict reserved_tracks [expr {$tracks > 0 && $missing == 0}] \
    "$tracks of every $reserved_track_step $reserved_track_layer tracks blocked over the die height, $missing missing"
verdict south_band [expr {$band_blocked}] "$south_band_layer blocked across the die up to [um $band_top] um"

set half [expr {[$reserved getWidth] / 2}]
set on_reserved 0
set in_band 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                continue
            }
            if {[$box getTechLayer] eq $band && [$box yMin] < $band_top} {
                incr in_band
            }
            if {[$box getTechLayer] eq $reserved} {
                foreach x $reserved_x {
                    if {[$box xMin] < $x + $half && [$box xMax] > $x - $half} {
                        incr on_reserved
                    }
                }
            }
        }
    }
}
verdict grid_clearance [expr {$on_reserved == 0 && $in_band == 0}] \
    "$on_reserved supply shapes on reserved tracks, $in_band $south_band_layer supply shapes in the band"

# Scan
set plain {}
set scan_flops 0
set gates 0
set off_enable {}
proc enable_source {iterm} {
    for {set depth 0} {$depth < 20} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set kind [[[$driver getInst] getMaster] getName]
        if {![string match BUF* $kind] && ![string match HB* $kind]} {
            return ""
        }
        set iterm [[$driver getInst] findITerm A]
    }
    return ""
}
set open_si 0
foreach inst $cells {
    set name [[$inst getMaster] getName]
    if {[string match DFF* $name]} {
        lappend plain [$inst getName]
    }
    if {[string match SDF* $name] || [string match ICG* $name]} {
        if {[string match SDF* $name]} {
            incr scan_flops
            if {[[$inst findITerm SI] getNet] eq "NULL"} {
                incr open_si
            }
        } else {
            incr gates
        }
        if {[enable_source [$inst findITerm SE]] ne $scan_enable_port} {
            lappend off_enable [$inst getName]
        }
    }
}
verdict scan_flops [expr {$scan_flops > 0 && ![llength $plain]}] \
    "$scan_flops scan flops, [llength $plain] plain flops [join [lrange $plain 0 3] {, }]"
verdict scan_enable [expr {![llength $off_enable]}] \
    "SE of $scan_flops flops and $gates clock gates on $scan_enable_port, [llength $off_enable] elsewhere [join [lrange $off_enable 0 3] {, }]"
puts "note: $open_si scan inputs are open until the chains are stitched; chains are not checked here"

# Threshold voltage mix
set slvt 0
foreach inst $cells {
    if {[string match *_SL [[$inst getMaster] getName]]} {
        incr slvt
    }
}
set share [expr {100.0 * $slvt / max(1, [llength $cells])}]
verdict slvt_share [expr {$share <= $max_slvt_pct}] [format "%.1f%% of %d cells, limit %d%%" $share [llength $cells] $max_slvt_pct]

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
