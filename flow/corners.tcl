# Slow and fast corners in one session, and the constraints of one mode
# OpenROAD keeps a single set of constraints a session, so each mode is repaired in a session
# of its own.

proc read_kit_corners {} {
    suppress_message STA 1212
    suppress_message STA 1111
    define_corners slow fast
    foreach {corner name} {SS slow FF fast} {
        foreach lib $::liberty($corner) {
            read_liberty -corner $name $lib
        }
    }
}

# The shift mode is read with scan_en free. OpenSTA passes no clock through a gate whose SE is
# held at 1, so with the case analysis the gated registers would get no hold repair.
proc read_mode {mode} {
    read_sdc constraints/$mode.sdc
    if {$mode eq "shift"} {
        unset_case_analysis [get_ports $::scan_enable_port]
    }
}

# In the functional mode, scan_en into the rx_clk flops keeps the crossing bound of one core
# period, but its input delay also counts the core_clk tree's mean insertion, which leaves less
# than the fanout tree to the north gap needs. The repair would stall on those endpoints and
# leave the rest, so for the repair alone they get a looser bound. Sign-off still holds them
# to the SDC's.
proc loosen_for_repair {} {
    set_max_delay $::scan_enable_rx_bound -ignore_clock_latency -from [get_ports $::scan_enable_port] \
        -to [get_clocks rx_clk]
}
