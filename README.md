# Wakarusa-TXS

Wakarusa-TXS is the multipath RDMA transmit scheduler of one 800 Gb/s NIC port. It takes work
requests on a 256-bit stream from the west, cuts each message into MTU packets, checks every packet
against its queue pair's window, gives it a PSN and one of `NUM_PATHS` network paths by
congestion-weighted credit, and sends a 128-bit descriptor east. Coalesced ACKs arrive from the
north on their own clock (rx_clk), free the window and feed congestion back to the path choice.
Message completions leave north, in MSN order within each QP. The state of 1,024 QPs lives in twenty
`fakeregfile_128x64` two-port macros. The block is built flat in ASAP7 at core_clk 800 MHz.

![Routed design, run route-13 (release 1.2)](runs/route-13.png)

The picture is the final database of run route-13, release 1.2, without its power grid. The wiring
covers the logic between the north macro row (base and bitmap banks, with the ACK gap) and the
south row of context banks, and most of the east and west corners.

## Status

- **The RTL at HEAD has no signed-off layout yet.** Commit **6beff01** changes the RTL once more,
  for new bench phases that fail on release 1.2's RTL: configuration operations now have
  input-buffer entries of their own, need no in-flight room and pass messages that wait for a full
  message table, so several QPs whose ACKs stop no longer block the `QP_CONTROL` writes that
  disable them (design review R18). All 12 bench runs pass on it. Its layout, run route-14, was
  built from synthesis with the flow of 5b85327: three ECO rounds, the first with a skew advance
  of late gated trees, and a threshold-swap stage left the routed design at +10.5 ps of setup and
  +7.6 ps of hold on the flow's own timing with 0 router violations, and the final database and
  GDS were built. Its sign-off run fails the clocks check: clock slew at TT reaches 73.3 ps
  against 60 ps at 9 clock pins of the ACK queue's storage; every other check that finished
  passed (slack 36 of 36). Release bars and views are not run (`runs/route-14.rst`).
- **Release 1.2 is signed off.** It is the RTL of commit **89bf7e7**, which mends two defects of
  release 1.1 (a QP whose ACKs stop no longer blocks the `QP_CONTROL` write that flushes it, and a
  flushed message's completion no longer leaves ahead of its descriptors), built as run route-13:
  one `make -k -j2 gds` from an empty build folder in a clean clone of 89bf7e7 (GDS 2 h 55 min
  after the start), then, in the same folder at commit 3648b13, whose later changes touch no input
  of a stage's content stamp, `make -k -j2 signoff SIGNOFF_FLAGS=--record`, which rebuilt nothing
  and gave **SIGNOFF PASS** (signoff-13: 28 checks passed, figures recorded in `runs/signoff.csv`).
  The figures below are release 1.2's, from route-13 and signoff-13, unless a row names another
  run.
- Own checks on that database pass but for the clock-trunk layer rule (3,561 shapes), open after
  four attempts, and the starting utilisation (54.3% against 50% +- 1), open because the locked
  die area holds the outline of RTL freeze (see RTL freeze). The hand-off views were built and
  every view was read back.
- The release bars (`make release`, run release-3, on the same database) gave SIGNOFF PASS (29
  checks passed). They judge the command's own checks only; the clock-trunk and utilisation rows
  of `signoff/pending` are project rows that they do not read, so both stay open beside them.
- The ECO closed the routed design in one round, the first clean build with the ECO of e5d9d3b.
- Release 1.1 (route-12, commit e926770) is superseded; its figures are in `runs/route-12.rst`.
  What stays open is listed below.

Runs, trials and the history of the flow are in `runs/` (the table is `runs/runs.csv`, the run of
record is `runs/route-13.rst`; weaknesses found and fixed in earlier runs are in
`runs/history.rst`).

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Descriptor rate, workload with bank conflicts | at least 900 per 1000 cycles | 989 | bench `+test=workload`, run signoff-13 | met |
| Conflict-free rate | 1 per cycle | 1000 per 1000 | bench `+test=stream`, run signoff-13 | met |
| Work request to descriptor | at most 9 cycles | 8 (worst of 480) | bench `+test=pipeline`, run signoff-13 | met |
| ACK transfer to the next descriptor of a waiting QP | at most 17 cycles at the ports | 16 (worst of 118) | bench `+test=window`, run signoff-13 | met |
| `QP_CONTROL` write for a QP whose ACKs stopped | taken, the QP's messages flushed in MSN order, other QPs admitted again | taken within the bench's 1,000 cycles, 1,191 later messages completed behind the stalled one | bench `+test=inflight` (single stalled QP), run signoff-13 | met |
| `QP_CONTROL` write while stalled QPs fill the message table or hold 256 messages in flight | taken, the QP's messages flushed, other QPs admitted again | taken 3 cycles after it is presented in all four cases (nine QPs at 256 in flight; two QPs filling the table with three messages buffered, once with a message of the written QP among them, once with an MTU write passing them and a waiting message replaced at the port); fails on b7d6842 | bench `+test=inflight` and `+test=qp` on the RTL of 6beff01 (sign-off command's bench in CI dry runs ci-3 and ci-4); its layout (route-14) is built, not yet signed off | met on the RTL, open in layout |
| Descriptors of a flushed message | none after its completion | 8, 8 and 4 descriptors transfer before the type 1 completions (`QP_CONTROL` enable 0 and 1, error state); none after a completion in any run | bench `+test=qp` (flush paths with `desc_ready` low) and the scoreboard, run signoff-13 | met |
| ACK out of the synchroniser to a window base visible to spraying | at most 6 core cycles | 5 (280 and 861 ACKs without a bank wait) | `make check-ack-base` in route-13's `make signoff` | met |
| Bench, coverage, mutants | every run, 90% lines and branches, 85% and 70% of mutants | 16 of 16 runs, 100% lines and branches, 30 of 30 and 19 of 20 mutants caught | run signoff-13 | met |
| Gate-level bench, equivalence, RTL match, structure, crossings | pass | pass on the final netlist (gate-level bench 24 of 24) | run signoff-13 | met |
| Setup and hold at SS, TT and FF, both modes | 0 | setup +9.3 ps, hold +3.3 ps | run signoff-13 | met |
| Port skew, clock slew | 62.5 ps, 60 ps | port skew 49.7 ps (core_clk, SS); clock slew at most 56.2 ps | run signoff-13 | met |
| Slew, capacitance, port buffers | Liberty and SDC limits | met, 0 pins over | run signoff-13 | met |
| Clock skew per domain | at most 80 ps | core_clk 71.4 ps at SS and 63.0 ps at FF, rx_clk 41.9 and 38.3 ps | own skew check on route-13 | met |
| Routing | no violation | 0 opens of 139,644 nets, 0 shorts, 0 violations | run signoff-13 | met |
| DRC | no class beyond a stock block's | no marker in the deck's draw of 90 of 450 windows (73,516 markers in 14 rules that stock blocks also break, not judged) | run signoff-13 | met |
| LVS, parasitics, corners, power, static IR drop | pass, drop within 2.5% per rail | pass; 157.4 mW on the bench workload at TT, drop at most 1.60% of a rail (all figures in `runs/signoff.csv`) | run signoff-13 | met |
| Rule compliance | full | 3,561 clock-trunk shapes below M5 outside via stacks at pins (3,258 on route-12); reserved tracks, south band and padding clean | own rule-compliance report on route-13 | open |
| Scan shift, four-state reset | pass | all 16 chains shift (1,699 shift cycles); 20 of 20 outputs known after reset | own checks on route-13 | met |
| Hand-off views | every view read by its consumer | all ten read-back sessions pass; every judged model arc within 7.8 ps of the block (`wr_ready` at FF 0.58 ps) | `make views views-readback` on route-13 | met |
| Cells | about 50,000 (sign-off bar 150,000) | 114,907 after synthesis, 138,925 final (17,970 of them hold buffers) | route report on route-13 | estimate corrected, see below |
| Outline | 2:1 at 50% starting utilisation | die 298.08 x 149.04 um held since RTL freeze (49.53% at the start on route-12); 54.28% at the start, 62.5% final | own utilisation check on route-13 | open |
| SLVT share | at most 35% | 10.8% | own check on route-13 | met |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS on route-13's final database (28 checks), built from an empty folder at 89bf7e7; release bars SIGNOFF PASS (29 checks) | runs signoff-13 and release-3 | met |

The cell count is about twice the planned 50,000 at every path count. The completion ring alone is
58,649 cells (47,561 before its QP chains) and the message table 22,980, against 16,000 and 6,000
in the size estimate. The size estimate is corrected rather than the function cut, and `NUM_PATHS`
is 8, the value of 8 to 32 that comes nearest the estimate (110,299 cells at 16, on the RTL of
045c2ff).

## Open items

- Sign-off of the RTL at HEAD (6beff01): route-14's final database (flow of 5b85327, +10.5 ps of
  setup and +7.6 ps of hold on the flow's timing, 0 router violations) fails the sign-off's clocks
  check on clock slew at TT (73.3 ps against 60 ps, 9 pins of `u_ack_fifo/storage_q`), cause not
  traced; `make release` and `make views views-readback` were not run.
  Until it passes, release 1.2 stays the signed-off layout, and it does not carry the mend of
  6beff01: there, stalled QPs that fill the message table or the in-flight limit still need a core
  reset (integration notes). On route-14's final database the own skew check reads core_clk
  65.5 ps at SS and 57.0 ps at FF (rx_clk 55.4 and 52.2 ps), after the ECO's skew advance took the
  late gated trees one buffer up, and the route report 139,917 cells (17,619 hold buffers), 62.9%
  final utilisation and 11.2% SLVT; the rule report counts 3,771 clock-trunk shapes below M5.
- Rule compliance: 3,561 clock-trunk shapes run on M2 to M4 outside via stacks at pins on
  route-13. Three router-side attempts missed, so the class stays in `signoff/pending` and the
  rule-compliance report does not show full compliance (`runs/route-10.rst`). A fourth attempt,
  via stacks laid at every trunk pin before routing (trial trunk-stacks-1), brought the count to 0
  but added 335 DRC violations and 10 shorts that the router's own count does not see and took
  core_clk skew to 80.9 ps at SS, so it is not in the flow (`runs/trunk-stacks-1.rst`).
- Starting utilisation: the RTL of 89bf7e7 starts at 54.3% of the outline held since RTL freeze,
  against 50% +- 1. The locked limits hold the die area at 44,426 um2, and 70 steps of eight rows
  (48,373 um2) would be needed for 50%, so the own utilisation check fails and the row stays in
  `signoff/pending`. The placed-design check in CI holds the placement to the held outline and
  prints the starting utilisation without judging it. The design routed at 62.5% final.
- The scan chains are still ordered by location alone. Ordering them by clock leaf (trial
  chain-order-1) took the global route's hold buffers from 848 to 3 but doubled the scan wiring and
  ended global route at -21.1 ps, so it is not in the flow. Route-13 carries 17,970 hold buffers,
  3,523 of them from its ECO round, most on scan inputs of the completion entries.
- The held-message phase of `+test=inflight` was written when entries were taken in ring order.
  Now that a message takes the lowest free entry, the held message should take the same entry in
  each of its sixteen rounds, because the block is idle before each (found by reasoning, not
  traced), so the phase no longer moves it around the ring. Line and branch coverage of the RTL
  stay at 100%, and the mutants check passes as before (signoff-13).
- One mutant survives, above the bars: `flush_request_q` read as 0 in the term `!flush_request_q`
  of `stopping_next` in the ACK queue. The acknowledge rises at least two core cycles after the
  restart falls and both cross in the same synchroniser, so no input sequence reaches it. Its
  equivalence proof does not finish within the mutants check's minute.
- The sign-off's RTL match is not a full proof: 53 of its 71,565 compare points (among them
  `u_config.deferred_address_q`) rest on 20,000 random cycles (signoff-13's note).
- The plan's aim of 30 ps between port registers and the mean clock arrival is missed (49.7 ps
  at SS), though the sign-off's bar of 62.5 ps is met.

## RTL freeze

The RTL was frozen at commit 045c2ff, with `NUM_PATHS` = 8, and the outline was solved for that
netlist: die 298.08 x 149.04 um (44,425 um2), core 293.76 x 144.72 um, 2:1 with the long side
east-west, at 49.5% starting utilisation. The locked limits hold the die area at 44,426 um2. Since
then the RTL has changed twice for failing tests. At commit 89bf7e7 the completion ring reuses any
released entry, and a flushed message's completion waits for the descriptors queued ahead of it.
That change added 2,018 um2 of cells, so the netlist starts at 54.3% of the held outline (see Open
items). At commit 6beff01 configuration operations pass messages that wait for a full message
table, which takes the ingress from 1,350 to 2,223 cells and the start to 54.6% (route-14). A later RTL change needs a reason from a report, a review finding or a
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
