# Bad input of the skew check: the leaf buffer with the most flops is swapped for the weakest
# buffer or inverter of its flavour
read_db $::env(CHECK_DB)
set db [ord::get_db]
set block [ord::get_db_block]

set busiest ""
set most 0
foreach net [$block getNets] {
    set flops 0
    set driver ""
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[string match SDF* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
            incr flops
        }
    }
    if {$driver ne "" && $flops > $most && [regexp {^(BUF|INV|CKINV)} [[[$driver getInst] getMaster] getName]]} {
        set most $flops
        set busiest $driver
    }
}
if {$busiest eq ""} {
    error "no leaf buffer drives a flop"
}
set inst [$busiest getInst]
set name [[$inst getMaster] getName]
regexp {_(ASAP7_75t_[A-Z]+)$} $name -> flavour
set weak [expr {[string match BUF* $name] ? "HB4xp67_$flavour" : "INVxp33_$flavour"}]
if {![$inst swapMaster [$db findMaster $weak]]} {
    error "$name of [$inst getName] cannot become $weak"
}
puts "fault: [$inst getName] drives $most flops through $weak in place of $name"

write_db $::env(FAULT_DIR)/clock_skew.odb
