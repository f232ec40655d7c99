# Rule-compliance report of the routed database for chip integration
source flow/settings.tcl
source flow/kit.tcl

set database $flow_dir/6_final.odb
if {[info exists ::env(CHECK_DB)]} {
    set database $::env(CHECK_DB)
}
set report_file build/reports/rules_compliance.txt
if {[info exists ::env(CHECK_REPORT)]} {
    set report_file $::env(CHECK_REPORT)
}
file mkdir [file dirname $report_file]
set clock_ports {core_clk rx_clk}
set tree_cells {^(BUF|INV|CKINV|HB|ICG)}
# A trunk shape below M5 is part of a via stack when it is at most this long and this close to a pin.
set stack_length_um 0.3
set stack_reach_um 0.5
set listed 20

read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

set report [open $report_file w]
proc say {text} {
    puts $::report $text
    puts $text
}
proc um {value} {
    return [format %.3f [expr {double($value) / $::dbu}]]
}
proc where {box} {
    return "([um [lindex $box 1]], [um [lindex $box 2]]) to ([um [lindex $box 3]], [um [lindex $box 4]])"
}

# Layer boxes of a wire shape or special box, each as {layer xl yl xh yh}. A via is split into its
# layers, placed by the offset between its own box and the shape's.
proc layer_boxes {item via} {
    if {$via eq ""} {
        return [list [list [[$item getTechLayer] getName] [$item xMin] [$item yMin] [$item xMax] [$item yMax]]]
    }
    set bbox [$via getBBox]
    set dx [expr {[$item xMin] - [$bbox xMin]}]
    set dy [expr {[$item yMin] - [$bbox yMin]}]
    set boxes {}
    foreach box [$via getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
            [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
    }
    return $boxes
}

# Boxes of a routed wire, each as {via layer xl yl xh yh}
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
proc wire_boxes {wire} {
    set boxes {}
    set paths [odb::new_dbWirePathItr]
    $paths begin $wire
    while {[$paths getNextPath $::path]} {
        while {[$paths getNextShape $::path_shape]} {
            set shape [$::path_shape cget -shape]
            set via ""
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
            }
            foreach box [layer_boxes $shape $via] {
                lappend boxes [list [expr {$via ne ""}] {*}$box]
            }
        }
    }
    return $boxes
}

# Reserved tracks and the south band, as the flow derives them
set reserved [$tech findLayer $reserved_track_layer]
set grid [$block findTrackGrid $reserved]
if {$grid eq "NULL"} {
    puts "FAIL rules: no $reserved_track_layer track grid in $database"
    exit 1
}
set reserved_x {}
set index 0
foreach x [$grid getGridX] {
    if {$index % $reserved_track_step == 0 && $x > [$die xMin] && $x < [$die xMax]} {
        lappend reserved_x $x
    }
    incr index
}
set reserved_x [lsort -integer $reserved_x]
set half [expr {[$reserved getWidth] / 2}]
set band_bottom [$die yMin]
set band_top [expr {[$die yMin] + round($south_band_height * $dbu)}]

proc on_reserved {box} {
    lassign $box layer xl yl xh yh
    if {$layer ne $::reserved_track_layer} {
        return 0
    }
    set at [lsearch -integer -sorted -bisect $::reserved_x [expr {$xh + $::half - 1}]]
    return [expr {$at >= 0 && [lindex $::reserved_x $at] > $xl - $::half}]
}
proc in_band {box} {
    lassign $box layer xl yl xh yh
    return [expr {$layer eq $::south_band_layer && $yl < $::band_top && $yh > $::band_bottom}]
}

set reserved_hits {}
set band_hits {}
proc judge {kind owner boxes} {
    foreach box $boxes {
        if {[on_reserved $box]} {
            lappend ::reserved_hits [list $kind $owner $box]
        }
        if {[in_band $box]} {
            lappend ::band_hits [list $kind $owner $box]
        }
    }
}

# Clock networks: nets that the clock ports reach through buffers, inverters and clock gates.
# A net that reaches a register or macro pin is a leaf net, every other one is a trunk net.
set clock_net {}
foreach port $clock_ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        puts "FAIL rules: no clock port $port"
        exit 1
    }
    set queue [list [$bterm getNet]]
    while {[llength $queue]} {
        set net [lindex $queue end]
        set queue [lrange $queue 0 end-1]
        if {[dict exists $clock_net [$net getName]]} {
            continue
        }
        set level trunk
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[regexp $tree_cells [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] in {A CLK}} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
            } else {
                set level leaf
            }
        }
        dict set clock_net [$net getName] [list $port $level]
    }
}

# Wires of every net
set routing_layers {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        lappend routing_layers [$layer getName]
    }
}
foreach level {trunk leaf} {
    foreach layer $routing_layers {
        set length($level,$layer) 0
    }
    set net_count($level) 0
}
set trunk_shapes {}
set routed 0
foreach net [$block getNets] {
    set name [$net getName]
    set kind [expr {[$net getSigType] in {POWER GROUND} ? "supply" : "signal"}]
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            set via ""
            if {[$sbox isVia]} {
                set via [$sbox getTechVia]
                if {$via eq "NULL"} {
                    set via [$sbox getBlockVia]
                }
            }
            judge $kind $name [layer_boxes $sbox $via]
        }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    incr routed
    set level ""
    if {[dict exists $clock_net $name]} {
        set level [lindex [dict get $clock_net $name] 1]
        set kind "[lindex [dict get $clock_net $name] 0] $level"
        incr net_count($level)
    }
    foreach entry [wire_boxes $wire] {
        set box [lrange $entry 1 end]
        judge $kind $name [list $box]
        if {$level eq "" || [lindex $entry 0]} {
            continue
        }
        set dx [expr {[lindex $box 3] - [lindex $box 1]}]
        set dy [expr {[lindex $box 4] - [lindex $box 2]}]
        set run [expr {max($dx, $dy) - min($dx, $dy)}]
        incr length($level,[lindex $box 0]) $run
        if {$level eq "trunk"} {
            lappend trunk_shapes [list $net $box $run]
        }
    }
}
if {$routed == 0} {
    puts "FAIL rules: no routed net in $database"
    exit 1
}
set unrouted {}
dict for {name entry} $clock_net {
    if {[[$block findNet $name] getWire] eq "NULL"} {
        lappend unrouted $name
    }
}
if {[llength $unrouted]} {
    puts "FAIL rules: [llength $unrouted] clock nets have no wire: [join [lrange $unrouted 0 4] {, }]"
    exit 1
}

# Pins and macro shapes on the two layers
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            judge pin [$bterm getName] [list [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
        }
    }
}
set high_masters {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set boxes [$master getObstructions]
        foreach mterm [$master getMTerms] {
            foreach mpin [$mterm getMPins] {
                lappend boxes {*}[$mpin getGeometry]
            }
        }
        foreach box $boxes {
            if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] in [list $reserved_track_layer $south_band_layer]} {
                dict lappend high_masters [$master getName] [[$box getTechLayer] getName]
            }
        }
    }
}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $high_masters $master]} {
        set box [$inst getBBox]
        foreach layer [lsort -unique [dict get $high_masters $master]] {
            judge cell [$inst getName] [list [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
        }
    }
}

# Trunk shapes outside M5 to M7, apart from short pieces of via stacks at the trunk's pins
set trunk_low [lindex $clock_trunk_layers 0]
set trunk_high [lindex $clock_trunk_layers end]
set lowest [[$tech findLayer $trunk_low] getRoutingLevel]
set highest [[$tech findLayer $trunk_high] getRoutingLevel]
set stack_length [expr {round($stack_length_um * $dbu)}]
set stack_reach [expr {round($stack_reach_um * $dbu)}]
proc near_pin {net box} {
    lassign $box layer xl yl xh yh
    foreach iterm [$net getITerms] {
        set pin [$iterm getBBox]
        if {$xl <= [$pin xMax] + $::stack_reach && $xh >= [$pin xMin] - $::stack_reach
            && $yl <= [$pin yMax] + $::stack_reach && $yh >= [$pin yMin] - $::stack_reach} {
            return 1
        }
    }
    foreach bterm [$net getBTerms] {
        set pin [$bterm getBBox]
        if {$xl <= [$pin xMax] + $::stack_reach && $xh >= [$pin xMin] - $::stack_reach
            && $yl <= [$pin yMax] + $::stack_reach && $yh >= [$pin yMin] - $::stack_reach} {
            return 1
        }
    }
    return 0
}
set trunk_hits {}
set stack_length_total 0
foreach layer $routing_layers {
    set length(stack,$layer) 0
}
foreach entry $trunk_shapes {
    lassign $entry net box run
    set level [[$tech findLayer [lindex $box 0]] getRoutingLevel]
    if {$level >= $lowest && $level <= $highest} {
        continue
    }
    if {$level < $lowest && $run <= $stack_length && [near_pin $net $box]} {
        incr stack_length_total $run
        incr length(stack,[lindex $box 0]) $run
        continue
    }
    lappend trunk_hits [list "trunk" [$net getName] $box]
}

# Padded cells: every scan flop and every cell with enough signal pins. Fill and decap cells
# count as empty sites, every other cell as occupied.
set site_width 0
foreach lib [[ord::get_db] getLibs] {
    if {[$lib findSite $site] ne "NULL"} {
        set site_width [[$lib findSite $site] getWidth]
    }
}
if {$site_width == 0} {
    puts "FAIL rules: no site $site"
    exit 1
}
set padded_master {}
set rows {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore] || [$master getType] eq "CORE_SPACER"} {
        continue
    }
    set name [$master getName]
    if {![dict exists $padded_master $name]} {
        set signal_pins 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signal_pins
            }
        }
        dict set padded_master $name [expr {$signal_pins >= $padding_min_signal_pins || [string match SDF* $name]}]
    }
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [dict get $padded_master $name] [$inst getName] $name]
}
set padded 0
set padding_hits {}
set need [expr {$padding_sites * $site_width}]
dict for {y row} $rows {
    set row [lsort -integer -index 0 $row]
    set count [llength $row]
    for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $row $i] xl xh is_padded name master
        if {!$is_padded} {
            continue
        }
        incr padded
        set sides {}
        if {$i > 0 && $xl - [lindex $row [expr {$i - 1}] 1] < $need} {
            lappend sides "west side against [lindex $row [expr {$i - 1}] 3]"
        }
        if {$i < $count - 1 && [lindex $row [expr {$i + 1}] 0] - $xh < $need} {
            lappend sides "east side against [lindex $row [expr {$i + 1}] 3]"
        }
        if {[llength $sides]} {
            lappend padding_hits [list $master $name [join $sides {, }] [list - $xl $y $xh $y]]
        }
    }
}

# Report
say "Rule-compliance report"
say "Database: $database"
say "Die: [um [$die dx]] x [um [$die dy]] um"
say ""
# Trunk layers always get a row, other layers only where a clock net uses them. Trunk wire
# below the lowest trunk layer is split into via stacks at pins and the rest, which breaks the rule.
say "Clock trunk wire length by layer, um (nets above the leaf level)"
say [format "  %-6s %12s %12s %12s %12s" layer trunk "via stacks" "outside" leaf]
set below_total 0
foreach layer $routing_layers {
    set level [[$tech findLayer $layer] getRoutingLevel]
    set in_trunk_layers [expr {$level >= $lowest && $level <= $highest}]
    if {!$in_trunk_layers && $length(trunk,$layer) == 0 && $length(leaf,$layer) == 0} {
        continue
    }
    set stacked "-"
    set outside "-"
    if {$level < $lowest} {
        set other [expr {$length(trunk,$layer) - $length(stack,$layer)}]
        incr below_total $other
        set stacked [format %.1f [expr {$length(stack,$layer) / double($dbu)}]]
        set outside [format %.1f [expr {$other / double($dbu)}]]
    }
    say [format "  %-6s %12.1f %12s %12s %12.1f" $layer [expr {$length(trunk,$layer) / double($dbu)}] \
        $stacked $outside [expr {$length(leaf,$layer) / double($dbu)}]]
}
say [format "  %d trunk nets and %d leaf nets, %.1f um of trunk below %s in via stacks at pins, %.1f um outside them" \
    $net_count(trunk) $net_count(leaf) [expr {$stack_length_total / double($dbu)}] $trunk_low \
    [expr {$below_total / double($dbu)}]]
say ""
say "Reserved tracks: one $reserved_track_layer track in $reserved_track_step from the first, [llength $reserved_x] inside the die"
say "South band: $south_band_layer from [um $band_bottom] to [um $band_top] um"
say "Padding: $padding_sites site ([um $need] um) each side of $padded cells"
say ""

set violations 0
foreach {title hits} [list "Trunk shapes outside $trunk_low to $trunk_high" $trunk_hits \
    "Shapes on reserved $reserved_track_layer tracks" $reserved_hits \
    "$south_band_layer shapes in the south band" $band_hits] {
    say [format "%-44s %6d" $title [llength $hits]]
    foreach hit [lrange $hits 0 [expr {$listed - 1}]] {
        lassign $hit kind owner box
        say "  [lindex $box 0] $kind $owner [where $box]"
    }
    if {[llength $hits] > $listed} {
        say "  and [expr {[llength $hits] - $listed}] more"
    }
    incr violations [llength $hits]
}
say [format "%-44s %6d" "Padded cells without an empty site" [llength $padding_hits]]
foreach hit [lrange $padding_hits 0 [expr {$listed - 1}]] {
    lassign $hit master name sides box
    say "  $master $name at ([um [lindex $box 1]], [um [lindex $box 2]]), $sides"
}
if {[llength $padding_hits] > $listed} {
    say "  and [expr {[llength $padding_hits] - $listed}] more"
}
incr violations [llength $padding_hits]
say ""
if {$violations} {
    say "Result: $violations violations"
} else {
    say "Result: full compliance"
}
close $report

set details [list trunk [llength $trunk_hits] reserved [llength $reserved_hits] band [llength $band_hits] \
    padding [llength $padding_hits]]
dict for {rule count} $details {
    puts "[expr {$count ? "FAIL" : "PASS"}] rules $rule: $count violations"
}
puts "[expr {$violations ? "FAIL" : "PASS"}] rules: $violations violations, report in $report_file"
exit [expr {$violations > 0}]
