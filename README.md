# Wakarusa-TXS

Wakarusa-TXS is the multipath RDMA transmit scheduler of one 800 Gb/s NIC port. It takes work
requests on a 256-bit stream from the west, cuts each message into MTU packets, checks every packet
against its queue pair's window, gives it a PSN and one of `NUM_PATHS` network paths by
congestion-weighted credit, and sends a 128-bit descriptor east. Coalesced ACKs arrive from the
north on their own clock (rx_clk), free the window and feed congestion back to the path choice.
Message completions leave north, in MSN order within each QP. The state of 1,024 QPs lives in twenty
`fakeregfile_128x64` two-port macros. The block is built flat in ASAP7 at core_clk 800 MHz.

![Routed design, run route-12 (release 1.1)](runs/route-12.png)

The picture is the final database of run route-12, release 1.1, without its power grid. The wiring
covers the logic between the north macro row (base and bitmap banks, with the ACK gap) and the
south row of context banks, and leaves the east and west corners free.

## Status

- **Release 1.1 is signed off.** It is commit **e926770** and run route-12: one `make -k -j2 signoff
  SIGNOFF_FLAGS=--record` from an empty build folder in a clean clone of that commit gave **SIGNOFF
  PASS** (signoff-12: 28 checks passed, its figures recorded in `runs/signoff.csv`) 3 h 7 min after
  the start. The commits from e926770 to 65d146d change documentation, run records, the pending
  list, the route report and a fault case of the bench only, none of them an input of a stage's
  content stamp, so `make` at any of them rebuilds the same database. The figures below come from
  route-12 and signoff-12 unless a row names another run.
- Own checks on that database pass but for the clock-trunk layer rule (3,258 shapes), which stays
  open after four attempts. The hand-off views were built and every view was read back.
- The release bars (`make release`, run release-2, on the same database) gave SIGNOFF PASS (29
  checks passed). They judge the command's own checks only; the clock-trunk row of
  `signoff/pending` is a project row that they do not read, so it stays open beside them.
- Release 1.0 (route-7, not signed off) is superseded. What stays open is listed below.
- **Since release 1.1** (commit e5d9d3b): the ECO gives the nets changed earlier in a round their
  placement estimates again after reading the SPEF, which had dropped them, and repairs with 20 ps
  of setup and 10 ps of hold in hand. On route-12's routed database one round then routed clean
  (+16.7 ps setup, +7.9 ps hold) and the second changed nothing, at the cost of 3,857 more hold
  buffers (trial eco-fix-1, `runs/eco-estimates.rst`). `make` at e5d9d3b and later builds
  another database than release 1.1 from the ECO on. Taken to sign-off in its trial folder, it gave
  SIGNOFF PASS (29 checks; setup +16.6 ps, hold +7.3 ps), with the own checks as on route-12 (trunk
  class 3,191); no clean build of this commit has run yet.

Runs, trials and the history of the flow are in `runs/` (the table is `runs/runs.csv`, the run of
record is `runs/route-12.rst`; weaknesses found and fixed in earlier runs are in
`runs/history.rst`).

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Descriptor rate, workload with bank conflicts | at least 900 per 1000 cycles | 989 | bench `+test=workload`, run signoff-12 | met |
| Conflict-free rate | 1 per cycle | 1000 per 1000 | bench `+test=stream`, run signoff-12 | met |
| Work request to descriptor | at most 9 cycles | 8 | bench `+test=pipeline`, run ci-2 | met |
| ACK transfer to the next descriptor of a waiting QP | at most 17 cycles at the ports | 16 | bench `+test=window`, run ci-2 | met |
| ACK out of the synchroniser to a window base visible to spraying | at most 6 core cycles | 5 (280 and 855 ACKs without a bank wait) | `make check-ack-base` in route-12's `make` at e926770 | met |
| Bench, coverage, mutants | every run, 90% lines and branches, 85% and 70% of mutants | 16 of 16 runs, 100% lines and branches, 30 of 30 and 19 of 20 mutants caught | run signoff-12 | met |
| Gate-level bench, equivalence, RTL match, structure, crossings | pass | pass on the final netlist (gate-level bench 24 of 24) | run signoff-12 | met |
| Setup and hold at SS, TT and FF, both modes | 0 | setup +1.3 ps, hold +2.8 ps | run signoff-12 | met |
| Port skew, clock slew | 62.5 ps, 60 ps | port skew 41.1 ps (core_clk, SS); clock slew at most 32.4 ps | run signoff-12 | met |
| Slew, capacitance, port buffers | Liberty and SDC limits | met, 0 pins over | run signoff-12 | met |
| Clock skew per domain | at most 80 ps | core_clk 64.3 ps at SS and 52.0 ps at FF, rx_clk 15.6 and 14.4 ps | own skew check on route-12 | met |
| Routing | no violation | 0 opens of 118,580 nets, 0 shorts, 0 violations | run signoff-12 | met |
| DRC | no class beyond a stock block's | no marker in the deck's draw of 90 of 450 windows (71,018 markers in 15 rules that stock blocks also break, not judged) | run signoff-12 | met |
| LVS, parasitics, corners, power, static IR drop | pass, drop within 2.5% per rail | pass; 152.1 mW on the bench workload at TT, drop at most 1.58% of a rail (all figures in `runs/signoff.csv`) | run signoff-12 | met |
| Rule compliance | full | 3,258 clock-trunk shapes below M5 outside via stacks at pins (3,359 on route-10); reserved tracks, south band and padding clean | own rule-compliance report on route-12 | open |
| Scan shift, four-state reset | pass | all 16 chains shift; 20 of 20 outputs known after reset | own checks on route-12 | met |
| Hand-off views | every view read by its consumer | all ten read-back sessions pass; every judged model arc within 7.1 ps of the block (`wr_ready` at FF 0.57 ps) | `make views views-readback` on route-12 | met |
| Cells | about 50,000 (sign-off bar 150,000) | 104,051 after synthesis, 117,872 final (9,867 of them hold buffers) | run signoff-12, route report on route-12 | estimate corrected, see below |
| Outline | 2:1 at 50% starting utilisation | die 298.08 x 149.04 um, 49.53% at the start, 55.6% final | own utilisation check on route-12 | met, frozen |
| SLVT share | at most 35% | 11.6% | own check on route-12 | met |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS on route-12's final database from one clean `make` at e926770; release bars SIGNOFF PASS (29 checks) | runs signoff-12 and release-2 | met |

The cell count is about twice the planned 50,000 at every path count. The completion ring alone is
47,561 cells and the message table 22,980, against 16,000 and 6,000 in the size estimate. The size
estimate is corrected rather than the function cut, and `NUM_PATHS` is 8, the value of 8 to 32 that
comes nearest the estimate (110,299 cells at 16).

## Open items

- Rule compliance: 3,258 clock-trunk shapes run on M2 to M4 outside via stacks at pins on
  route-12. Three router-side attempts missed, so the class stays in `signoff/pending` and the
  rule-compliance report does not show full compliance (`runs/route-10.rst`). A fourth attempt,
  via stacks laid at every trunk pin before routing (trial trunk-stacks-1), brought the count to 0
  but added 335 DRC violations and 10 shorts that the router's own count does not see and took
  core_clk skew to 80.9 ps at SS, so it is not in the flow (`runs/trunk-stacks-1.rst`).
- ECO rounds: release 1.1 took two rounds (38 and 37 minutes), its first routed to -0.2 ps of
  setup and -0.1 ps of hold at one endpoint each (`runs/route-12.rst`). The flow since e5d9d3b
  reached one round on the same routed database (trial eco-fix-1); no clean build from an empty
  folder has run it yet.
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
- The sign-off's RTL match is not a full proof: 53 of its 63,900 compare points (among them
  `u_config.deferred_address_q`) rest on 20,000 random cycles (signoff-12's note).
- The plan's aim of 30 ps between port registers and the mean clock arrival is missed (41.1 ps at
  SS), though the sign-off's bar of 62.5 ps is met.

## RTL freeze

The RTL was frozen at commit 045c2ff, with `NUM_PATHS` = 8, and the outline was solved for that
netlist: die 298.08 x 149.04 um (44,425 um2), core 293.76 x 144.72 um, 2:1 with the long side
east-west, at 49.5% starting utilisation. The locked limits hold the die area at 44,426 um2. Since
then the RTL has changed once, at commit 89bf7e7, for two failing tests: the completion ring
reuses any released entry, and a flushed message's completion waits for the descriptors queued
ahead of it. That change added 2,018 um2 of cells, so the netlist now starts at 54.3% of the held
outline (see Open items). A later RTL change needs a reason from a report, a review finding or a
failing test.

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

It runs `signoff run signoff/wakarusa_txs.toml --only lock,design,bench,mutants,coverage`, beside it
the flow through placement with its gate (constraints that match nothing, unconstrained endpoints,
macro placement, supplies), the gate's and the floorplan check's fault cases, `signoff run --early`
on the placed database, the check of the rebuild stamps with its fault cases, and the bench built
with probes that measures the ACK's way from the synchroniser to a visible window base, with its
fault case, and the bench built with a path count of 4 against the design's 8, which must fail its
first reads (`make check-bench-paths-fault`). It also runs the ECO's SPEF filter on a two-net case
and on a SPEF cut inside a net, which it must reject. `.ci/run` installs what it uses and calls it.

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
