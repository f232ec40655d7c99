# Bad input of the scan shift check: the last flop of chain 5 with its scan enable tied low
source flow/settings.tcl
source flow/kit.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $macro_lef
read_verilog $::env(CHECK_NETLIST)
link_design $design
set db [ord::get_db]
set block [ord::get_db_block]

set net [[$block findBTerm "scan_out\[5\]"] getNet]
while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq ""} {
        error "scan_out\[5\] has no flop behind it"
    }
    set inst [$driver getInst]
    if {[$inst findITerm SE] ne "NULL"} {
        break
    }
    set net [[$inst findITerm A] getNet]
}
set tie [odb::dbInst_create $block [$db findMaster [lindex $tie_low 0]] scan_fault_tie]
set low [odb::dbNet_create $block scan_fault_low]
[$tie findITerm [lindex $tie_low 1]] connect $low
[$inst findITerm SE] disconnect
[$inst findITerm SE] connect $low
puts "fault: [$inst getName] has SE tied low"

write_verilog $::env(FAULT_DIR)/scan_shift.v
