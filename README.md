# Wakarusa-TXS

Wakarusa-TXS is the multipath RDMA transmit scheduler of one 800 Gb/s NIC port. It takes work
requests on a 256-bit stream from the west, cuts each message into MTU packets, checks every packet
against its queue pair's window, gives it a PSN and one of `NUM_PATHS` network paths by
congestion-weighted credit, and sends a 128-bit descriptor east. Coalesced ACKs arrive from the
north on their own clock (rx_clk), free the window and feed congestion back to the path choice.
Message completions leave north, in MSN order within each QP. The state of 1,024 QPs lives in twenty
`fakeregfile_128x64` two-port macros. The block is built flat in ASAP7 at core_clk 800 MHz.

![Placed design, run place-6](runs/place-6.png)

The picture is the placed design of run place-6 (the frozen RTL): twelve base and bitmap macros
along the north edge in back-to-back pairs with the ACK gap between the base pairs, the eight
context macros along the south edge, and the south 6 um band kept free of M6 (blue).

## Status

The design is **not signed off**, and it has not been routed yet. The RTL is frozen at commit
045c2ff (see below). The testbench, its reference model, the protocol models, the constraints of
both modes and the flow through placement, scan stitching, clock tree and global routing are in,
together with the detailed-routing, ECO, finishing, GDS and hand-off view scripts, which have not
yet run to the end on the frozen design. The first detailed route of the frozen design finished one
round (45,303 violations, 36 minutes, run route-2) before it was stopped. Every open item is listed
in `signoff/pending`.

Each figure names the run that made it (see `runs/runs.csv`). Bench, coverage and mutant figures
and the placement of ci-2 come from commit 5b9be82. The logic checks on the clock-tree database
ran on commit 783377e, and the constraint checks on the global-route database with the
constraints of commit 2f7956b.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Descriptor rate, workload with bank conflicts | at least 900 per 1000 cycles | 989 | bench `+test=workload`, run ci-2 | met |
| Conflict-free rate | 1 per cycle | 1000 per 1000 | bench `+test=stream`, run ci-2 | met |
| Work request to descriptor | at most 9 cycles | 8 | bench `+test=pipeline`, run ci-2 | met |
| ACK transfer to the next descriptor of a waiting QP | at most 17 cycles at the ports | 16 | bench `+test=window`, run ci-2 | met |
| Bench, coverage, mutants | every run, 90% lines and branches, 85% and 70% of mutants | 16 of 16, 100% and 100%, 29 of 30 and 18 of 20 | run ci-2 | met |
| core_clk setup at SS | WNS 0 | -4.2 ps, TNS -5.8 ps after the tree, on global-route parasitics | run grt-2, early run of signoff-1 | open, routing not run |
| Hold at SS and FF | 0 | -13.8 ps functional, +5 ps shift, after the global-route repair | run grt-2 | open |
| Clock skew per domain | at most 80 ps | core_clk 97 ps at SS by placement estimate (the register files' pins last), rx_clk 13 ps | own skew check on the tree database | open |
| Port budgets, slew | see the limits file | not measured on a routed design | | open |
| Gate-level bench, equivalence, structure, crossings | pass | pass on the clock-tree database | run signoff-1 | met before routing |
| Final netlist against the RTL | proved | 1,255 of 20,126 registers differ or are undecided | run signoff-1 | open |
| Cells | about 50,000 (sign-off bar 150,000) | 104,464 after synthesis, 107,988 after placement | run place-6 | estimate corrected, see below |
| Outline | 2:1 at 50% starting utilisation | die 298.08 x 149.04 um, 49.6% | run ci-2 | met, frozen |
| SLVT share | at most 35% | 14.3% after placement | run place-6 | met so far |
| Static IR drop | 2.5% per rail | not measured on a routed design | | open |
| Rule compliance (trunk layers, reserved tracks, padding) | full | no violation on the clock-tree database | own rule-compliance report | routing not run |
| Sign-off | SIGNOFF PASS | not run in full | | open |

The cell count is about twice the planned 50,000 at every path count. The completion ring alone is
47,392 cells and the message table 23,445, against 16,000 and 6,000 in the size estimate. The size
estimate is corrected rather than the function cut, and `NUM_PATHS` is 8, the value of 8 to 32 that
comes nearest the estimate (110,299 cells at 16).

## RTL freeze

The RTL is frozen at commit 045c2ff, with `NUM_PATHS` = 8. The outline is held at the size solved
for that netlist: die 298.08 x 149.04 um (44,425 um2), core 293.76 x 144.72 um, 2:1 with the long
side east-west, at 49.6% starting utilisation. A later RTL change needs a reason from a report, a
review finding or a failing test.

## Known weaknesses

- Three mutants survive, each above the bars: an entry's predecessor compare in the message table
  (masked by the rewind of the same QP), a flush request that only delays `ack_ready` after a core
  reset, which the specification does not bound, and a config busy term that delays a message behind
  a configuration write by one cycle, still inside the 9 allowed.
- One QP that stops receiving ACKs holds the head of the completion ring, and the ring and the
  message table can then fill and block every QP, including the `QP_CONTROL` write that would flush
  it (design review R18). A core reset is the recovery, and the integration notes ask the
  queue-fetch block to limit each QP's messages not yet completed.
- The `rtl` check cannot match 954 registers of the final netlist with the RTL and finds 301 that
  differ, 256 of them the spray unit's packet counters, although the bench passes on that netlist
  and it is proved equal to the synthesised one (run signoff-1). Not yet diagnosed.
- Fourteen of the sixteen scan chains end on a flop without a reset, so their `scan_out` is unknown
  after reset in the four-state simulation.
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
| `scripts/` | the project's own checks (floorplan and scan, scan shift, four-state reset, skew, SLVT, utilisation, rule compliance) and the hand-off views |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | plan, interface specification, design review, protocol models, integration notes |
| `runs/` | run table, run records and layout pictures |
| `tests/cases/` | inputs that the project's own checks must reject |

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
supplies), the gate's and the floorplan check's fault cases, and `signoff run --early` on the placed
database. `.ci/run` installs what it uses and calls it.

Other targets: `make synth`, `make floorplan`, `make place`, `make place-report`, `make chains`,
`make cts`, `make grt`, `make route`, `make eco`, `make final`, `make gds`, `make views` (the
hand-off views, with `make views-fault` for their fault cases), `make own-checks` (with
`make own-checks-fault`), `make model`, and `make signoff`, which rebuilds everything to
GDS and runs the whole `signoff run` with the own checks. It takes hours and runs outside CI.
