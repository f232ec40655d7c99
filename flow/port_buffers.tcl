# Output port buffers at their pins
#
# buffer_ports puts one buffer on each port net, and global placement then sets it anywhere on the
# line between the pin and the logic, since both of its nets have two pins. On one routed design the
# buffer of wr_ready stood 69.5 um from its pin, and the timing model's clock-to-output of that port
# was 12.9 ps (FF) earlier than the block's, where ports whose buffer drives a short wire to the pin
# agree within 2 ps. This moves each output port's buffer to the pin, clamped into the core, so that
# the long wire lies between cells inside the block; legalisation then takes it to the nearest free
# site. Input buffers stay where placement put them: the input arcs of the models agree within 7 ps
# however far the buffer stands, and with every input buffer at its pin the reset's buffer drove a
# long wire into its tree, and global route ended at -15.5 ps on reset paths against +0.6 ps without
# the move.
#
# Sourced by the placement stage after global placement, before electrical repair.

# Each port and the buffer on its net, after checking that the net has exactly that one cell pin.
proc port_buffer_pairs {block} {
    set pairs {}
    foreach bterm [$block getBTerms] {
        # The clock ports feed their trees unbuffered.
        if {[lsearch -exact $::clock_ports [$bterm getName]] >= 0} {
            continue
        }
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set iterms [$net getITerms]
        # Unread inputs have no buffer.
        if {[llength $iterms] == 0} {
            continue
        }
        if {[llength $iterms] != 1} {
            error "port buffers: port [$bterm getName] has [llength $iterms] cell pins on its net"
        }
        set inst [[lindex $iterms 0] getInst]
        # Outputs tied to a constant (the scan outputs before stitching) have no buffer.
        if {[string match TIE* [[$inst getMaster] getName]]} {
            continue
        }
        if {![regexp {^(input|output)[0-9]+$} [$inst getName]]} {
            error "port buffers: port [$bterm getName] meets [$inst getName] ([[$inst getMaster] getName]), not a port buffer"
        }
        lappend pairs $bterm $inst
    }
    if {![llength $pairs]} {
        error "port buffers: no port buffer found"
    }
    return $pairs
}

proc port_buffer_centre {object} {
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Distances (um, Manhattan, centre to centre) of the ports' buffers of one direction (INPUT or
# OUTPUT) from their pins, largest first, each with its port's name.
proc port_buffer_distances {block direction} {
    set unit [$block getDbUnitsPerMicron]
    set distances {}
    foreach {bterm inst} [port_buffer_pairs $block] {
        if {[$bterm getIoType] ne $direction} {
            continue
        }
        lassign [port_buffer_centre $bterm] pin_x pin_y
        lassign [port_buffer_centre $inst] x y
        lappend distances [list [expr {double(abs($x - $pin_x) + abs($y - $pin_y)) / $unit}] [$bterm getName]]
    }
    return [lsort -real -decreasing -index 0 $distances]
}

# Moves each output port's buffer onto its pin, clamped into the core. Legalisation follows.
proc place_port_buffers {block} {
    set core [$block getCoreArea]
    set moved 0
    foreach {bterm inst} [port_buffer_pairs $block] {
        if {[$bterm getIoType] ne "OUTPUT"} {
            continue
        }
        lassign [port_buffer_centre $bterm] pin_x pin_y
        set box [$inst getBBox]
        set width [expr {[$box xMax] - [$box xMin]}]
        set height [expr {[$box yMax] - [$box yMin]}]
        set x [expr {min(max($pin_x - $width / 2, [$core xMin]), [$core xMax] - $width)}]
        set y [expr {min(max($pin_y - $height / 2, [$core yMin]), [$core yMax] - $height)}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr moved
    }
    if {!$moved} {
        error "port buffers: no output port buffer found"
    }
}

# Figures for the log, each direction: count, farthest and how many lie over 10 um from their pins.
proc report_port_buffers {block label} {
    foreach direction {OUTPUT INPUT} {
        set distances [port_buffer_distances $block $direction]
        set far 0
        foreach item $distances {
            if {[lindex $item 0] > 10.0} {
                incr far
            }
        }
        lassign [lindex $distances 0] farthest port
        puts [format "port buffers %s, %s: %d, farthest %.1f um (%s), %d over 10 um from the pin" \
            $label [string tolower $direction] [llength $distances] $farthest $port $far]
    }
}
