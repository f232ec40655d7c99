# Timing model and parasitics of the routed block at one corner
source scripts/views_inputs.tcl

# One corner a session. With both loaded, the fast model takes the slow clock-to-output
# and hides hold misses at the top.
set corner [string toupper $::env(CORNER)]
if {$corner ni {SS FF}} {
    error "views: CORNER must be SS or FF, not $corner"
}
set suffix [string tolower $corner]

set sdc constraints/func.sdc
if {[info exists ::env(VIEWS_SDC)]} {
    set sdc $::env(VIEWS_SDC)
}
set rcx_rules $platform_dir/rcx_patterns.rules
foreach path [concat $database $sdc $rcx_rules $liberty($corner)] {
    require_file $path
}

# Constraints for the model
# write_timing_model adds an input's driving cell to every arc from it, the clock ports
# included, so the model is made from a copy without set_driving_cell. The top gives its own
# drivers.
set input [open $sdc]
set kept {}
set dropping 0
foreach line [split [read $input] \n] {
    if {!$dropping && [regexp {^\s*set_driving_cell\M} $line]} {
        set dropping 1
    }
    if {$dropping} {
        set dropping [string match {*\\} $line]
        continue
    }
    lappend kept $line
}
close $input
if {[string first set_driving_cell [join $kept \n]] >= 0} {
    error "views: $sdc sets a driving cell in a way that a line filter cannot take out"
}
set model_sdc $work_dir/func_$suffix.sdc
set output [open $model_sdc w]
puts $output "# Run-time copy of $sdc for the $corner timing model, without driving cells"
puts -nonewline $output [join $kept \n]
close $output

read_kit_liberty $corner
read_db $database
set block [ord::get_db_block]
require_routed $block

# Parasitics
# ASAP7 has one set of extraction rules, so both corners get the same RC.
set spef $views_dir/${design}_$suffix.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $spef

# The SPEF is read after the constraints. Their port budgets time the design while they are
# read, and parasitics reduced then would keep the wrong loads.
set ::clock_tree_built 1
read_sdc $model_sdc
read_spef $spef

# Timing model
# Nothing may be timed between reading the SPEF and writing the model. A report there leaves
# delays for the SDC's output loads, which the model then keeps on top of its own load tables.
write_timing_model -library_name ${design}_$suffix -cell_name $design $views_dir/${design}_$suffix.lib
report_parasitic_annotation
