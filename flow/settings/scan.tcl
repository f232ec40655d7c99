# Scan

set scan_enable_port scan_en
set scan_flop_pattern {^DFFHQN(x[0-9]+)_(ASAP7_75t_[A-Z]+)$}
set scan_flop_master {SDFH\1_\2}
