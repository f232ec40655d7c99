# Product rules, turned into layout constraints from the installed kit

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Layer limits
# Non-leaf clock nets take the clock range, leaf nets the signal range.
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_trunk_layers -]

# Padding
# A site is kept free on each side of every scan flop and every cell with at least five
# signal pins. The detailed placer holds it; global placement only sees the cells.
set padded_masters {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {![$master isCore]} {
            continue
        }
        set signal_pins 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signal_pins
            }
        }
        if {$signal_pins >= $padding_min_signal_pins || [string match SDF* [$master getName]]} {
            lappend padded_masters [$master getName]
        }
    }
}
set_placement_padding -masters $padded_masters -left $padding_sites -right $padding_sites

# Reserved tracks and the south band
# Every third M7 track and all of M6 near the south edge carry chip-level nets. The blockages
# are written once, at the floorplan, and found again by later stages.
set reserved_layer [$tech findLayer $reserved_track_layer]
set band_layer [$tech findLayer $south_band_layer]
set reserved_blockages 0
foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq $reserved_track_layer} {
        incr reserved_blockages
    }
}
set track_grid [$block findTrackGrid $reserved_layer]
if {$reserved_blockages == 0 && $track_grid ne "NULL"} {
    set half_width [expr {[$reserved_layer getWidth] / 2}]
    set index 0
    foreach x [$track_grid getGridX] {
        if {$index % $reserved_track_step == 0 && $x > [$die xMin] && $x < [$die xMax]} {
            odb::dbObstruction_create $block $reserved_layer \
                [expr {$x - $half_width}] [$die yMin] [expr {$x + $half_width}] [$die yMax]
            incr reserved_blockages
        }
        incr index
    }
    set band_top [expr {[$die yMin] + round($south_band_height * $dbu)}]
    odb::dbObstruction_create $block $band_layer [$die xMin] [$die yMin] [$die xMax] $band_top

    # Block wiring reaches the layer above the band only through a via pad on the band's layer,
    # so that layer is blocked over the band as well, between the grid's straps, which join the
    # layers above. Left open, it drew the router into a short: a net went up through a pad on M6
    # at 0.72 um and ran north on M7.
    set above [$tech findRoutingLayer [expr {[$band_layer getRoutingLevel] + 1}]]
    set spacing [$above getSpacing]
    set straps {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {![$sbox isVia] && [$sbox getTechLayer] eq $above && [$sbox yMin] < $band_top} {
                    lappend straps [list [expr {[$sbox xMin] - $spacing}] [expr {[$sbox xMax] + $spacing}]]
                }
            }
        }
    }
    set x [$die xMin]
    set band_pieces 0
    foreach strap [lsort -integer -index 0 $straps] {
        lassign $strap x0 x1
        if {$x0 > $x} {
            odb::dbObstruction_create $block $above $x [$die yMin] $x0 $band_top
            incr band_pieces
        }
        set x [expr {max($x, $x1)}]
    }
    if {$x < [$die xMax]} {
        odb::dbObstruction_create $block $above $x [$die yMin] [$die xMax] $band_top
        incr band_pieces
    }
    puts "rules: $reserved_blockages reserved $reserved_track_layer tracks, $south_band_layer blocked up to\
        $south_band_height um, [$above getName] over the band in $band_pieces pieces between [llength $straps] straps"
}
