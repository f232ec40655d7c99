# Placed-database gate for CI: constraints that match nothing, unconstrained endpoints,
# supplies and placement legality
source flow/settings.tcl
source flow/kit.tcl
set_thread_count $thread_count

set mode $::env(MODE)
read_kit_liberty SS
read_db $flow_dir/4_place.odb
source $rc_tcl

set failed 0

# Object queries that come back empty
# The queries of the SDC are counted while it is read; -quiet ones are left alone.
set empty_queries {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command sdc_$command
    proc $command {args} [string map [list COMMAND $command] {
        set call [linsert $args 0 sdc_COMMAND]
        set found [uplevel 1 $call]
        if {![llength $found] && "-quiet" ni $args} {
            lappend ::empty_queries "COMMAND $args"
        }
        return $found
    }]
}

# Exceptions, recorded so that each can be traced to a path after reading. OpenSTA parses
# the calling frame's text for the SDC line, so the wrappers call through uplevel.
set exceptions {}
foreach command {set_max_delay set_min_delay set_false_path set_multicycle_path} {
    rename $command sdc_$command
    proc $command {args} [string map [list COMMAND $command] {
        lappend ::exceptions [list COMMAND $args]
        set call [linsert $args 0 sdc_COMMAND]
        return [uplevel 1 $call]
    }]
}

read_sdc constraints/$mode.sdc

foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command ""
    rename sdc_$command $command
}
foreach command {set_max_delay set_min_delay set_false_path set_multicycle_path} {
    rename $command ""
    rename sdc_$command $command
}

puts "[expr {[llength $empty_queries] ? {FAIL} : {PASS}}] $mode empty queries: [llength $empty_queries] [join [lrange $empty_queries 0 4] {; }]"
if {[llength $empty_queries]} {
    incr failed
}

estimate_parasitics -placement

# Every exception must cover a timed path
set unmatched {}
foreach exception $exceptions {
    lassign $exception command arguments
    set points {}
    foreach key {-from -to -through} {
        set at [lsearch -exact $arguments $key]
        if {$at >= 0} {
            lappend points $key [lindex $arguments [expr {$at + 1}]]
        }
    }
    set delay [expr {"-hold" in $arguments ? "max" : "min_max"}]
    if {$command eq "set_false_path" && "-hold" ni $arguments && "-setup" ni $arguments} {
        set paths [find_timing_paths {*}$points -unconstrained -path_delay max]
    } else {
        set paths [find_timing_paths {*}$points -path_delay $delay]
    }
    if {![llength $paths]} {
        lappend unmatched "$command $arguments"
    }
}
puts "[expr {[llength $unmatched] ? {FAIL} : {PASS}}] $mode exceptions: [llength $exceptions] traced, [llength $unmatched] cover no path [join $unmatched {; }]"
if {[llength $unmatched]} {
    incr failed
}

# Unconstrained endpoints
# Scan inputs stay open until the chains are stitched, so an endpoint pin with no net is
# counted apart. In shift, OpenSTA stops the clock at every clock gate whose SE is held at 1,
# and the registers behind them count as unclocked; that mode is left to sign-off.
if {$mode eq "func"} {
    sta::redirect_string_begin
    check_setup -verbose -unconstrained_endpoints
    set listing [sta::redirect_string_end]
    set unconstrained {}
    set open_inputs 0
    foreach line [split $listing \n] {
        if {![regexp {^\s+(\S+)$} $line -> name]} {
            continue
        }
        set pin [get_pins -quiet $name]
        if {[llength $pin]} {
            set iterm [sta::sta_to_db_pin $pin]
            if {[$iterm getNet] eq "NULL"} {
                incr open_inputs
                continue
            }
        }
        lappend unconstrained $name
    }
    puts "[expr {[llength $unconstrained] ? {FAIL} : {PASS}}] $mode unconstrained endpoints: [llength $unconstrained] [join [lrange $unconstrained 0 4] {, }] ($open_inputs open scan inputs)"
    if {[llength $unconstrained]} {
        incr failed
    }
}

# Supplies
set block [ord::get_db_block]
set loose {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend loose [$inst getName]/[[$iterm getMTerm] getName]
        }
    }
}
puts "[expr {[llength $loose] ? {FAIL} : {PASS}}] supply pins: [llength $loose] unconnected [join [lrange $loose 0 4] {, }]"
if {[llength $loose]} {
    incr failed
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} result]} {
        puts "FAIL grid $net: $result"
        incr failed
    } else {
        puts "PASS grid $net: every supply pin reaches the grid"
    }
}

# Placement legality, macros included
if {[catch {check_placement -verbose} result]} {
    puts "FAIL placement: $result"
    incr failed
} else {
    puts "PASS placement: legal"
}

puts "[expr {$failed ? {flow-ci FAIL} : {flow-ci PASS}}] ($mode)"
exit [expr {$failed > 0}]
