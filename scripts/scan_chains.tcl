# Scan chains of the final netlist, traced from each scan_out back to its scan_in
source flow/settings.tcl
source flow/kit.tcl

set netlist $flow_dir/6_final.v
if {[info exists ::env(CHECK_NETLIST)]} {
    set netlist $::env(CHECK_NETLIST)
}
set out_dir build/checks/scan
if {[info exists ::env(CHECK_OUT)]} {
    set out_dir $::env(CHECK_OUT)
}
set chain_count 16
file mkdir $out_dir

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $macro_lef
read_verilog $netlist
link_design $design
set block [ord::get_db_block]

set failed 0
proc fail {message} {
    puts "FAIL scan_chains: $message"
    incr ::failed
}

# Walk back from scan_out through buffers, inverters and flops. Every SDFH passes QN = !SI
# in shift, so each flop inverts, and so does every inverter on the way.
proc trace_chain {index} {
    set bterm [$::block findBTerm "scan_out\[$index\]"]
    if {$bterm eq "NULL"} {
        return -code error "no port scan_out\[$index\]"
    }
    set net [$bterm getNet]
    set flops {}
    set inverters 0
    while {1} {
        if {$net eq "NULL"} {
            return -code error "open after [llength $flops] flops"
        }
        foreach port [$net getBTerms] {
            if {[$port getName] eq "scan_in\[$index\]"} {
                return [list [lreverse $flops] $inverters]
            }
        }
        set drivers {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend drivers $iterm
            }
        }
        if {[llength $drivers] != 1} {
            return -code error "net [$net getName] has [llength $drivers] drivers after [llength $flops] flops"
        }
        set inst [[lindex $drivers 0] getInst]
        set master [[$inst getMaster] getName]
        set pin [[[lindex $drivers 0] getMTerm] getName]
        if {[string match SDF* $master] && $pin eq "QN"} {
            if {[info exists ::chain_of([$inst getName])]} {
                return -code error "[$inst getName] is already on chain $::chain_of([$inst getName])"
            }
            set ::chain_of([$inst getName]) $index
            lappend flops [$inst getName]
            set net [[$inst findITerm SI] getNet]
        } elseif {[regexp {^(BUF|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[regexp {^INV} $master]} {
            incr inverters
            set net [[$inst findITerm A] getNet]
        } else {
            return -code error "[$inst getName] ($master/$pin) drives the chain after [llength $flops] flops"
        }
    }
}

# Chains
set parameters [open $out_dir/chains.vh w]
set total 0
for {set index 0} {$index < $chain_count} {incr index} {
    if {[catch {trace_chain $index} result]} {
        fail "chain $index: $result"
        puts $parameters "chain_length\[$index\] = 0;"
        puts $parameters "chain_invert\[$index\] = 0;"
        continue
    }
    lassign $result flops inverters
    set length [llength $flops]
    set invert [expr {($length + $inverters) % 2}]
    incr total $length
    puts [format "chain %2d: %5d flops, %d inverters, output %s, first %s, last %s" $index $length $inverters \
        [expr {$invert ? "inverted" : "true"}] [lindex $flops 0] [lindex $flops end]]
    puts $parameters "chain_length\[$index\] = $length;"
    puts $parameters "chain_invert\[$index\] = $invert;"
}
close $parameters

# Every scan flop on a chain
set scan_flops 0
set missing {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        incr scan_flops
        if {![info exists chain_of([$inst getName])]} {
            lappend missing [$inst getName]
        }
    }
}
if {[llength $missing]} {
    fail "[llength $missing] of $scan_flops scan flops are on no chain: [join [lrange $missing 0 4] {, }]"
}
puts "chains: $total of $scan_flops scan flops on $chain_count chains"

exit [expr {$failed > 0}]
