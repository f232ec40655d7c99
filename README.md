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

- **Signed off:** run route-10, one `make -k -j2 signoff SIGNOFF_FLAGS=--record` from an empty
  build folder at commit **88f3df2**, gave **SIGNOFF PASS** in signoff-10 (28 checks). Its own
  checks pass but for the clock-trunk layer rule, and its views read back but for `wr_ready`'s FF
  model. The figures below come from it unless a row names another run.
- **Release:** release 1.0 is route-7, which is not signed off. Release 1.1 is to be route-10's
  successor, rebuilt from its release commit within one session; it has not been declared.
- **Since route-10:** the placement stage builds the clock gates' scan-enable tree and puts each
  output's port buffer on its pin, the clock-tree stage delays the early gated trees, the ECO edits
  both modes and routes once a round, and the timing models no longer depend on the session that
  writes them. These changes have been run only as trials, so `make` at the current commit does
  not repeat route-10. Trial cts-trim-2 (the flow of 9440208 from route-11's chains database) took
  two ECO rounds and gave SIGNOFF PASS (29 checks; setup +1.3 ps, hold +2.8 ps, core_clk skew
  64.3 ps at SS), with the trunk class failing as on route-10 (`runs/cts-trim.rst`).

Runs, trials and the history of the flow are in `runs/` (the table is `runs/runs.csv`; weaknesses
found and fixed in earlier runs are in `runs/history.rst`).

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
| Hand-off views | every view read by its consumer | all sessions read on route-10; `wr_ready` FF model 12.9 and 13.5 ps early there, tolerance 10 ps. On route-11's routed database before its ECO, 0.57 and 0.53 ps, every judged arc within 6.9 ps | `make views-readback` on route-10; trial views-session-1 | open until a final database's views are read back |
| Cells | about 50,000 (sign-off bar 150,000) | 104,051 after synthesis, 119,414 placed | run signoff-10 | estimate corrected, see below |
| Outline | 2:1 at 50% starting utilisation | die 298.08 x 149.04 um, 49.53% at the start, 55.9% final | own utilisation check on route-10 | met, frozen |
| SLVT share | at most 35% | 11.6% | own check on route-10 | met |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS on route-10's final database from one clean `make` at 88f3df2; release 1.0 (route-7): SIGNOFF FAIL with 25 checks passing, release bars 26 | runs signoff-10, signoff-5 and release-1 | met on route-10 |

The cell count is about twice the planned 50,000 at every path count. The completion ring alone is
47,561 cells and the message table 22,980, against 16,000 and 6,000 in the size estimate. The size
estimate is corrected rather than the function cut, and `NUM_PATHS` is 8, the value of 8 to 32 that
comes nearest the estimate (110,299 cells at 16).

## Open items

- Rule compliance: 3,359 clock-trunk shapes run on M2 to M4 outside via stacks at pins on
  route-10. Three router-side attempts missed, so the class stays in `signoff/pending` and the
  rule-compliance report does not show full compliance (`runs/route-10.rst`). A fourth attempt,
  via stacks laid at every trunk pin before routing (trial trunk-stacks-1), brought the count to 0
  but added 335 DRC violations and 10 shorts that the router's own count does not see and took
  core_clk skew to 80.9 ps at SS, so it is not in the flow (`runs/trunk-stacks-1.rst`).
- Hand-off views: the `wr_ready` fix has been read back only on a routed database before its ECO.
- ECO rounds: the aim is one round. On trial cts-trim-2 the first round routed to -0.2 ps of setup
  and -0.1 ps of hold at one endpoint each, so the second round ran (`runs/cts-trim.rst`).
- The scan chains are still ordered by location alone. Ordering them by clock leaf (trial
  chain-order-1) took the global route's hold buffers from 848 to 3 but doubled the scan wiring and
  ended global route at -21.1 ps, so it is not in the flow.
- One mutant survives, above the bars: `flush_request_q` read as 0 in the term `!flush_request_q`
  of `stopping_next` in the ACK queue. The acknowledge rises at least two core cycles after the
  restart falls and both cross in the same synchroniser, so no input sequence reaches it. Its
  equivalence proof does not finish within the mutants check's minute.
- One QP that stops receiving ACKs holds the head of the completion ring, and the ring and the
  message table can then fill and block every QP, including the `QP_CONTROL` write that would flush
  it (design review R18). A core reset is the recovery, and the integration notes ask the
  queue-fetch block to limit each QP's messages not yet completed.
- The bench's check that its path count equals the design's was seen to fail on a copy of the RTL
  with another `NUM_PATHS`, which is not kept in `tests/cases/`.

## RTL freeze

The RTL is frozen at commit 045c2ff, with `NUM_PATHS` = 8. The outline is held at the size solved
for that netlist: die 298.08 x 149.04 um (44,425 um2), core 293.76 x 144.72 um, 2:1 with the long
side east-west, at 49.6% starting utilisation. A later RTL change needs a reason from a report, a
review finding or a failing test.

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
measures the ACK's way from the synchroniser to a visible window base, with its fault case. It also runs the ECO's SPEF filter on a two-net case and on a SPEF cut inside a net, which it must reject. `.ci/run` installs what it uses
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
