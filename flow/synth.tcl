# Synthesis at the slow corner
yosys -import
source flow/settings.tcl
source flow/kit.tcl
file mkdir $flow_dir $report_dir

set rtl_files $::env(RTL_FILES)
if {![llength $rtl_files]} {
    error "RTL_FILES is empty"
}

# Kit cells and macros as black boxes
foreach lib $liberty(SS) {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
}

set include_args {}
foreach dir [expr {[info exists ::env(RTL_INCLUDES)] ? $::env(RTL_INCLUDES) : {}}] {
    lappend include_args -I $dir
}
read_slang -D SYNTHESIS --keep-hierarchy --top $design --compat=vcs --ignore-assertions \
    {*}$include_args {*}$rtl_files
setattr -unset init
hierarchy -check -top $design

# Units stay whole so that cells can be counted per unit
set units [tee -q -s result.string select -list-mod $design/t:* %M A:liberty_cell %d]
foreach unit $units {
    setattr -mod -set keep_hierarchy 1 $unit
}

# Arrays become flops word by word before synth sees them. Its memory pass would join the
# words behind constant-address ports into wider ones (stage_q[0][7] for stage_q[1][3]), and the
# flops would then lose the RTL names that the rtl check matches them by.
yosys proc
memory_collect
memory_map

# Generic synthesis, parallel-prefix adders instead of the kit's FA/HA map
# -nordff keeps the address registers of small arrays out of the memory read ports, where they
# would come back from memory mapping without their RTL names.
synth -top $design -flatten -noabc -nordff -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print

# Flops keep their RTL names
splitnets
yosys rename -wire t:*DFF*
opt -purge

# Flops take the first flavour
set dont_use_args {}
foreach pattern $dont_use {
    lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt
setundef -zero

# Logic mapping for delay over every flavour
set lib_args {}
foreach lib $liberty(SS) {
    if {$lib ne $macro_lib} {
        lappend lib_args -liberty $lib
    }
}
set constraints [open $flow_dir/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_$primary_vt"
puts $constraints "set_load 3.898"
close $constraints
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$lib_args {*}$dont_use_args \
    -constr $flow_dir/abc.constr -D $synth_period_ps

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low

tee -o $report_dir/synth_check.txt check -mapped
tee -o $report_dir/synth_stat.txt stat -top $design {*}$lib_args -liberty $macro_lib
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $flow_dir/1_synth.v
