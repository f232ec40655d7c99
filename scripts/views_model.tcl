# Read-back of one timing model: OpenSTA times the block as a macro in the read-back top
source flow/settings.tcl
source flow/kit.tcl

set corner [string toupper $::env(CORNER)]
set suffix [string tolower $corner]
set readback $::env(READBACK_DIR)
set model $::env(VIEWS_MODEL)
foreach path [concat $liberty($corner) $model] {
    if {![file isfile $path]} {
        puts "FAIL model $corner: $path is missing"
        exit 1
    }
}

# Ports under test, two of each interface, with the top flop on each
set ports {
    {wr_data[64]} core_clk input wr_data_launch
    desc_ready core_clk input desc_ready_launch
    {ack_data[40]} rx_clk input ack_data_launch
    cpl_ready core_clk input cpl_ready_launch
    wr_ready core_clk output wr_ready_capture
    {desc_data[64]} core_clk output desc_data_capture
    ack_ready rx_clk output ack_ready_capture
    {cpl_data[32]} core_clk output cpl_data_capture
}

suppress_msg 1212
foreach lib $liberty($corner) {
    read_liberty $lib
}
read_liberty $model
read_verilog scripts/views_top.v
link_design views_top

# Clocks as the chip will time them, propagated. With ideal clocks OpenSTA takes the model's
# clock tree path off its clock-to-output arcs.
create_clock -name core_clk -period 1250 [get_ports core_clk]
create_clock -name rx_clk -period 1600 [get_ports rx_clk]
set_propagated_clock [all_clocks]

# Each output net carries the 10 fF that the port budgets assume, beside the flop's own pin.
foreach {port clock direction flop} $ports {
    if {$direction eq "output"} {
        set_load 10 [get_nets -of_objects [get_pins $flop/D]]
    }
}

set figures [open $readback/model_$suffix.txt w]
puts $figures "# $corner model [file normalize $model], ps and fF"
foreach {port clock direction flop} $ports {
    puts $figures "# port $port $clock $direction"
}
set failed 0
proc record {port measure edge value} {
    puts $::figures [format "%s %s %s %.2f" $port $measure $edge $value]
}
proc worst {ends} {
    if {[llength $ends] != 1} {
        return ""
    }
    return [lindex $ends 0]
}

# Setup and hold as the model's checks, the BUFx4's slew at each input and the load on each output
foreach {port clock direction flop} $ports {
    set pin [get_pins -quiet block/$port]
    if {$pin eq ""} {
        puts "FAIL model $corner: no pin $port on the block"
        incr failed
        continue
    }
    foreach edge {rise fall} {
        if {$direction eq "input"} {
            foreach {measure delay} {setup max hold min} {
                set end [worst [find_timing_paths -${edge}_to $pin -path_delay $delay]]
                if {$end eq "" || ![$end is_check]} {
                    puts "FAIL model $corner: no $measure check at $port ($edge)"
                    incr failed
                    continue
                }
                record $port $measure $edge [sta::time_sta_ui [$end margin]]
            }
            record $port slew $edge [get_property $pin slew_max_$edge]
        } else {
            foreach {measure delay} {output_max max output_min min} {
                set end [worst [find_timing_paths -${edge}_to [get_pins $flop/D] -path_delay $delay]]
                if {$end eq "" || [get_name [$end target_clk]] ne $clock} {
                    puts "FAIL model $corner: no $clock path from the block to $flop ($edge)"
                    incr failed
                    continue
                }
                # Less the clock's arrival at the block's pin, the data arrival is the model's arc.
                record $port $measure $edge \
                    [sta::time_sta_ui [expr {[$end data_arrival_time] - [$end source_clk_latency]}]]
            }
        }
    }
    if {$direction eq "output"} {
        set cell [get_property [get_cells $flop] ref_name]
        record $port load - [expr {10 + [get_property [get_lib_pins */$cell/D] capacitance]}]
    }
}

# The top as a whole
# Hold at the block's inputs needs the top's tree balanced against the model's insertion delay,
# which this top does not do, so its slack is recorded and not judged.
foreach delay {max min} {
    record top worst_slack $delay [sta::time_sta_ui [sta::worst_slack_cmd $delay]]
}
close $figures
puts "readback: model $corner done, $failed failures"
exit [expr {$failed > 0}]
