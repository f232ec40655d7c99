# Bad input of the rule-compliance report: one shape of each kind that the rules forbid, and a
# padded cell pushed against its neighbour
source flow/settings.tcl

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
set micron [expr {$dbu}]

# Supply stripe on the first reserved M7 track east of the middle
set m7 [$tech findLayer $reserved_track_layer]
set index 0
foreach x [[$block findTrackGrid $m7] getGridX] {
    if {$index % $reserved_track_step == 0 && $x > $middle_x} {
        break
    }
    incr index
}
set half [expr {[$m7 getWidth] / 2}]
set stripe [odb::dbSWire_create [$block findNet VDD] ROUTED]
odb::dbSBox_create $stripe $m7 [expr {$x - $half}] $middle_y [expr {$x + $half}] [expr {$middle_y + 5 * $micron}] STRIPE
puts "fault: VDD on $reserved_track_layer at x = [expr {double($x) / $dbu}] um"

# Supply stripe on M6 inside the south band
set m6 [$tech findLayer $south_band_layer]
set stripe [odb::dbSWire_create [$block findNet VSS] ROUTED]
set y [expr {[$die yMin] + 2 * $micron}]
odb::dbSBox_create $stripe $m6 $middle_x $y [expr {$middle_x + 5 * $micron}] [expr {$y + [$m6 getWidth]}] STRIPE
puts "fault: VSS on $south_band_layer at y = [expr {double($y) / $dbu}] um"

# M3 wire added to the core_clk net at the port, which feeds only the tree
set clock [[$block findBTerm core_clk] getNet]
set scratch [odb::dbNet_create $block clock_fault_scratch]
set wire [odb::dbWire_create $scratch]
set encoder [odb::new_dbWireEncoder]
$encoder begin $wire
$encoder newPath [$tech findLayer M3] ROUTED
$encoder addPoint $middle_x $middle_y
$encoder addPoint $middle_x [expr {$middle_y + 10 * $micron}]
$encoder end
if {[$clock getWire] eq "NULL"} {
    odb::dbWire_create $clock
}
[$clock getWire] append $wire
odb::dbNet_destroy $scratch
puts "fault: 10 um of M3 on [$clock getName]"

# The first padded cell with a gap to its east neighbour is moved into it
set rows {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isCore] && [$master getType] ne "CORE_SPACER"} {
        dict lappend rows [[$inst getBBox] yMin] $inst
    }
}
set moved ""
dict for {y row} $rows {
    set row [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $row]
    for {set i 0} {$i < [llength $row] - 1} {incr i} {
        set inst [lindex $row $i]
        set east [lindex $row [expr {$i + 1}]]
        set gap [expr {[[$east getBBox] xMin] - [[$inst getBBox] xMax]}]
        if {[string match SDF* [[$inst getMaster] getName]] && $gap > 0} {
            lassign [$inst getLocation] x y
            $inst setLocation [expr {$x + $gap}] $y
            set moved "[$inst getName] against [$east getName]"
            break
        }
    }
    if {$moved ne ""} {
        break
    }
}
puts "fault: $moved"

write_db $::env(FAULT_DIR)/rules.odb
