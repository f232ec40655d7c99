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
foreach path [concat $database $sdc $liberty($corner)] {
    require_file $path
}

# Extraction, or a SPEF of the same database written earlier
set spef $views_dir/${design}_$suffix.spef
set rcx_rules $platform_dir/rcx_patterns.rules
set source_spef {}
if {[info exists ::env(VIEWS_SPEF)]} {
    set source_spef $::env(VIEWS_SPEF)
    require_file $source_spef
} else {
    require_file $rcx_rules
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
if {$source_spef eq ""} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $spef
} elseif {[file normalize $source_spef] ne [file normalize $spef]} {
    file copy -force $source_spef $spef
}

set ::clock_tree_built 1
read_sdc $model_sdc

# Timing model
# The output loads are cleared and the SPEF is read only now, so that no net keeps a reduction
# made under the SDC's loads. OpenSTA reduces a net's parasitics with the port loads of the first
# timing after the SPEF is read, and keeps that reduction until the SPEF is read again.
# write_timing_model takes the loads off but not the reductions, so any timing under the loads
# (the port budgets time the design while the constraints are read) made every output arc late by
# the delay of that load.
set_load 0 [all_outputs]
read_spef $spef
write_timing_model -library_name ${design}_$suffix -cell_name $design $views_dir/${design}_$suffix.lib
report_parasitic_annotation
