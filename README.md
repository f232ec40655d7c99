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

The design is **not signed off**. The last whole `signoff run` is signoff-4 on route-6, and the
table below gives its figures. Route-6 continued route-5's database, so a run of record from a clean
checkout followed: route-7, `make -k -j2 signoff SIGNOFF_FLAGS=--record` in an empty build folder,
with a fix for each class that signoff-4 left open (see `runs/route-7.rst`). It built synthesis to
detailed routing at commit c0bd7ca. Its ECO stopped in the router on pins without access points
(DRT-1231), and after four changes to the ECO script it reroutes every net from its guides in each
round (commit e3b8acc), going on in the same build folder by the content stamps. Its first ECO
round left setup at -129.8 ps behind the scan-enable tree, and its second round met setup (+8.1 ps)
and hold (+3.1 ps) in the functional mode on extracted parasitics. Its shift round and its sign-off
run had not finished when this status was written, so release 1.0, which is to be built from its
database, is not declared yet. The open items are listed in `signoff/pending`.

Each figure names the run that made it (see `runs/runs.csv`). Bench, coverage and mutants come
from signoff-4, and so does everything measured on the layout unless a row names another run.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Descriptor rate, workload with bank conflicts | at least 900 per 1000 cycles | 989 | bench `+test=workload`, run ci-2 | met |
| Conflict-free rate | 1 per cycle | 1000 per 1000 | bench `+test=stream`, run ci-2 | met |
| Work request to descriptor | at most 9 cycles | 8 | bench `+test=pipeline`, run ci-2 | met |
| ACK transfer to the next descriptor of a waiting QP | at most 17 cycles at the ports | 16 | bench `+test=window`, run ci-2 | met |
| ACK out of the synchroniser to a window base visible to spraying | at most 6 core cycles | 5 (280 and 855 ACKs without a bank wait) | `make check-ack-base` on c9e1e58 | met |
| Bench, coverage, mutants | every run, 90% lines and branches, 85% and 70% of mutants | 16 of 16 runs, coverage passed, 29 of 30 and 18 of 20 mutants caught; 30 of 30 and 19 of 20 with the new tests | run signoff-4; `signoff run --only mutants` on d4d0e44 | met |
| Gate-level bench, equivalence, RTL match, structure, crossings | pass | pass on the final netlist | run signoff-4 | met |
| Setup and hold at SS, TT and FF, both modes | 0 | met; -58.5 ps behind `scan_en` after one ECO round (run signoff-3) | run signoff-4 | met |
| Port skew, clock slew | 62.5 ps, 60 ps | port skew met; clock slew 91.2 ps at TT on 54 register clock pins of the completion ring | run signoff-4 | open |
| Slew, capacitance, port buffers | Liberty and SDC limits | met | run signoff-4 | met |
| Clock skew per domain | at most 80 ps | core_clk 82.7 ps at SS and 50.4 ps at FF, rx_clk 30.2 and 18.0 ps (74.2 ps at SS on route-6) | own skew check on route-7 | open |
| Routing | no violation | none; the short of route-5 is gone | run signoff-4 | met |
| DRC | no class beyond a stock block's | 4 markers of V7.M7.EN.1 (V7 enclosure) near the south edge, in 90 of 450 windows | run signoff-4 | open |
| LVS, parasitics, corners, power, static IR drop | pass | pass; 151.5 mW on the bench workload at TT (all figures in `runs/signoff.csv`) | run signoff-4 | met |
| Rule compliance | full | 3,435 clock-trunk shapes below M5 (2,952 on route-6); 3 M6 shapes of a router short in the south band; reserved tracks and padding clean | own rule-compliance report on route-7 | open |
| Scan shift, four-state reset | pass | all 16 chains shift; 20 of 20 outputs known after reset | own checks on route-7 | met |
| Cells | about 50,000 (sign-off bar 150,000) | 104,051 after synthesis | run signoff-4 | estimate corrected, see below |
| Outline | 2:1 at 50% starting utilisation | die 298.08 x 149.04 um, 49.53% at the start, 55.8% final | own utilisation check on route-7 | met, frozen |
| SLVT share | at most 35% | 11.7% | own check on route-7 | met |
| Sign-off | SIGNOFF PASS | not reached | run signoff-4 | open |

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

- The clock slew limit (60 ps at TT) was missed by 31 ps on 54 register clock pins of the
  completion ring's gated trees, whose leaves spanned long thin wires (run signoff-4). The flow now
  splits those leaves by location (run cts-12: leaves reaching more than 20 um from their buffer
  fell from 396 to 10 and the core_clk spread on placement parasitics from 100.2 to 90.8 ps), but
  no sign-off run has measured the slew on a routed database with the split yet.
- Clock nets that feed clock gates and the roots of the gated trees count as trunk under the
  product rule, and the router runs parts of them on M2 to M4. Cutting their guides below M5 back
  to the pins' gcells (first attempt, run route-7) halved the stretches over 1.2 um, but the router
  still steps sideways near the pins: 3,424 shapes and 2,192 um outside via stacks, against 2,952
  and 2,610 um on route-6. 168 of those shapes are on split leaves left with only a dummy load.
- The ECO routed incrementally until the router stopped on pins whose nets had kept their wires
  and found no access point left (DRT-1231, route-7). It now reroutes every net from its guides in
  each round, which costs about 40 minutes a round and moves timing: the first round left -129.8 ps
  on the scan-enable tree, where hold repair had put BUFx2 cells at its root. The scan-enable and
  reset distribution still has no tree of its own built before the clock tree.
- The DRC deck found V7 cuts without their M7 enclosure (V7.M7.EN.1) near the south edge, in the
  power grid's M7 to M8 stacks where the M7 straps end (run signoff-4, 90 of 450 windows). The grid
  now keeps every V7 cut 43 nm inside its M8 strap, which no sign-off run has checked yet.
- The timing model's clock-to-output of `wr_ready` at FF is 13.0 ps earlier than the block's, against
  the read-back's tolerance of 10 ps, because its output buffer drives 10.5 fF of wire inside the
  block (views of route-6).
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
`make own-checks-fault`), `make model`, and `make signoff`, which rebuilds everything to
GDS and runs the whole `signoff run` with the own checks. It takes hours and runs outside CI.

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
