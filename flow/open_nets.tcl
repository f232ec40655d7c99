# Nets that the routed design left without a wire

# Signal nets with two or more pins and no wire. The detailed router skips a net that has no
# guide without a word, so a stage checks for them after routing.
proc unrouted_nets {block} {
    set open {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
            lappend open [$net getName]
        }
    }
    return $open
}

# Signal nets with two or more pins and no global-route guide, which the detailed router would
# skip without a word
proc unguided_nets {block} {
    set open {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && ![llength [$net getGuides]]} {
            lappend open [$net getName]
        }
    }
    return $open
}
