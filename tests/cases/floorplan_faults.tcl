# Faults that the floorplan check must catch, planted in a copy of the placed database
source flow/settings.tcl
read_db $flow_dir/3_place.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros]

# A base bank turned upside down
set turned [lindex $macros 0]
$turned setPlacementStatus PLACED
$turned setOrient R180
$turned setPlacementStatus FIRM

# A context bank pushed 4 um west into its neighbour's pin channel
foreach inst $macros {
    if {[string match [dict get $macro_groups context] [$inst getName]] && [$inst getOrient] eq "R0"
        && [[$inst getBBox] xMin] > [[$block getCoreArea] xMin] + 40 * $dbu} {
        set pushed $inst
        break
    }
}
set box [$pushed getBBox]
$pushed setPlacementStatus PLACED
$pushed setLocation [expr {[$box xMin] - 4 * $dbu}] [$box yMin]
$pushed setPlacementStatus FIRM

# A work-request pin moved to the east edge
set die [$block getDieArea]
place_pin -pin_name wr_valid -layer M4 -location [list [expr {[$die xMax] / double($dbu)}] 60.0] \
    -pin_size {0.2 0.024} -force_to_die_boundary

# A scan flop pushed against its east neighbour
set rows {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isCore]} {
        dict lappend rows [[$inst getBBox] yMin] $inst
    }
}
set done 0
dict for {y row} $rows {
    set row [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $row]
    for {set i 0} {$i < [llength $row] - 1} {incr i} {
        set flop [lindex $row $i]
        set next [lindex $row [expr {$i + 1}]]
        if {[string match SDF* [[$flop getMaster] getName]] && ![$flop isFixed]} {
            set gap [expr {[[$next getBBox] xMin] - [[$flop getBBox] xMax]}]
            $flop setLocation [expr {[[$flop getBBox] xMin] + $gap}] $y
            set done 1
            break
        }
    }
    if {$done} {
        break
    }
}

# One reserved M7 track left open
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq $reserved_track_layer
            && [$box yMin] <= [[$block getDieArea] yMin] && [$box yMax] >= [[$block getDieArea] yMax]} {
        odb::dbObstruction_destroy $obstruction
        break
    }
}

# A plain flop without a scan twin
set plain [odb::dbInst_create $block [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_L] fault_plain_flop]
$plain setLocation [[$block getCoreArea] xMin] [[$block getCoreArea] yMin]
$plain setPlacementStatus PLACED

# The core one step of eight rows short of the held outline
set core [$block getCoreArea]
set step [expr {8 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set short [odb::Rect]
$short init [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMax] - $step}]
$block setCoreArea $short

file mkdir $flow_dir/faults
write_db $flow_dir/faults/3_place.odb
