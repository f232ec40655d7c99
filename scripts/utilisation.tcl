# Starting and final utilisation: cell area plus macro area over the core area
source flow/settings.tcl

set database $flow_dir/6_final.odb
if {[info exists ::env(CHECK_DB)]} {
    set database $::env(CHECK_DB)
}
set scan_database $flow_dir/2_1_scan.odb
if {[info exists ::env(CHECK_SCAN_DB)]} {
    set scan_database $::env(CHECK_SCAN_DB)
}
set start_pct 50.0
set start_tolerance_pct 1.0

# Areas in um2 of the standard cells with a signal pin, of the other standard cells, and of the
# macros, and the number of scan flops
proc areas {block} {
    set dbu [$block getDbUnitsPerMicron]
    set logic 0.0
    set physical 0.0
    set macros 0.0
    set flops 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[string match SDF* [$master getName]]} {
            incr flops
        }
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            set macros [expr {$macros + $area}]
            continue
        }
        set signal_pins 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signal_pins
            }
        }
        if {$signal_pins} {
            set logic [expr {$logic + $area}]
        } else {
            set physical [expr {$physical + $area}]
        }
    }
    return [list $logic $physical $macros $flops]
}

read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
lassign [areas $block] final_logic final_physical macro_area final_flops

set scan_db [odb::dbDatabase_create]
odb::read_db $scan_db $scan_database
lassign [areas [[$scan_db getChip] getBlock]] scan_logic scan_physical scan_macros scan_flops

if {$core_area <= 0 || $macro_area <= 0 || $scan_logic <= 0 || $final_logic <= 0} {
    puts "FAIL utilisation: empty area (core $core_area, macros $macro_area, scan cells $scan_logic, final cells $final_logic)"
    exit 1
}
# Both databases must come from one build.
if {$scan_flops != $final_flops} {
    puts "FAIL utilisation: $scan_flops scan flops in $scan_database, $final_flops in $database"
    exit 1
}
if {abs($scan_macros - $macro_area) > 0.01} {
    puts [format "FAIL utilisation: %.1f um2 of macros in the scan netlist, %.1f in the final database" $scan_macros $macro_area]
    exit 1
}

set start [expr {100.0 * ($scan_logic + $macro_area) / $core_area}]
set final [expr {100.0 * ($final_logic + $macro_area) / $core_area}]
set with_physical [expr {100.0 * ($final_logic + $final_physical + $macro_area) / $core_area}]
puts [format "core %.1f um2, macros %.1f um2" $core_area $macro_area]
puts [format "scan netlist cells %.1f um2, final cells %.1f um2 (%+.1f%%), taps and fill %.1f um2" \
    $scan_logic $final_logic [expr {100.0 * ($final_logic / $scan_logic - 1)}] $final_physical]
puts [format "final utilisation %.1f%%, %.1f%% with taps and fill" $final $with_physical]
set verdict [expr {abs($start - $start_pct) <= $start_tolerance_pct ? "PASS" : "FAIL"}]
puts [format "%s utilisation: %.2f%% at the start against %.0f%% +- %.0f, %.1f%% final" \
    $verdict $start $start_pct $start_tolerance_pct $final]
exit [expr {$verdict eq "FAIL"}]
