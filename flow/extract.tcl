# Parasitics of a routed stage, in a session of its own
source flow/settings.tcl
source flow/kit.tcl
set_thread_count $thread_count

set stage $::env(STAGE)
read_db $flow_dir/$stage.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/$stage.spef
