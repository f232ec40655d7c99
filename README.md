# Wakarusa-TXS

Wakarusa-TXS is the multipath RDMA transmit scheduler of one 800 Gb/s NIC port. It takes work
requests on a 256-bit stream from the west, cuts each message into MTU packets, checks every packet
against its queue pair's window, gives it a PSN and one of `NUM_PATHS` network paths by
congestion-weighted credit, and sends a 128-bit descriptor east. Coalesced ACKs arrive from the
north on their own clock (rx_clk), free the window and feed congestion back to the path choice.
Message completions leave north, in MSN order within each QP. The state of 1,024 QPs lives in twenty
`fakeregfile_128x64` two-port macros. The block is built flat in ASAP7 at core_clk 800 MHz.

![Routed design, run route-10](runs/route-10.png)

The picture is the routed design of run route-10 without its power grid. The wiring covers the
logic between the north macro row (base and bitmap banks, with the ACK gap) and the south row of
context banks, and leaves the east and west corners free.

## Status

Run route-10 is the run of record and is **signed off**: one `make -k -j2 signoff
SIGNOFF_FLAGS=--record` in a clean clone of commit **88f3df2** with an empty build folder built
synthesis, placement, the clock tree, global and detailed routing, three scripted ECO rounds (two
functional, one shift), the final database and the GDS, and its whole `signoff run`, signoff-10,
ended in **SIGNOFF PASS** (28 checks passed; frozen, antenna, rebuilt, levels, faults and record
not applicable). The session that started the run ended before the sign-off run's last two checks;
the same `make` line was run again in the same folder with every stage stamp up to date at 88f3df2,
so only the sign-off run and the own checks were repeated. The record is `runs/route-10.rst`.

The product rules are **not at full compliance**. The own checks on route-10 pass (scan shift of
all 16 chains, four-state reset, skew, SLVT share, utilisation; reserved M7 tracks, the south M6
band and cell padding clean) but for the clock-trunk layer rule: 3,359 shapes of clock nets above
the leaf level run on M2 to M4 outside via stacks at pins. That class stays open in
`signoff/pending` after three attempts, and the rule-compliance report says so. The hand-off views
of route-10 were built and read back; the read-back fails on one port, `wr_ready`, whose FF model
is 12.9 and 13.5 ps early against a tolerance of 10 ps (pending as well).

Release 1.0 is the routed database of run route-7, its hand-off views and the integration notes,
and is **not signed off**: signoff-5 ended in SIGNOFF FAIL with 25 checks passing and the release
bars on it (`make release`, run release-1) in SIGNOFF FAIL with 26 checks passing. Route-10 is the
candidate for the next release; the release bars allow no open item, so with the two pending rows
it cannot pass them yet.

Since 88f3df2 the placement stage gives the clock gates a scan-enable tree of their own
(`flow/scan_tree.tcl`). Trial scan-tree-1 ran it on route-10's placed database through the clock
tree and the global route, where the stage ended at +2.1 ps of setup against -13.6 ps for
route-10. Trial scan-tree-2 then ran the flow of 2b0771b (the tree built by the placement stage)
from route-10's floorplan through detailed routing and the whole ECO: global route ended at
+0.6 ps, and the ECO still took three rounds (routed ends by the ECO's own reading: -8.8, +6.4 ps
of setup; shift hold +3.4 ps), so the tree did not bring the ECO to one round. Since then the
placement stage also moves each output port's buffer onto its pin after global placement
(`flow/port_buffers.tcl`): on route-10 the buffer of `wr_ready` stood 69.5 um from its pin, which
is where its timing model parts from the block (see Known weaknesses). With every input buffer
moved as well (trial port-buffers-1) the reset's port buffer drove a long wire into its tree and
global route ended at -15.5 ps; with outputs only (trial port-buffers-2) every output buffer lies
within 3.3 um of its pin (45 of 196 over 10 um before) and global route ended at +0.5 ps of setup
and +5.0 ps of hold. Neither change has been signed off, no figure below comes from them, and
`make` at the current commit rebuilds from placement and does not repeat route-10. The trials are
recorded in `runs/scan-tree-2.rst`.

Earlier runs: route-8 (commit 2cb861c to 5f69f14, stages continued in one folder) was signed off by
signoff-8 on a machine that has since been replaced; route-9 (a clean rebuild at 06b1011) repeated
it exactly to detailed routing and was stopped in an ECO that did not converge. Both are recorded in
`runs/`.

Each figure names the run that made it (see `runs/runs.csv`). The sign-off figures come from
signoff-10 and the layout figures from route-10 at 88f3df2 unless a row names another run.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Descriptor rate, workload with bank conflicts | at least 900 per 1000 cycles | 989 | bench `+test=workload`, run signoff-10 | met |
| Conflict-free rate | 1 per cycle | 1000 per 1000 | bench `+test=stream`, run signoff-10 | met |
| Work request to descriptor | at most 9 cycles | 8 | bench `+test=pipeline`, run ci-2 | met |
| ACK transfer to the next descriptor of a waiting QP | at most 17 cycles at the ports | 16 | bench `+test=window`, run ci-2 | met |
| ACK out of the synchroniser to a window base visible to spraying | at most 6 core cycles | 5 (280 and 855 ACKs without a bank wait) | `make check-ack-base` in route-10's `make` at 88f3df2 | met |
| Bench, coverage, mutants | every run, 90% lines and branches, 85% and 70% of mutants | 16 of 16 runs, 100% lines and branches, 30 of 30 and 19 of 20 mutants caught | run signoff-10 | met |
| Gate-level bench, equivalence, RTL match, structure, crossings | pass | pass on the final netlist (gate-level bench 24 of 24) | run signoff-10 | met |
| Setup and hold at SS, TT and FF, both modes | 0 | setup +8.3 ps, hold +3.1 ps | run signoff-10 | met |
| Port skew, clock slew | 62.5 ps, 60 ps | port skew 51.3 ps (core_clk, SS); clock slew at most 45.9 ps | run signoff-10 | met |
| Slew, capacitance, port buffers | Liberty and SDC limits | met, 0 pins over | run signoff-10 | met |
| Clock skew per domain | at most 80 ps | core_clk 70.0 ps at SS and 57.1 ps at FF, rx_clk 14.6 and 13.8 ps (87.7 ps at SS on route-7) | own skew check on route-10 | met |
| Routing | no violation | 0 opens of 120,122 nets, 0 shorts, 0 violations | run signoff-10 | met |
| DRC | no class beyond a stock block's | no marker in the deck's draw of 90 of 450 windows | run signoff-10 | met |
| LVS, parasitics, corners, power, static IR drop | pass, drop within 2.5% per rail | pass; 152.2 mW on the bench workload at TT, drop at most 1.58% of a rail (all figures in `runs/signoff.csv`) | run signoff-10 | met |
| Rule compliance | full | 3,359 clock-trunk shapes below M5 outside via stacks at pins (3,339 on route-8, 2,952 on route-6); reserved tracks, south band and padding clean | own rule-compliance report on route-10 | open |
| Scan shift, four-state reset | pass | all 16 chains shift; 20 of 20 outputs known after reset | own checks on route-10 | met |
| Hand-off views | every view read by its consumer | all sessions read; `wr_ready` FF model 12.9 and 13.5 ps early, tolerance 10 ps | `make views-readback` on route-10 | open |
| Cells | about 50,000 (sign-off bar 150,000) | 104,051 after synthesis, 119,414 placed | run signoff-10 | estimate corrected, see below |
| Outline | 2:1 at 50% starting utilisation | die 298.08 x 149.04 um, 49.53% at the start, 55.9% final | own utilisation check on route-10 | met, frozen |
| SLVT share | at most 35% | 11.6% | own check on route-10 | met |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS on route-10's final database from one clean `make` at 88f3df2; release 1.0 (route-7): SIGNOFF FAIL with 25 checks passing, release bars 26 | runs signoff-10, signoff-5 and release-1 | met on route-10 |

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

- The own skew check extracted the wires but never gave them to the timer, so its figures up to
  route-7 were the timing of pin loads alone (82.7 ps at SS on route-7, 74.2 ps on route-6). Read
  through SPEF, route-7 gives 87.7 ps at SS, over the limit, and release 1.0 carries that skew. The
  ECO's skew trim brought route-8 to 73.1 ps, 6.9 ps inside the limit.
- Clock nets that feed clock gates and the roots of the gated trees count as trunk under the
  product rule, and the router runs parts of them on M2 to M4: 3,359 shapes outside via stacks at
  pins on route-10 (3,339 on route-8, 3,424 on route-7). Three attempts missed: trunk guides cut
  back to the pins' gcells (route-7), the trunk routed alone (trial drt-trunk-1), and the trunk
  alone with M2 to M4 blocked outside windows around its pins (trials drt-trunk-2 and -3). M5 runs
  north-south, so the step between a pin and its net's M5 track is made on M4, which the router
  prefers to M6 (two vias fewer), and guides cannot be finer than a gcell (0.54 um). The class
  stays open under the three-attempt rule, so the rule-compliance report does not show full
  compliance.
- The ECO reroutes every net from its guides in each round, about 38 minutes a round on 12
  threads on route-8's machine (77 to 87 minutes on route-10's), and route-8 and route-10 took two
  functional rounds and a shift round. Its repairs time the nets
  that they add or change on pin loads alone until the next round: route-8's second round repaired
  to +1.0 ps and routed to -12.5 ps on scan-enable paths into clock gates by the ECO's own timing,
  while sign-off found +8.0 ps. The clock gates' scan-enable pins get a tree of their own in the
  placement stage in the commits after route-10's (not yet in a full run); the registers' scan-enable pins and the
  resets have none.
- The ECO reads the constraints before the SPEF, so the register from which the port budgets count
  (the one nearest the mean clock arrival) is chosen on pin loads alone, where the sign-off extracts
  first. On the same database and SPEF the ECO's order reads the worst port path, `scan_en` into a
  clock gate, 16.6 ps worse than the sign-off's order (-46.9 against -30.3 ps on eco-keep-1's
  database, -2.1 against +14.3 ps on eco-keep-2's; trial sdc-order-1). This is why each round read
  its start worse than the last had ended (route-8: -49.6 against -22.5 ps). The ECO repairs to its
  own figure, so those 16 ps act as an unplanned margin for the wire loads that its repairs do not
  see; with the sign-off's order and estimated wires on the nets that it makes, the repair stopped at
  -26.2 ps. The order stays until the scan-enable distribution has a tree of its own.
  `flow/route_report.tcl` reads the SPEF first since commit 4a0f1c0.
- Route-8's ECO left three nets of its skew trim without a guide, and the detailed router skipped
  them without a word, so the final stage routed the whole design again (43 minutes). Its
  incremental global route started after the trim. A whole global route in each round instead
  (run route-9) did not converge: -58.1 ps of setup after the second functional round. The ECO now
  keeps the guides, starts the incremental global route ahead of the trim, and stops on a net left
  without a guide or without a wire; in route-10 its two functional rounds routed with no open net.
- On the machine that ran route-9, a clean rebuild takes about 2 hours 20 minutes to the routed
  design and 70 minutes for each ECO round (62 and 70 minutes of them in the detailed router), so
  that synthesis to GDS with three ECO rounds and the sign-off run come to 7 hours or more, more than
  one session leaves for a run that must land in it.
- The skew trim delays 112 gated trees by about 20 ps, and hold repair then added 1,505 buffers in
  the first functional round (361 on route-7), most of them on scan-in paths.
- The timing model's clock-to-output of `wr_ready` at FF is 12.9 (rise) and 13.5 ps (fall) earlier
  than the block's, against the read-back's tolerance of 10 ps (views of route-10; 12.7 and 13.3 ps
  on route-7's and on eco-keep-2's database, trial views-wr-1). Its port buffer drives 35 ps of wire
  to the pin, which the model lumps onto the buffer. With the output buffers on their pins, the
  routed database of cd03cc2 (before its ECO) gives 0.57 and 0.53 ps early at FF and every judged
  arc within 6.9 ps (trial views-session-1); its final database has not been read back.
- Models used to depend on the session that wrote them. OpenSTA reduces each net's parasitics
  under the port loads of the first timing after the SPEF is read, and `write_timing_model` keeps
  those reductions, so a session that timed the SPEF under the constraints' 10 fF (as the port
  budgets do when the constraints are read after it) put every output 7.8 to 12.7 ps (FF) and
  16.5 to 27.8 ps (SS) after the block's. `scripts/views_timing.tcl` now clears the output loads
  before it reads the SPEF, and writes the same models whether it extracts or reads an earlier
  SPEF (`VIEWS_SPEF`), as trial views-session-1 showed.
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
database, in a run of its own: the command refuses `--release` beside `--record`), and `make -k -j2 signoff`, which rebuilds everything to GDS and runs the whole `signoff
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
