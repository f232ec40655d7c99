# Floorplan: outline, macro rows, pins and taps
source flow/settings.tcl
source flow/kit.tcl
set_thread_count $thread_count

read_db $flow_dir/2_1_scan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Areas of the scan-inserted netlist
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Outline
# The die is exactly 2:1. The core margin and height are whole steps of eight rows (2.16 um),
# which is also a multiple of the M4 pitch, so the macro pins of both rows land on tracks.
foreach lib [[ord::get_db] getLibs] {
    if {[$lib findSite $site] ne "NULL"} {
        set row_height [expr {[[$lib findSite $site] getHeight] / double($dbu)}]
    }
}
set height_step [expr {8 * $row_height}]
set core_target [expr {($cell_area + $macro_area) * 100.0 / $utilisation_pct}]
set a $aspect_ratio
set m $core_margin
set b [expr {-2.0 * $m * ($a + 1.0)}]
set c [expr {4.0 * $m * $m - $core_target}]
set die_height [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]
set core_rows [expr {round(($die_height - 2.0 * $m) / $height_step)}]
# The outline is held from RTL freeze on.
if {[info exists frozen_core_steps]} {
    puts [format "floorplan: %d steps of eight rows solved, %d held since RTL freeze" $core_rows $frozen_core_steps]
    set core_rows $frozen_core_steps
}
set die_height [expr {$core_rows * $height_step + 2.0 * $m}]
set die_width [expr {$aspect_ratio * $die_height}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $m $m [expr {$die_width - $m}] [expr {$die_height - $m}]]
source $make_tracks_tcl

set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]
set core_area [expr {($core_ux - $core_lx) * ($core_uy - $core_ly)}]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height \
    [expr {$core_ux - $core_lx}] [expr {$core_uy - $core_ly}]]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, utilisation %.1f%%" $cell_area $macro_area \
    [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# The check of the placed design reads the area that the outline was sized with.
odb::dbDoubleProperty_create $block starting_cell_area $cell_area

# Macro groups by name
foreach {group pattern} $macro_groups {
    set banks($group) {}
}
foreach inst $macros {
    set name [$inst getName]
    if {[[$inst getMaster] getName] ne $macro_master} {
        error "unexpected macro $name of [[$inst getMaster] getName]"
    }
    set found ""
    foreach {group pattern} $macro_groups {
        if {[string match $pattern $name]} {
            set found $group
            break
        }
    }
    if {$found eq ""} {
        error "macro $name matches no group"
    }
    lappend banks($found) $name
}
foreach {group count} $macro_group_size {
    set banks($group) [lsort -dictionary $banks($group)]
    if {[llength $banks($group)] != $count} {
        error "$group group holds [llength $banks($group)] macros, the plan has $count"
    }
}

# Macro pairs
# A pair stands back to back: R0 with its pins facing west, MY facing east, each pin edge
# with its own channel for port flops and hold buffers.
set macro_master_db [[ord::get_db] findMaster $macro_master]
set macro_width [expr {[$macro_master_db getWidth] / double($dbu)}]
set macro_height [expr {[$macro_master_db getHeight] / double($dbu)}]
set pair_pitch [expr {2 * $macro_width + 2 * $pin_channel}]

proc place_pairs {names x y} {
    upvar macro_width width pin_channel channel pair_pitch pitch
    foreach {west east} $names {
        place_macro -macro_name $west -location [list [expr {$x + $channel}] $y] -orientation R0
        place_macro -macro_name $east -location [list [expr {$x + $channel + $width}] $y] -orientation MY
        set x [expr {$x + $pitch}]
    }
    return $x
}

# North row: bitmap, bitmap, base, ACK gap, base, bitmap, bitmap, then the completion corner
set north_y [expr {$core_uy - $macro_height}]
set north_west [concat [lrange $banks(bitmap) 0 3] [lrange $banks(base) 0 1]]
set north_east [concat [lrange $banks(base) 2 3] [lrange $banks(bitmap) 4 7]]
set gap_lx [place_pairs $north_west $core_lx $north_y]
set gap_ux [expr {$gap_lx + $ack_gap}]
set corner_lx [place_pairs $north_east $gap_ux $north_y]
if {$core_ux - $corner_lx < $pin_channel} {
    error [format "north row ends %.2f um from the east edge, too close for the completion pins" \
        [expr {$core_ux - $corner_lx}]]
}

# South row: context banks centred under the window pipeline
set south_width [expr {[llength $banks(context)] / 2 * $pair_pitch}]
set south_lx [expr {($core_lx + $core_ux - $south_width) / 2.0}]
set south_ux [place_pairs $banks(context) $south_lx $core_ly]
foreach inst $macros {
    $inst setPlacementStatus FIRM
}

# Pins
# Buses keep their bit order. The middle band lies between the two macro rows.
proc bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}
set band_ly [expr {$core_ly + $macro_height}]
set band_uy [expr {$core_uy - $macro_height}]
set band [format "%.3f-%.3f" $band_ly $band_uy]
set centre [expr {($core_lx + $core_ux) / 2.0}]
set_io_pin_constraint -region left:$band -group -order \
    -pin_names [concat wr_valid [bus wr_data 256] wr_ready]
set_io_pin_constraint -region right:$band -group -order \
    -pin_names [concat desc_valid [bus desc_data 128] desc_ready]
set_io_pin_constraint -region [format "top:%.3f-%.3f" $gap_lx $gap_ux] -group -order \
    -pin_names [concat rx_clk rx_rst_n ack_valid [bus ack_data 128] ack_ready]
set_io_pin_constraint -region [format "top:%.3f-%.3f" $corner_lx $core_ux] -group -order \
    -pin_names [concat cpl_valid [bus cpl_data 64] cpl_ready]
# scan_en reaches every flop and clock gate, so it enters beside core_clk like a second clock.
set_io_pin_constraint -region [format "bottom:%.3f-%.3f" [expr {$centre - $pin_channel}] [expr {$centre + $pin_channel}]] \
    -group -order -pin_names {core_clk core_rst_n scan_en}
set_io_pin_constraint -region [format "bottom:%.3f-%.3f" $core_lx $south_lx] -group -order \
    -pin_names [bus scan_in 16]
set_io_pin_constraint -region [format "bottom:%.3f-%.3f" $south_ux $core_ux] -group -order \
    -pin_names [bus scan_out 16]
place_pins -hor_layers [lindex $pin_layers 0] -ver_layers [lindex $pin_layers 1] \
    -min_distance 2 -min_distance_in_tracks

# Taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

write_db $flow_dir/2_2_floorplan.odb
