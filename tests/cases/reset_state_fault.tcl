# Bad input of the reset-state check: the flop behind wr_ready loads its own output, so it never resets
source flow/settings.tcl
source flow/kit.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $macro_lef
read_verilog $::env(CHECK_NETLIST)
link_design $design
set block [ord::get_db_block]

set net [[$block findBTerm wr_ready] getNet]
while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq ""} {
        error "wr_ready has no flop behind it"
    }
    set inst [$driver getInst]
    if {[$inst findITerm D] ne "NULL"} {
        break
    }
    set net [[$inst findITerm A] getNet]
}
set data [$inst findITerm D]
$data disconnect
$data connect [$driver getNet]
puts "fault: [$inst getName] loads its own [[$driver getMTerm] getName]"

write_verilog $::env(FAULT_DIR)/reset_state.v
