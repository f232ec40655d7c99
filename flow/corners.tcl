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
