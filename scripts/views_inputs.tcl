# Inputs and folders shared by the view scripts
source flow/settings.tcl
source flow/kit.tcl

# Two threads a session, so that the views can be built beside other runs
set_thread_count 2

set views_dir build/views
if {[info exists ::env(VIEWS_DIR)]} {
    set views_dir $::env(VIEWS_DIR)
}
set work_dir $views_dir/work
file mkdir $work_dir

set database $flow_dir/6_final.odb
if {[info exists ::env(VIEWS_DB)]} {
    set database $::env(VIEWS_DB)
}

proc require_file {path} {
    if {![file isfile $path]} {
        error "views: $path is missing"
    }
}

# Every view is taken from a routed database, so a signal net without wires stops the run.
proc require_routed {block} {
    set open {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
            continue
        }
        if {[$net getWire] eq "NULL"} {
            lappend open [$net getName]
        }
    }
    if {[llength $open]} {
        error "views: signal nets without routing: [llength $open], such as [lrange $open 0 2]"
    }
}
