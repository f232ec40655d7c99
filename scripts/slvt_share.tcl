# Share of SLVT cells in the final database
source flow/settings.tcl

set database $flow_dir/6_final.odb
if {[info exists ::env(CHECK_DB)]} {
    set database $::env(CHECK_DB)
}
set max_slvt_pct 35.0

read_db $database
set block [ord::get_db_block]

# Logic cells only: taps, fillers and decaps have no signal pin and are left out.
set flavours {L 0 R 0 SL 0}
set logic_cells 0
set unknown {}
set signal_pins {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore]} {
        continue
    }
    set name [$master getName]
    if {![dict exists $signal_pins $name]} {
        set count 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr count
            }
        }
        dict set signal_pins $name $count
    }
    if {[dict get $signal_pins $name] == 0} {
        continue
    }
    incr logic_cells
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
        dict incr flavours $flavour
    } else {
        lappend unknown $name
    }
}

if {$logic_cells == 0} {
    puts "FAIL slvt_share: no logic cells in $database"
    exit 1
}
if {[llength $unknown]} {
    puts "FAIL slvt_share: [llength $unknown] cells of no known flavour: [join [lrange [lsort -unique $unknown] 0 4] {, }]"
    exit 1
}
dict for {flavour count} $flavours {
    puts [format "%-3s %7d cells %5.1f%%" $flavour $count [expr {100.0 * $count / $logic_cells}]]
}
set share [expr {100.0 * [dict get $flavours SL] / $logic_cells}]
set verdict [expr {$share <= $max_slvt_pct ? "PASS" : "FAIL"}]
puts [format "%s slvt_share: %.1f%% of %d logic cells, limit %.0f%%" $verdict $share $logic_cells $max_slvt_pct]
exit [expr {$verdict eq "FAIL"}]
