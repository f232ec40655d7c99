# LEF abstract and netlist of the routed block
source scripts/views_inputs.tcl

require_file $database
read_db $database
set block [ord::get_db_block]
require_routed $block
set die [$block getDieArea]

# Abstract
# Every layer that the block uses is covered whole, so the chip router never needs the
# block's own shapes.
set raw_lef $work_dir/$design.raw.lef
write_abstract_lef -bloat_occupied_layers $raw_lef

# Chip resources on the reserved layers
# The reserved M7 tracks and the south M6 band are the chip's, but their blockages are
# shapes of the block and come out covered like the rest. Each is opened again, grown by
# the layer's spacing, which the block's router kept from it.
set open {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set layer [$box getTechLayer]
    if {[$layer getName] ni [list $reserved_track_layer $south_band_layer]} {
        continue
    }
    # Over the south band the reserved track layer is blocked for the block's own router only,
    # between the grid's straps; the chip's tracks are those that cross the whole block.
    if {[$layer getName] eq $reserved_track_layer && ([$box yMin] > [$die yMin] || [$box yMax] < [$die yMax])} {
        continue
    }
    set grow [$layer getSpacing]
    dict lappend open [$layer getName] [list \
        [expr {max([$box xMin] - $grow, [$die xMin])}] [expr {max([$box yMin] - $grow, [$die yMin])}] \
        [expr {min([$box xMax] + $grow, [$die xMax])}] [expr {min([$box yMax] + $grow, [$die yMax])}]]
}
foreach name [list $reserved_track_layer $south_band_layer] {
    if {![dict exists $open $name]} {
        error "views: the database holds no $name reservation, so the abstract would close the chip's $name"
    }
}

# The cover of a reserved layer is the die less its openings, in bands between the
# openings' edges.
proc cover {die openings} {
    set edges [list [$die yMin] [$die yMax]]
    foreach opening $openings {
        lappend edges [lindex $opening 1] [lindex $opening 3]
    }
    set edges [lsort -integer -unique $edges]
    set rects {}
    foreach bottom [lrange $edges 0 end-1] top [lrange $edges 1 end] {
        set gaps {}
        foreach opening $openings {
            lassign $opening x0 y0 x1 y1
            if {$y0 <= $bottom && $y1 >= $top} {
                lappend gaps [list $x0 $x1]
            }
        }
        set x [$die xMin]
        foreach gap [lsort -integer -index 0 $gaps] {
            lassign $gap x0 x1
            if {$x0 > $x} {
                lappend rects [list $x $bottom $x0 $top]
            }
            set x [expr {max($x, $x1)}]
        }
        if {$x < [$die xMax]} {
            lappend rects [list $x $bottom [$die xMax] $top]
        }
    }
    return $rects
}

set dbu [$block getDbUnitsPerMicron]
proc lef_rect {rect} {
    return "     RECT  [join [lmap value $rect {format %.11g [expr {double($value) / $::dbu}]}]] ;"
}

# Obstructions of the reserved layers rewritten, the rest kept as written
set input [open $raw_lef]
set lines [split [string trimright [read $input] \n] \n]
close $input
set output [open $views_dir/$design.lef w]
set in_obs 0
set layer ""
set opened 0
foreach line $lines {
    if {[string trim $line] eq "OBS"} {
        set in_obs 1
    } elseif {$in_obs && [string trim $line] eq "END"} {
        set in_obs 0
    } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
        puts $output $line
        if {[dict exists $open $layer]} {
            foreach rect [cover $die [dict get $open $layer]] {
                puts $output [lef_rect $rect]
            }
            incr opened
        }
        continue
    } elseif {$in_obs && [dict exists $open $layer]} {
        continue
    }
    puts $output $line
}
close $output
if {$opened != [dict size $open]} {
    error "views: the raw abstract covers $opened of the [dict size $open] reserved layers"
}
puts "views: abstract with [llength [dict get $open $reserved_track_layer]] $reserved_track_layer tracks and [llength [dict get $open $south_band_layer]] $south_band_layer band left to the chip"

# Netlist
# Taps, fillers and decaps have no signal pin and stay out of the netlist.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {!$signals} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_only $views_dir/$design.v
