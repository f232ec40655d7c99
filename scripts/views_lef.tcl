# Read-back of the LEF abstract: OpenROAD reads it and places the block as a macro in the read-back top
source flow/settings.tcl
source flow/kit.tcl
set_thread_count 2

set readback $::env(READBACK_DIR)
set lef $::env(VIEWS_LEF)
set model $::env(VIEWS_MODEL)
set failed 0
proc check {condition message} {
    set ok [uplevel 1 [list expr $condition]]
    if {!$ok} {
        puts "FAIL lef: $message"
        incr ::failed
    }
    return $ok
}
foreach path [concat $tech_lef $cell_lefs $lef $liberty(SS) $model] {
    if {![file isfile $path]} {
        puts "FAIL lef: $path is missing"
        exit 1
    }
}

read_lef $tech_lef
foreach path $cell_lefs {
    read_lef $path
}
read_lef $lef
read_kit_liberty SS
read_liberty $model

set tech [ord::get_db_tech]
set master [[ord::get_db] findMaster $design]
if {![check {$master ne "NULL"} "$lef holds no macro $design"]} {
    exit 1
}
check {[$master isBlock]} "$design is not of class BLOCK"
set dbu [$tech getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]
puts [format "readback: macro %s, %.3f x %.3f um" $design [expr {double($width) / $dbu}] [expr {double($height) / $dbu}]]

# Pins
# Signal pins sit on M4 on the west and east edges and on M5 on the north and south edges.
set pin_count 0
set supply_count 0
set layer_count {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set supply [expr {[$mterm getSigType] in {POWER GROUND}}]
    incr [expr {$supply ? "supply_count" : "pin_count"}]
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [[$box getTechLayer] getName]
            dict incr layer_count $layer
            if {$supply} {
                check {$layer eq "M9"} "supply pin $name on $layer"
                continue
            }
            if {[$box xMin] <= 0 || [$box xMax] >= $width} {
                set want M4
            } elseif {[$box yMin] <= 0 || [$box yMax] >= $height} {
                set want M5
            } else {
                check 0 "pin $name is off the edges"
                continue
            }
            check {$layer eq $want} "pin $name on $layer, not $want"
        }
    }
}
puts "readback: $pin_count signal pins and $supply_count supply pins, shapes by layer: $layer_count"

# Obstructions by layer
set obstructions {}
foreach box [$master getObstructions] {
    dict lappend obstructions [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    check {[dict exists $obstructions $layer]} "no $layer obstruction, so the chip could route through the block"
}

# South band
set band_top [expr {round($south_band_height * $dbu)}]
set band_hits 0
if {[dict exists $obstructions $south_band_layer]} {
    foreach rect [dict get $obstructions $south_band_layer] {
        if {[lindex $rect 1] < $band_top} {
            incr band_hits
        }
    }
}
check {$band_hits == 0} "$band_hits $south_band_layer obstructions reach into the south band"

# Test top
# The block sits 19.968 um (104 times three 64 nm M7 tracks) from the die corner and on a row
# boundary, so its first M7 track falls on a top track whose index is a multiple of three.
read_verilog scripts/views_top.v
link_design views_top
set margin 19.968
initialize_floorplan -die_area [list 0 0 [expr {$width / $dbu + 2 * $margin}] [expr {$height / $dbu + 2 * $margin}]] \
    -core_area [list 1.08 1.08 [expr {$width / $dbu + 2 * $margin - 1.08}] [expr {$height / $dbu + 2 * $margin - 1.08}]] \
    -site $site
source $make_tracks_tcl

set top [ord::get_db_block]
set instance [$top findInst block]
set origin_x [expr {round($margin * $dbu)}]
set origin_y [expr {round(74 * 0.270 * $dbu)}]
$instance setOrient R0
$instance setLocation $origin_x $origin_y
$instance setPlacementStatus FIRM

# Reserved tracks
# Every third top M7 track over the block must be open for its wire width over the whole height.
set m7 [$tech findLayer $reserved_track_layer]
set grid [$top findTrackGrid $m7]
set half [expr {[$m7 getWidth] / 2}]
set strips [lsort -integer -index 0 [dict get $obstructions $reserved_track_layer]]
set starts [lmap strip $strips {lindex $strip 0}]
set widest 0
foreach strip $strips {
    set widest [expr {max($widest, [lindex $strip 2] - [lindex $strip 0])}]
}
set open 0
set closed 0
set index 0
foreach x [$grid getGridX] {
    set reserved [expr {$index % $reserved_track_step == 0}]
    incr index
    set local [expr {$x - $origin_x}]
    if {!$reserved || $local - $half < 0 || $local + $half > $width} {
        continue
    }
    set hit 0
    set at [lsearch -integer -sorted -bisect $starts [expr {$local + $half - 1}]]
    for {set i $at} {$i >= 0} {incr i -1} {
        lassign [lindex $strips $i] x0 y0 x1 y1
        if {$x1 > $local - $half} {
            set hit 1
            break
        }
        if {$x0 + $widest <= $local - $half} {
            break
        }
    }
    if {$hit} {
        incr closed
    } else {
        incr open
    }
}
check {$closed == 0 && $open > 0} "$closed of [expr {$open + $closed}] reserved $reserved_track_layer tracks over the block are obstructed"
puts "readback: $open reserved $reserved_track_layer tracks open over the block, south band open up to $south_band_height um"

# Top flops beside the block pins they drive or take, then legalised
foreach iterm [$instance getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach other [$net getITerms] {
        set flop [$other getInst]
        if {$flop eq $instance} {
            continue
        }
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set gap [expr {round(4 * $dbu)}]
        if {$x <= $origin_x} {
            set x [expr {$origin_x - $gap}]
        } elseif {$x >= $origin_x + $width} {
            set x [expr {$origin_x + $width + $gap}]
        } elseif {$y >= $origin_y + $height} {
            set y [expr {$origin_y + $height + $gap}]
        } else {
            set y [expr {$origin_y - $gap}]
        }
        $flop setLocation $x $y
        $flop setPlacementStatus PLACED
    }
}
place_pins -hor_layers M4 -ver_layers M5
detailed_placement
if {[catch {check_placement -verbose} message]} {
    check 0 "placement of the read-back top: $message"
}

# Global route to the block pins
set_routing_layers -signal [join $signal_layers -]
if {[catch {global_route -verbose} message]} {
    check 0 "global route of the read-back top: $message"
}
set unrouted {}
foreach net [$top getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2
            && [llength [$net getGuides]] == 0} {
        lappend unrouted [$net getName]
    }
}
check {[llength $unrouted] == 0} "nets of the read-back top without a route: $unrouted"
puts "readback: lef done, $failed failures"
exit [expr {$failed > 0}]
