# Bad inputs for the view scripts, planted in copies of the routed database
source flow/settings.tcl

set database $flow_dir/6_final.odb
if {[info exists ::env(VIEWS_DB)]} {
    set database $::env(VIEWS_DB)
}
set faults build/views/faults
read_db $database
set block [ord::get_db_block]

# The M7 track reservations taken out
set removed 0
foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq $reserved_track_layer} {
        odb::dbObstruction_destroy $obstruction
        incr removed
    }
}
puts "faults: $removed $reserved_track_layer reservations removed"
write_db $faults/unreserved.odb

# One signal net with its wires removed
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] >= 2 && [$net getWire] ne "NULL"} {
        puts "faults: wires of [$net getName] removed"
        odb::dbWire_destroy [$net getWire]
        break
    }
}
write_db $faults/unrouted.odb
