# CI gate on the placed database: constraints that match nothing, unconstrained endpoints,
# supplies and placement legality
source flow/settings.tcl
source flow/kit.tcl
set_thread_count $thread_count

set mode $::env(MODE)
read_kit_liberty SS
read_db $flow_dir/3_place.odb
source $rc_tcl

set failed 0
proc verdict {name problems detail} {
    set count [llength $problems]
    puts "[expr {$count ? {FAIL} : {PASS}}] $name: $count $detail[expr {$count ? { } : {}}][join [lrange $problems 0 4] {, }]"
    if {$count} {
        incr ::failed
    }
}

# Object queries that come back empty
# The queries of the SDC are counted while it is read; -quiet ones are left alone. OpenSTA
# parses the calling frame's text for the SDC line, so the wrappers call through uplevel.
set empty_queries {}
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach command $queries {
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

# Exceptions, recorded so that each can be traced to a path after reading
set exceptions {}
set exception_commands {set_max_delay set_min_delay set_false_path set_multicycle_path}
foreach command $exception_commands {
    rename $command sdc_$command
    proc $command {args} [string map [list COMMAND $command] {
        lappend ::exceptions [list COMMAND $args]
        set call [linsert $args 0 sdc_COMMAND]
        return [uplevel 1 $call]
    }]
}

set sdc constraints/$mode.sdc
if {[info exists ::env(SDC)]} {
    set sdc $::env(SDC)
}
read_sdc $sdc

foreach command [concat $queries $exception_commands] {
    rename $command ""
    rename sdc_$command $command
}
verdict "$mode queries" $empty_queries "SDC queries match nothing"

# Every exception must cover a timed path
estimate_parasitics -placement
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
    if {$command eq "set_false_path" && "-hold" ni $arguments && "-setup" ni $arguments} {
        set paths [find_timing_paths {*}$points -unconstrained -path_delay max]
    } elseif {"-hold" in $arguments} {
        set paths [find_timing_paths {*}$points -path_delay max]
    } else {
        set paths [find_timing_paths {*}$points -path_delay min_max]
    }
    if {![llength $paths]} {
        set readable {}
        foreach argument $arguments {
            if {[regexp {^_[0-9a-f]+_p_} $argument]} {
                set argument [join [lmap object $argument {get_name $object}]]
            }
            lappend readable $argument
        }
        lappend unmatched "$command $readable"
    }
}
verdict "$mode exceptions" $unmatched "of [llength $exceptions] exceptions cover no path"

# The rest is checked once, in the functional mode. In shift, OpenSTA stops the clock at every
# clock gate whose SE is held at 1, and the registers behind them count as unclocked.
if {$mode ne "func"} {
    puts "flow-ci $mode: $failed failed"
    exit [expr {$failed > 0}]
}

# Unconstrained endpoints
# Scan inputs stay open until the chains are stitched, so an endpoint pin with no net is
# counted apart.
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
    if {[llength $pin] && [[sta::sta_to_db_pin $pin] getNet] eq "NULL"} {
        incr open_inputs
        continue
    }
    lappend unconstrained $name
}
verdict "$mode endpoints" $unconstrained "unconstrained endpoints besides $open_inputs open scan inputs"

# A constraint fault case stops here, since the layout is checked with the flow's own SDC.
if {[info exists ::env(SDC)]} {
    puts "flow-ci $mode: $failed failed"
    exit [expr {$failed > 0}]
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
verdict "supply pins" $loose "supply pins unconnected"
foreach net {VDD VSS} {
    set broken {}
    if {[catch {check_power_grid -net $net} result]} {
        lappend broken $result
    }
    verdict "grid $net" $broken "breaks in the grid"
}

# Placement legality, macros included
set illegal {}
if {[catch {check_placement -verbose} result]} {
    lappend illegal $result
}
verdict placement $illegal "placement errors"

puts "flow-ci $mode: $failed failed"
exit [expr {$failed > 0}]
