# Bad input of the SLVT check: LVT and RVT cells swapped for their SLVT twins until 40% are SLVT
source flow/settings.tcl

read_db $::env(CHECK_DB)
set db [ord::get_db]
set block [ord::get_db_block]

set cells {}
set slvt 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {_ASAP7_75t_SL$} $name]} {
        incr slvt
    } elseif {[regexp {_ASAP7_75t_[LR]$} $name] && ![string match TAPCELL* $name] && ![string match FILLER* $name]
        && ![string match DECAP* $name]} {
        lappend cells $inst
    }
}
set target [expr {int(0.4 * ($slvt + [llength $cells])) + 1}]
foreach inst $cells {
    if {$slvt >= $target} {
        break
    }
    set twin [$db findMaster [regsub {_ASAP7_75t_[LR]$} [[$inst getMaster] getName] _ASAP7_75t_SL]]
    if {$twin ne "NULL" && [$inst swapMaster $twin]} {
        incr slvt
    }
}
puts "fault: $slvt SLVT cells"

write_db $::env(FAULT_DIR)/slvt_share.odb
