Trials cts-trim-1, chain-order-1 and cts-trim-2
===============================================

Each trial copied route-11's databases up to the scan chains (``4_1_chains.odb``, at the same
content stamps) into a folder of its own and ran the flow from the clock tree on, so they are
trials, not runs of record.

Where the gated trees' spread comes from
----------------------------------------

The clock arrival at every register and register-file clock pin of route-11 was taken at SS, with
the constraints' 1.05 late derate, on three sets of parasitics of the same tree: the clock-tree
stage's placement estimates (clock wires at M5's resistance), the global route's estimates, and the
routed design's SPEF.

=============================== ============== ============== =================
core_clk sinks (19,466)         Earliest       Latest         Spread
=============================== ============== ============== =================
Clock-tree stage estimates      372.1 ps       455.6 ps       83.5 ps
Global-route estimates          376.8 ps       465.8 ps       89.0 ps
Routed, SPEF                    363.1 ps       442.9 ps       79.8 ps
=============================== ============== ============== =================

In the tree stage's estimates the earliest sinks are the gated trees of
``u_banks/u_history_gate`` and ``u_context_history_gate`` (292 and 74 registers, 372 to 374 ps),
and the latest are the register files' clock pins (447 to 456 ps) and the ACK queue's output
registers (445 ps). Routed, the register files come 8 to 34 ps earlier, the free registers 16 ps
earlier on average, and the gated registers 9 ps earlier on average but from 21 ps earlier to 29 ps
later, so the latest sinks are then completion entries' gated trees (``g_entry[110]``, 442.9 ps).
Below its clock gate a gated tree's insertion is estimated well on the median (0.4 ps) but up to
23 ps short. On ``g_entry[0]``'s static gate the leaf copy that the clock-tree stage splits off
(``clkbuf_2_2__f_..._split2``) takes 37.3 ps in the estimate and 69.0 ps routed: the gated root
net that feeds the leaf copies runs 107 um routed (49 um on M5, 55 um on M6; 126 um on
``g_entry[48]``), so its load rose from 25.7 to 35.3 fF. The spread therefore comes from two
things: the builder leaves the gated trees that sit close to the root about 80 ps ahead of the
register files at every stage, and the split gated trees' root nets route much longer than the
estimate.

Cts-trim-1: gated trees delayed in the clock-tree stage
-------------------------------------------------------

The clock-tree stage runs the ECO's skew trim on placement estimates, after the register files and
``rx_clk`` are balanced and before repair, with a window of 64 ps::

    skew trim: core_clk step 1, 19466 sinks, 372.1 to 455.6 ps, skew 83.5 ps against a window of 64.0 ps
    skew trim: 49 delay buffers at clock gates in step 1
    skew trim: core_clk step 3, 19466 sinks, 391.6 to 455.6 ps, skew 63.9 ps against a window of 64.0 ps

The repairs took the 51 delay buffers in: the stage ended as route-11's did, and global route ended
at +0.4 ps of setup (route-11: +0.5 ps) with 862 hold buffers (848). It was not routed.

Chain-order-1: scan chains ordered by clock leaf
------------------------------------------------

On top of cts-trim-1, the clock-tree stage reordered each scan chain once the tree was built: a
chain kept its flops and its last flop and visited its leaves in the order that the location walk
first reached them, all flops of a leaf in a row, the nearest flop next::

    chain order: 20161 flops moved, leaf changes along the chains 13370 before and 4371 after, flop to flop 28016 um before and 59122 um after

=============================================== ================ ================ ================
Figure                                          route-11         cts-trim-1       chain-order-1
=============================================== ================ ================ ================
Clock-tree stage hold buffers, func and shift   39 and 234       29 and 255       4 and 126
Global route wire length                        1,020,632 um     1,024,777 um     1,048,460 um
Global route before repair, setup               -111.7 ps        -103.0 ps        -118.2 ps
Global route end, setup                         +0.5 ps          +0.4 ps          -21.1 ps
Global route hold buffers, func and shift       848 and 5        862 and 7        3 and 2
=============================================== ================ ================ ================

Ordering by leaf took the global route's hold buffers from 848 to 3, but doubled the scan wiring
(31,000 um more from flop to flop), and the global route's setup repair ended at -21.1 ps on a
long functional path (``u_ingress/slot_q[0][0]`` into ``u_completion/done_q[13]``, through two
long-wire buffers). Whether the extra wiring or the repair's path caused the miss was not traced.
The order is not in the flow; a variant that keeps the walk's wire length was not tried.

Cts-trim-2: the trim in the flow, routed
----------------------------------------

Cts-trim-1 again (the flow of 9440208 but for a comment), taken through detailed routing, the ECO
of one route a round, the final stage, the GDS and ``make -k -j2 signoff`` in the trial's folder.
Its clock tree and global route repeated cts-trim-1's tool lines exactly. The detailed router took
30 minutes on 12 threads (peak 20.4 GB). Read in the sign-off's order, the routed design has +4.3 ps
of setup and -7.3 ps of hold (39 endpoints), and its skew needs no trim::

    eco: worst setup 4.3 ps, worst hold -7.3 ps, 0 setup and 39 hold endpoints failing
    skew trim: core_clk step 1, 19466 sinks, 373.0 to 440.6 ps, skew 67.6 ps against a window of 72.0 ps
    [INFO RSZ-0032] Inserted 536 hold buffers.
    eco: 5498 nets with less than 100 ps of setup slack kept from the shift edit
    eco: worst setup 5025.7 ps, worst hold -9.9 ps, 0 setup and 9 hold endpoints failing       (shift edit)
    eco: worst setup 10.1 ps, worst hold -0.5 ps, 0 setup and 1 hold endpoints failing         (functional check)
    eco: all 117026 routed nets routed again, 1217 of them changed in the round
    eco: routed, worst setup -0.2 ps, worst hold -0.1 ps, 1 setup and 1 hold endpoints failing

=============================================== ====================== ======================
Figure                                          route-11 (eco-round-1) cts-trim-2
=============================================== ====================== ======================
Routed core_clk spread at SS, derated           79.8 ps                67.6 ps
Skew trim in the ECO                            7 delay buffers        none
Global route hold buffers (func and shift)      848 and 5              862 and 7
First round's hold buffers (func and shift)     553 and 7              536 and 8
First round routed, setup and hold              -55.1 ps, +3.7 ps      -0.2 ps, -0.1 ps
First round, minutes (edits and route)          39                     about 50, beside CI
=============================================== ====================== ======================

The second round repaired both (208 nets changed, +10.4 ps on estimates, no shift change). Its
route was stopped by the machine's memory limit beside another trial's detailed route (two routers
at about 20 GB each) and was run again alone from the same edited database.

The first round missed by 0.2 ps of setup at ``u_completion/done_q[13]`` and by 0.1 ps of hold at one
endpoint, so the second round ran. The functional check had read that hold endpoint at -0.5 ps and
its repair inserted nothing there (one endpoint found, no buffer), and the setup endpoint lost 10 ps
between the check's estimate and the routed design, the whole margin. The aim of one round is not
reached yet. Two further steps were not tried: a delay cell at the load pin of an endpoint that
hold repair leaves (``insert_buffer -load_pins``), and a larger setup margin.

The functional edit's own closing line reads -18.8 ps of setup at 58 endpoints, and the functional
check's closing line the same although it changed nothing; a fresh session on the same databases
reads +10.1 ps. Those lines came after the incremental global route and were not the design's
timing, so the edit sessions no longer print them; the next session's opening line is the figure.

The second round routed to +4.4 ps of setup and +3.8 ps of hold by the ECO's reading, and the final
stage, the GDS and the sign-off run of ``make -k -j2 signoff`` followed in the same folder (without
``--record``, since the folder's databases do not come from one commit)::

    SIGNOFF PASS wakarusa_txs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS clock_skew core_clk SS: 19466 sinks, insertion 355.5 to 419.7 ps, mean 376.4 ps, skew 64.3 ps, limit 80 ps
    PASS clock_skew core_clk FF: 19466 sinks, insertion 211.3 to 263.2 ps, mean 227.6 ps, skew 52.0 ps, limit 80 ps
    PASS slvt_share: 11.6% of 117872 logic cells, limit 35%
    FAIL rules trunk: 3258 violations

=============================================== ====================== ======================
Sign-off figure                                 route-10 (signoff-10)  cts-trim-2
=============================================== ====================== ======================
Setup, hold (every mode and corner)             +8.3 ps, +3.1 ps       +1.3 ps, +2.8 ps
Clock slew at TT, port skew                     45.9 ps, 51.3 ps       32.4 ps, 41.1 ps
Own skew check, core_clk at SS and FF           70.0 ps, 57.1 ps       64.3 ps, 52.0 ps
IR drop, power                                  1.58%, 152.2 mW        1.58%, 152.1 mW
Routing and DRC                                 0 violations           0 violations
Clock-trunk shapes (own rule report)            3,359                  3,258
ECO                                             three rounds, 233 min  two rounds, about 95
                                                                       min beside other runs
=============================================== ====================== ======================

Sign-off read setup 3.1 ps below the ECO's last reading (+1.3 against +4.4 ps). The views of this
database were not built, and its picture was not drawn.

