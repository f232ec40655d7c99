# Routing

set layer_adjustment 0.25

# Detailed routing is most of the run and scales with threads, so it takes 12 of the 15 cores.
set route_thread_count 12

# Each flavour has its own implant, so each needs its own filler.
set fill_cells {}
foreach vt {L R SL} {
    lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
