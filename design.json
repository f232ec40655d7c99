{
  "top": "wakarusa_txs",
  "files": [
    "rtl/txs_pkg.sv",
    "rtl/txs_sync.sv",
    "rtl/txs_clock_gate.sv",
    "rtl/txs_sram.sv",
    "rtl/txs_out_fifo.sv",
    "rtl/txs_ack_fifo.sv",
    "rtl/txs_spray.sv",
    "rtl/txs_completion.sv",
    "rtl/txs_ingress.sv",
    "rtl/txs_message_table.sv",
    "rtl/txs_config.sv",
    "rtl/txs_banks.sv",
    "rtl/txs_window.sv",
    "rtl/txs_ack.sv",
    "rtl/wakarusa_txs.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.25, "target_ns": 1.25},
    {"port": "rx_clk", "period_ns": 1.6, "target_ns": 1.6}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "rx_rst_n", "active": "low", "sync": true}],
  "bench": {
    "top": "wakarusa_txs_tb",
    "files": ["tb/fakeregfile_128x64.sv", "tb/txs_network_pkg.sv", "tb/txs_model_pkg.sv", "tb/wakarusa_txs_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=pipeline",
      "+test=window",
      "+test=acks",
      "+test=stream",
      "+test=config",
      "+test=paths",
      "+test=backpressure",
      "+test=core_reset",
      "+test=rx_reset",
      "+test=inflight",
      "+test=qp"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/txs_model_pkg.sv",
  "macros": ["fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/func.sdc", "constraints/shift.sdc"]},
  "goal": {"figure": "bench_desc_rate_permille", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
