# The block's own timing of the read-back ports: routed database and its SPEF view at one corner
source scripts/views_inputs.tcl

set corner [string toupper $::env(CORNER)]
set suffix [string tolower $corner]
set readback $::env(READBACK_DIR)
set spef $views_dir/${design}_$suffix.spef
if {[info exists ::env(VIEWS_SPEF)]} {
    set spef $::env(VIEWS_SPEF)
}
set model_figures $readback/model_$suffix.txt
foreach path [concat $database $spef $model_figures $liberty($corner)] {
    require_file $path
}
set failed 0

# Ports and the top's conditions at them, from the model's session
set ports {}
set input [open $model_figures]
foreach line [split [read $input] \n] {
    if {[regexp {^(\S+) (slew|load) (\S+) (\S+)$} $line -> port measure edge value] && $port ne "top"} {
        dict set ports $port $measure $edge $value
    } elseif {[regexp {^# port (\S+) (\S+) (input|output)$} $line -> port clock]} {
        dict set ports $port clock $clock
    }
}
close $input
if {![dict size $ports]} {
    error "views: $model_figures names no port"
}

read_kit_liberty $corner
read_db $database
read_spef $spef

# SPEF read-back
# OpenSTA lists every driver without parasitics. Those whose net has no wire (unused inputs,
# dummy clock loads) have nothing to annotate, every other one is a gap in the SPEF.
set annotation $readback/block_${suffix}_annotation.txt
report_parasitic_annotation -report_unannotated > $annotation
set input [open $annotation]
set missing {}
set partial {}
set wireless 0
set section ""
foreach line [split [read $input] \n] {
    if {[regexp {^Found \d+ (partially )?unannotated drivers} $line -> section]} {
        continue
    }
    if {[string trim $line] eq ""} {
        continue
    }
    if {$section ne ""} {
        lappend partial [string trim $line]
        continue
    }
    set pin [sta::find_pin [string trim $line]]
    if {$pin eq "NULL"} {
        error "views: no pin [string trim $line] in the unannotated list"
    }
    set net NULL
    if {[sta::Pin_net $pin] ne "NULL"} {
        set net [sta::sta_to_db_net [sta::Pin_net $pin]]
    }
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
        incr wireless
    } else {
        lappend missing [$net getName]
    }
}
close $input
if {[llength $partial]} {
    puts "FAIL spef $corner: [llength $partial] drivers partly annotated, such as [lrange $partial 0 2]"
    incr failed
}
if {[llength $missing]} {
    puts "FAIL spef $corner: [llength $missing] routed nets without parasitics, such as [lrange $missing 0 2]"
    incr failed
}
if {![llength $partial] && ![llength $missing]} {
    puts "readback: spef $corner annotates every routed net, $wireless drivers have no wire"
}

# Port timing
# The model is made without derates, uncertainty or port delays, so the block is timed bare, with
# each input at its clock edge under the top's slew and each output under the top's load.
create_clock -name core_clk -period 1250 [get_ports core_clk]
create_clock -name rx_clk -period 1600 [get_ports rx_clk]
set_propagated_clock [all_clocks]
foreach port [dict keys $ports] {
    set clock [dict get $ports $port clock]
    if {[dict exists $ports $port slew]} {
        set_input_delay 0 -clock $clock [get_ports $port]
        foreach edge {rise fall} {
            set_input_transition -$edge [dict get $ports $port slew $edge] [get_ports $port]
        }
    } else {
        set_output_delay 0 -clock $clock [get_ports $port]
        set_load [dict get $ports $port load -] [get_ports $port]
    }
}

set figures [open $readback/block_$suffix.txt w]
puts $figures "# $corner block [file normalize $database], ps"
proc record {port measure edge value} {
    puts $::figures [format "%s %s %s %.2f" $port $measure $edge [sta::time_sta_ui $value]]
}

# The model's check is the worst over the port's endpoints of data delay less capture latency
# plus the register's own check, and the worst path is the one with the largest such sum.
foreach port [dict keys $ports] {
    foreach edge {rise fall} {
        if {[dict exists $ports $port slew]} {
            foreach {measure delay} {setup max hold min} {
                set ends [find_timing_paths -${edge}_from [get_ports $port] -path_delay $delay]
                if {[llength $ends] != 1 || ![[lindex $ends 0] is_check]} {
                    puts "FAIL block $corner: no $measure check from $port ($edge)"
                    incr failed
                    continue
                }
                set end [lindex $ends 0]
                set arrival [$end data_arrival_time]
                set latency [$end target_clk_delay]
                if {$measure eq "setup"} {
                    record $port setup $edge [expr {$arrival - $latency + [$end margin]}]
                } else {
                    record $port hold $edge [expr {$latency - $arrival + [$end margin]}]
                }
            }
        } else {
            foreach {measure delay} {output_max max output_min min} {
                set ends [find_timing_paths -${edge}_to [get_ports $port] -path_delay $delay]
                if {[llength $ends] != 1 || ![[lindex $ends 0] is_output_delay]} {
                    puts "FAIL block $corner: no path to $port ($edge)"
                    incr failed
                    continue
                }
                record $port $measure $edge [[lindex $ends 0] data_arrival_time]
            }
        }
    }
}
close $figures
puts "readback: block $corner done, $failed failures"
exit [expr {$failed > 0}]
