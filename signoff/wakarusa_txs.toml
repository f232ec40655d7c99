# Wakarusa-TXS sign-off configuration
include = "signoff/wakarusa_txs.limits.toml"
design = "design.json"
patience = 4

# Final stage; -D final=build/flow/4_2_tree points the layout checks at an earlier database
[vars]
final = "build/flow/6_final"

[files]
synth = "build/flow/1_synth.v"
odb = "$final.odb"
gds = "$final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Macros
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/fakeregfile_128x64.sv"]

# Crossings between rx_clk and core_clk, all inside the ACK queue
[[crossing]]
scheme = "synchroniser"
from = ["u_ack_fifo.core_restart_q", "u_ack_fifo.flush_acknowledge_q", "u_ack_fifo.flush_request_q", "u_ack_fifo.read_gray_q", "u_ack_fifo.read_pointer_q[3]", "u_ack_fifo.write_gray_q"]
reason = "Gray-coded queue pointers and the flush handshake, each through a two-flop synchroniser; synthesis shares the top bit of the read pointer with its Gray code"

[[crossing]]
scheme = "reset"
from = ["u_ack_fifo.core_in_reset_q", "u_ack_fifo.rx_in_reset_q"]
reason = "each domain's registered in-reset flag, through a two-flop synchroniser into the other domain"

[[crossing]]
scheme = "qualified"
from = ["u_ack_fifo.storage_q"]
to = ["u_ack_fifo.out_data_q"]
reason = "queue words are read only below the synchronised write pointer, so they are stable for two rx_clk cycles before the core side samples them"

# Scan chains
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by location after placement; the RTL leaves scan_in unread and ties scan_out low"
