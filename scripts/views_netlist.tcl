# Read-back of the netlist and one stand-alone SDC in OpenSTA, with nothing of the sign-off tool loaded
source flow/settings.tcl
source flow/kit.tcl

set corner [string toupper $::env(CORNER)]
set netlist $::env(VIEWS_NETLIST)
set sdc $::env(VIEWS_SDC)
foreach path [concat $liberty($corner) $netlist $sdc] {
    if {![file isfile $path]} {
        puts "FAIL netlist: $path is missing"
        exit 1
    }
}

# The file itself
set input [open $sdc]
set text [read $input]
close $input
set failed 0
foreach pattern {signoff at_mean_arrival mean_clock_arrival {^\s*source\M} -reference_pin} {
    if {[regexp -line -- "^.*(?:$pattern).*\$" $text line]} {
        puts "FAIL sdc [file tail $sdc]: still refers to the sign-off tool: [string trim $line]"
        incr failed
    }
}

suppress_msg 1212
foreach lib $liberty($corner) {
    read_liberty $lib
}
read_verilog $netlist
link_design $design
puts "readback: netlist [file tail $netlist] linked, [llength [get_cells *]] cells, [llength [get_ports *]] ports"
set ports [open $::env(READBACK_DIR)/netlist_ports.txt w]
foreach port [get_ports *] {
    puts $ports "[get_full_name $port] [get_property $port direction]"
}
close $ports

# Any file that the SDC tries to source is refused, so nothing outside the views can be read.
rename source views_source
proc source {args} {
    error "the SDC sources [lindex $args end]"
}
puts "readback: reading [file tail $sdc]"
if {[catch {read_sdc $sdc} message]} {
    puts "FAIL sdc [file tail $sdc]: $message"
    incr failed
}
rename source {}
rename views_source source
puts "readback: [file tail $sdc] read"
puts "readback: [llength [all_clocks]] clocks, [llength [get_ports *]] ports"
puts "readback: netlist done, $failed failures"
exit [expr {$failed > 0}]
