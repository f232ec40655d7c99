# Power grid
source flow/settings.tcl
source flow/kit.tcl
set_thread_count $thread_count

read_db $flow_dir/2_2_floorplan.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

# Supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid, supply pins on M9
define_pdn_grid -name core -voltage_domains CORE -pins M9

# Rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch $rail_pitch -offset 0 -followpins

# M5 across the whole core
# These are the only feed of the rails in the south band, where M6 is reserved.
add_pdn_stripe -grid core -layer M5 -width [dict get $m5_strap width] \
    -spacing [dict get $m5_strap spacing] -pitch [dict get $m5_strap pitch] \
    -offset [dict get $m5_strap offset]

# M6 above the south band
set band_top [expr {[$die yMin] / double($dbu) + $south_band_height}]
set m6_offset [expr {ceil($band_top - [$core yMin] / double($dbu) + [dict get $m6_strap spacing])}]
add_pdn_stripe -grid core -layer M6 -width [dict get $m6_strap width] \
    -spacing [dict get $m6_strap spacing] -pitch [dict get $m6_strap pitch] -offset $m6_offset

# M7 via stacks off the reserved tracks
# Each pair is one track wide per net and sits on the two free tracks between reserved ones,
# so the stacks from M6 to M8 leave every third track to the chip. The offset names the
# first free track's centre, and snapping keeps both nets on tracks.
set m7 [$tech findLayer M7]
set m7_tracks [[$block findTrackGrid $m7] getGridX]
set m7_pitch [expr {[lindex $m7_tracks 1] - [lindex $m7_tracks 0]}]
set m7_width [expr {[$m7 getWidth] / double($dbu)}]
set index 0
foreach x $m7_tracks {
    if {$x - [$m7 getWidth] / 2 >= [$core xMin] && $index % $reserved_track_step == 1} {
        set first_free $x
        break
    }
    incr index
}
add_pdn_stripe -grid core -layer M7 -width $m7_width -snap_to_grid \
    -spacing [expr {($m7_pitch - [$m7 getWidth]) / double($dbu)}] \
    -pitch [expr {$m7_strap_pitch_tracks * $m7_pitch / double($dbu)}] \
    -offset [expr {($first_free - [$core xMin]) / double($dbu)}]

# M8 and M9 mesh
add_pdn_stripe -grid core -layer M8 -width [dict get $m8_strap width] \
    -spacing [dict get $m8_strap spacing] -pitch [dict get $m8_strap pitch] -offset 2.0
add_pdn_stripe -grid core -layer M9 -width [dict get $m9_strap width] \
    -spacing [dict get $m9_strap spacing] -pitch [dict get $m9_strap pitch] -offset 4.0

# Connections
# V6 and V7 cuts need 45 nm between them and V8 cuts 57 nm, more than pdngen's default arrays give.
# A full array of V7 cuts reaches within 4 nm of the M8 strap's edges, so where an M7 strap ends on
# an M8 strap (VSS at the south edge) M7 encloses the last cut by 4 nm against the 11 nm that
# V7.M7.EN.1 asks. One row fewer keeps every cut 43 nm inside.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078 -max_rows 20
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Register files: M5 straps land on their M4 supply pins
define_pdn_grid -name macro -voltage_domains CORE -macro -cells $macro_master -orient {R0 MY} \
    -halo {0 0 0 0}
add_pdn_connect -grid macro -layers {M4 M5}

pdngen

# Reserved tracks and the south band are blocked only now, because pdngen drops or shifts
# straps near an existing blockage.
source flow/rules.tcl

write_db $flow_dir/2_3_grid.odb
