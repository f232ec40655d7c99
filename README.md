# Wakarusa-TXS

Wakarusa-TXS is the multipath RDMA transmit scheduler of one 800 Gb/s NIC port. It takes work
requests on a 256-bit stream from the west, cuts each message into MTU packets, checks every packet
against its queue pair's window, gives it a PSN and one of `NUM_PATHS` network paths by
congestion-weighted credit, and sends a 128-bit descriptor east. Coalesced ACKs arrive from the
north on their own clock (rx_clk), free the window and feed congestion back to the path choice.
Message completions leave north, in MSN order within each QP. The state of 1,024 QPs lives in twenty
`fakeregfile_128x64` two-port macros. The block is built flat in ASAP7 at core_clk 800 MHz.

![Routed design, run route-7](runs/route-7.png)

The picture is the routed design of run route-7 without its power grid. The wiring covers the
logic between the north macro row (base and bitmap banks, with the ACK gap) and the south row of
context banks, and leaves the east and west corners free.

## Status

The design is **not signed off**. Release 1.0 is the routed database of run route-7, its hand-off
views and the integration notes. Route-7 built synthesis to detailed routing at commit c0bd7ca from
an empty build folder, and its ECO at e3b8acc in the same folder by content stamps. The sign-off
run on its GDS, signoff-5, ended in SIGNOFF FAIL with 25 checks passing: one router short in the
south band, the clock slew of one register-tree clock pin (79.7 ps, limit 60), and a pending row
that the fixed V7 enclosure left empty. The release bars on the same database (`make release` at
e3b8acc, run release-1) ended in SIGNOFF FAIL with 26 checks passing; routing, drc and clocks
failed on the same three items. The own checks miss the core_clk skew at SS (87.7 ps, limit 80,
timed on the extracted wires; the 82.7 ps published first was the timing of pin loads alone) and
the clock-trunk layer rule. The run is recorded in `runs/route-7.rst`.

Run route-8 rebuilt the design with the fixes for those items: synthesis to detailed routing at
2cb861c from an empty build folder, the ECO at 9106a11 and the final stage at 5f69f14 in the same
folder by content stamps (each later commit changes only the stages from which the run went on).
Its record, `runs/route-8.rst`, gives what it has shown so far. Every open item is in
`signoff/pending` and under Known weaknesses.

Each figure names the run that made it (see `runs/runs.csv`). The sign-off figures come from
signoff-5 and the layout figures from route-7 unless a row names another run.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Descriptor rate, workload with bank conflicts | at least 900 per 1000 cycles | 989 | bench `+test=workload`, run ci-2 | met |
| Conflict-free rate | 1 per cycle | 1000 per 1000 | bench `+test=stream`, run ci-2 | met |
| Work request to descriptor | at most 9 cycles | 8 | bench `+test=pipeline`, run ci-2 | met |
| ACK transfer to the next descriptor of a waiting QP | at most 17 cycles at the ports | 16 | bench `+test=window`, run ci-2 | met |
| ACK out of the synchroniser to a window base visible to spraying | at most 6 core cycles | 5 (280 and 855 ACKs without a bank wait) | `make check-ack-base` on c9e1e58 | met |
| Bench, coverage, mutants | every run, 90% lines and branches, 85% and 70% of mutants | 16 of 16 runs, 100% lines and branches, 30 of 30 and 19 of 20 mutants caught | run signoff-5 | met |
| Gate-level bench, equivalence, RTL match, structure, crossings | pass | pass on the final netlist | run signoff-5 | met |
| Setup and hold at SS, TT and FF, both modes | 0 | setup +6.0 ps, hold +3.7 ps | run signoff-5 | met |
| Port skew, clock slew | 62.5 ps, 60 ps | port skew 47.3 ps; clock slew 79.7 ps at TT on one register-tree pin (54 pins and 91.2 ps on the gated trees in signoff-4) | run signoff-5 | open |
| Slew, capacitance, port buffers | Liberty and SDC limits | met | run signoff-5 | met |
| Clock skew per domain | at most 80 ps | core_clk 87.7 ps at SS and 68.7 ps at FF, rx_clk 45.1 and 29.4 ps (the check as corrected in 9106a11; it had timed pin loads alone and given 82.7 ps) | own skew check on route-7 | open |
| Routing | no violation | one M6 short with the south band's blockage on `u_banks/_03070_` | run signoff-5 | open |
| DRC | no class beyond a stock block's | no marker in three draws of 90 of 450 windows (4 of V7.M7.EN.1 in signoff-4) | run signoff-5 and `--seed 2`, `--seed 3` | met |
| LVS, parasitics, corners, power, static IR drop | pass, drop within 2.5% per rail | pass; 152.0 mW on the bench workload at TT, drop 1.14% on VDD and 1.58% on VSS (all figures in `runs/signoff.csv`) | run signoff-5 | met |
| Rule compliance | full | 3,435 clock-trunk shapes below M5 (2,952 on route-6); 3 M6 shapes of a router short in the south band; reserved tracks and padding clean | own rule-compliance report on route-7 | open |
| Scan shift, four-state reset | pass | all 16 chains shift; 20 of 20 outputs known after reset | own checks on route-7 | met |
| Cells | about 50,000 (sign-off bar 150,000) | 104,051 after synthesis, 118,226 placed | run signoff-5 | estimate corrected, see below |
| Outline | 2:1 at 50% starting utilisation | die 298.08 x 149.04 um, 49.53% at the start, 55.8% final | own utilisation check on route-7 | met, frozen |
| SLVT share | at most 35% | 11.7% | own check on route-7 | met |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL, 25 checks passing; release bars SIGNOFF FAIL, 26 checks passing | runs signoff-5 and release-1 | open |

The cell count is about twice the planned 50,000 at every path count. The completion ring alone is
47,561 cells and the message table 22,980, against 16,000 and 6,000 in the size estimate. The size
estimate is corrected rather than the function cut, and `NUM_PATHS` is 8, the value of 8 to 32 that
comes nearest the estimate (110,299 cells at 16).

## RTL freeze

The RTL is frozen at commit 045c2ff, with `NUM_PATHS` = 8. The outline is held at the size solved
for that netlist: die 298.08 x 149.04 um (44,425 um2), core 293.76 x 144.72 um, 2:1 with the long
side east-west, at 49.6% starting utilisation. A later RTL change needs a reason from a report, a
review finding or a failing test.

## Known weaknesses

- The clock slew limit (60 ps at TT) was missed by 19.7 ps on one pin of the register tree,
  `u_ack_fifo/out_data_q[41]`, a flop that the tree builder had hung on a branch net (run
  signoff-5). Such flops now get a leaf buffer of their own (two of them in run route-8).
- The own skew check extracted the wires but never gave them to the timer, so its figures up to
  route-7 were the timing of pin loads alone (82.7 ps at SS on route-7, 74.2 ps on route-6). Read
  through SPEF, route-7 gives 87.7 ps at SS. The first functional round of the ECO now trims the
  skew with delay buffers at the clock pins of early gated trees (112 on route-8, 71.5 ps at SS on
  its first final database).
- Clock nets that feed clock gates and the roots of the gated trees count as trunk under the
  product rule, and the router runs parts of them on M2 to M4: 3,216 shapes outside via stacks at
  pins on route-8 before its ECO (3,424 on route-7). Three attempts missed: trunk guides cut back
  to the pins' gcells (route-7), the trunk routed alone (trial drt-trunk-1), and the trunk alone
  with M2 to M4 blocked outside windows around its pins (trials drt-trunk-2 and -3). M5 runs
  north-south, so the step between a pin and its net's M5 track is made on M4, which the router
  prefers to M6 (two vias fewer), and guides cannot be finer than a gcell (0.54 um). The class
  stays open under the three-attempt rule.
- The ECO routed incrementally until the router stopped on pins whose nets had kept their wires
  and found no access point left (DRT-1231, route-7). It now reroutes every net from its guides in
  each round, about 38 minutes a round on 12 threads. Its repairs time the nets that they add or
  change on pin loads alone until the next round: route-8's second round repaired to +1.0 ps and
  routed to -12.5 ps on scan-enable paths into clock gates, by the ECO's own timing (the sign-off
  timing of the first final database passed all 36 setup and hold items). The scan-enable and
  reset distribution still has no tree of its own built before the clock tree.
- Route-8's ECO left three nets of its skew trim without a guide, and the detailed router skipped
  them without a word; the first final database failed LVS and parasitics on them. The final stage
  now routes such nets and stops if one stays open.
- Route-7's one short in the south band came from a net that climbed through an M6 pad to M7 over
  the band. M7 is now blocked over the band between the grid's straps, and route-8's detailed route
  ended with no violation and no shape in the band.
- The timing model's clock-to-output of `wr_ready` at FF is 13.3 ps earlier than the block's, against
  the read-back's tolerance of 10 ps, because its output buffer drives 10.5 fF of wire inside the
  block (views of route-7).
- One mutant survives, above the bars: `flush_request_q` read as 0 in the term `!flush_request_q`
  of `stopping_next` in the ACK queue. It would only act if the rx side saw the flush acknowledge in
  the cycle that the core restart ends, but the acknowledge rises at least two core cycles after the
  restart falls and both cross in the same synchroniser, so no input sequence reaches it. Its
  equivalence proof does not finish within the mutants check's minute.
- One QP that stops receiving ACKs holds the head of the completion ring, and the ring and the
  message table can then fill and block every QP, including the `QP_CONTROL` write that would flush
  it (design review R18). A core reset is the recovery, and the integration notes ask the
  queue-fetch block to limit each QP's messages not yet completed.
- The bench's check that its path count equals the design's was seen to fail on a copy of the RTL
  with another `NUM_PATHS`, which is not kept in `tests/cases/`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `wakarusa_txs` |
| `tb/` | self-checking testbench, its reference model and receiver model, the macro model |
| `models/` | Murphi models of the message protocol and of the pipelines (`make model`) |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | the block's Tcl flow for Yosys and OpenROAD |
| `scripts/` | the project's own checks (floorplan and scan, scan shift, four-state reset, skew, SLVT, utilisation, rule compliance, ACK to base latency on the RTL) and the hand-off views |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | plan, interface specification, design review, protocol models, integration notes |
| `runs/` | run table, run records and layout pictures |
| `tests/` | the check of the rebuild stamps, and in `tests/cases/` the inputs that the project's own checks must reject |

## Tools

The project needs the machine's `signoff` command, which is its sign-off, and Yosys (with
read_slang), OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 and the ASAP7 platform of
OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`. `make model` also needs Debian's `rumur`.

## Test command

```
make -j4 ci
```

It runs `signoff run signoff/wakarusa_txs.toml --only lock,design,bench,mutants,coverage`, beside it the flow through
placement with its gate (constraints that match nothing, unconstrained endpoints, macro placement,
supplies), the gate's and the floorplan check's fault cases, `signoff run --early` on the placed
database, the check of the rebuild stamps with its fault cases, and the bench built with probes that
measures the ACK's way from the synchroniser to a visible window base, with its fault case. `.ci/run` installs what it uses
and calls it.

Other targets: `make synth`, `make floorplan`, `make place`, `make place-report`, `make chains`,
`make cts`, `make grt`, `make route`, `make eco`, `make final`, `make gds`, `make views` (the
hand-off views, with `make views-fault` for their fault cases), `make views-readback` (every view
read by its consumer, with `make views-readback-fault`), `make own-checks` (with
`make own-checks-fault`), `make model`, `make release` (the release bars on the final
database), and `make -k -j2 signoff`, which rebuilds everything to GDS and runs the whole `signoff
run` beside the own checks (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` for a run of
record). It takes hours and runs outside CI.

## Rebuilds

Each stage depends on the database of the stage before it and on a stamp under
`build/flow/stamps/` that holds the checksums of its scripts, settings, RTL and constraints. A
stamp is rewritten only when that content changes, so a new checkout, which gives every file a new
date, rebuilds nothing in a build folder that survived it, while an edited settings file rebuilds
its stage and every stage after it. `make stamps-check` shows both on a copy of the checkout with
empty stand-in databases, and `make stamps-check-fault` shows it failing on stamps that follow file
dates or file names only. A build folder from before the stamps is judged once on file dates. If
its databases are known to come from the current scripts, `make stamps-adopt` dates every stamp
back instead, so that only a later change rebuilds. Note that `make -n` and `make -q` also bring the
stamps up to date.
