# Scan flop swap on the synthesized netlist
source flow/settings.tcl
source flow/kit.tcl
set_thread_count $thread_count

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $macro_lef
read_kit_liberty SS
read_verilog $flow_dir/1_synth.v
link_design $design

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Cells per unit as synthesized, macros apart
set units {}
set area {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set unit [lindex [split [$inst getName] /] 0]
    if {$unit eq [$inst getName]} {
        set unit (top)
    }
    if {[$master isBlock]} {
        set unit "$unit macros"
    }
    dict incr units $unit
    if {![dict exists $area $unit]} {
        dict set area $unit 0.0
    }
    dict set area $unit [expr {[dict get $area $unit] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set table [open $report_dir/synth_units.txt w]
puts $table [format "%-28s %8s %10s" unit cells "area um2"]
set total 0
foreach unit [lsort [dict keys $units]] {
    puts $table [format "%-28s %8d %10.1f" $unit [dict get $units $unit] [dict get $area $unit]]
    if {![string match "* macros" $unit]} {
        incr total [dict get $units $unit]
    }
}
puts $table [format "%-28s %8d" "logic cells" $total]
close $table

set scan_enable [[$block findBTerm $scan_enable_port] getNet]

# Every DFFHQN becomes the SDFH of the same drive and flavour. SE goes to scan_en,
# and SI stays open until the chains are stitched after placement.
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp $scan_flop_pattern $name]} {
        continue
    }
    set scan_name [regsub $scan_flop_pattern $name $scan_flop_master]
    set scan_master [$db findMaster $scan_name]
    if {$scan_master eq "NULL"} {
        error "no scan flop $scan_name for [$inst getName]"
    }
    set flop_name [$inst getName]
    set scan_flop [odb::dbInst_create $block $scan_master "${flop_name}__scan"]
    foreach pin {D CLK QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    $scan_flop rename $flop_name
    incr swapped
}

set left [llength [get_cells -quiet -filter "ref_name =~ DFF*"]]
if {$left} {
    error "$left flops are left without a scan twin"
}
puts "scan: $swapped flops swapped to SDFH"

write_db $flow_dir/2_1_scan.odb
write_verilog $flow_dir/2_1_scan.v
