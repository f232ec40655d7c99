# Design and build folders

set design wakarusa_txs
set flow_dir build/flow
set report_dir $flow_dir/reports
set thread_count 8
