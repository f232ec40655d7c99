# Wakarusa-TXS

Wakarusa-TXS is the multipath RDMA transmit scheduler of one 800 Gb/s NIC port. It takes work
requests on a 256-bit stream from the west, cuts each message into MTU packets, checks every packet
against its queue pair's window, gives it a PSN and one of `NUM_PATHS` network paths by
congestion-weighted credit, and sends a 128-bit descriptor east. Coalesced ACKs arrive from the
north on their own clock (rx_clk), free the window and feed congestion back to the path choice.
Message completions leave north, in MSN order within each QP. The state of 1,024 QPs lives in twenty
`fakeregfile_128x64` two-port macros. The block is built flat in ASAP7 at core_clk 800 MHz.

![Placed design, run place-1](runs/place-1.png)

The picture is the placed design of run place-1: twelve base and bitmap macros along the north
edge in back-to-back pairs, the eight context macros along the south edge, and the south 6 um band
kept free of M6 (blue).

## Status

The design is **not signed off**. The RTL, the testbench and its reference model, two protocol
models, the constraints of both modes and the flow through placement are in. Clock tree, routing,
GDS, the hand-off views and a full `signoff run` have not been done yet. Every open item is listed
in `signoff/pending`.

Each figure names the run that made it. Bench figures and run ci-1 are from commit c8f71cd,
runs place-1 and place-2 from earlier commits (see `runs/runs.csv`).

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Descriptor rate, workload with bank conflicts | at least 900 per 1000 cycles | 990 | bench `+test=workload`, run ci-1 | met |
| Conflict-free rate | 1 per cycle | 1000 per 1000 | bench `+test=stream`, run ci-1 | met |
| Work request to descriptor | at most 9 cycles | 7 | bench `+test=pipeline`, run ci-1 | met |
| ACK out of the synchroniser to the window check | at most 6 cycles | 5 by design | bench `+test=window` (port-level bound) | met at the ports |
| core_clk setup at SS, placed, ideal clocks | WNS 0, about -60 ps at placement | +4 ps, TNS 0 | run place-5 (commit 2484441) | placement goal met, sign-off open |
| Cells | about 50,000 (limit file: 100,000) | 113,772 after placement | run ci-1 | estimate corrected, see below |
| Outline | 2:1 at 50% starting utilisation | 302.4 x 151.2 um die, 49.7% | run ci-1 | met, not frozen |
| SLVT share | at most 35% | 14.4% | run ci-1 | met |
| Hold, skew, port budgets, slew | see the limits file | not run | | open |
| Static IR drop | 2.5% per rail | 1.86% (estimate at placement) | `make place-report` | sign-off not run |
| Rule compliance (trunk layers, reserved tracks, padding) | full | reserved-track blockages and padding checked at placement | `make check-floorplan` | routing not run |
| Sign-off | SIGNOFF PASS | not run in full | | open |

The cell count is about twice the planned 50,000. The completion buffer alone is 50,641 cells
(11,388 of its flops are the 256 entries) and the message table 21,161, against 16,000 and 6,000 in
the size estimate. The size estimate is corrected rather than the function cut. `NUM_PATHS` is 16.
By the sizing rule it should be 8, the value nearest 50,000, but the testbench still assumes 16
paths, so the change is pending.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `wakarusa_txs` |
| `tb/` | self-checking testbench, its reference model and receiver model, the macro model |
| `models/` | Murphi models of the message protocol and of the pipelines (`make model`) |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | the block's Tcl flow for Yosys and OpenROAD |
| `scripts/` | the floorplan and scan check |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | plan, interface specification, design review, protocol models, integration notes |
| `runs/` | run table, run records and layout pictures |
| `tests/cases/` | inputs that the project's own checks must reject |

## Tools

The project needs the machine's `signoff` command, which is its sign-off, and Yosys (with
read_slang), OpenROAD, Verilator, Python 3 and the ASAP7 platform of OpenROAD-flow-scripts at
`$FLOW_HOME/platforms/asap7`. `make model` also needs Debian's `rumur`.

## Test command

```
make -j4 ci
```

It runs `signoff run signoff/wakarusa_txs.toml --only lock,design,bench,mutants,coverage`, beside it the flow through
placement with its gate (constraints that match nothing, unconstrained endpoints, macro placement,
supplies), the gate's and the floorplan check's fault cases, and `signoff run --early` on the placed
database. `.ci/run` installs what it uses and calls it.

Other targets: `make synth`, `make floorplan`, `make place`, `make place-report`, `make model`.
