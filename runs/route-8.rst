Run of record route-8
=====================

This run rebuilt the frozen design (RTL 045c2ff) with ``make -k -j2 signoff
SIGNOFF_FLAGS="--record --release"`` in a clean checkout of 2cb861c and an empty build folder. Its
stages are cts-13, grt-7 and route-8 in ``runs.csv``. Its sign-off runs are signoff-6 (stopped, on
the ECO's final database, which had three open nets) and signoff-7 and signoff-8 on the final
database that the final stage of 5f69f14 routed again.

While synthesis and placement ran, a trial on route-7's routed database showed that the project's
own skew check had timed pin loads alone (see below) and gave the ECO a skew trim. The run was
stopped when its ECO began, its checkout was brought to 9106a11, and ``make`` went on from the ECO
by the content stamps. Commit 9106a11 changes only the ECO's scripts and settings, the skew check
and the Makefile's ECO stamp, so every stage before the ECO has the same inputs at both commits
and was built once, from scratch, at 2cb861c. The ECO's figures come from 9106a11. The final
stage was changed twice after the ECO (1cae628, 5f69f14, see Sign-off), and the run went on from
the final stage in the same way; the ECO's inputs are the same at those commits.

Changes against route-7
-----------------------

============================================= ==============================================
Change                                        Reason (route-7 or signoff-5)
============================================= ==============================================
Flops on a branch net get a leaf buffer       one such flop, ``u_ack_fifo/out_data_q[41]``, had
of their own                                  79.7 ps of clock slew at TT (limit 60)
Split groups of dummy loads alone join the    168 trunk shapes on leaves left with a dummy only
nearest flops
M7 blocked over the south band between the    a net climbed through an M6 pad at 0.72 um to run
grid's straps                                 north on M7 (``u_banks/_03070_``), the router's
                                              one short
Skew trim in the ECO's first round            core_clk skew 87.7 ps at SS (limit 80), read
                                              through SPEF
Own skew check reads the extracted wires      it timed pin loads alone
through SPEF
============================================= ==============================================

Clock tree
----------

The tree stage found the same two flops on branch nets as the trial on route-7's placement, one on
each clock, and gave each a BUFx12 leaf buffer::

    cts: 782 leaves split by location, 1211 leaf buffer copies, 174 groups of dummy loads alone joined to the nearest flops
    cts: 1 flops on branch clknet_5_14__leaf_core_clk_regs moved to leaf buffer clkbuf_branch_clknet_5_14__leaf_core_clk_regs
    cts: 1 flops on branch clknet_2_3__leaf_rx_clk moved to leaf buffer clkbuf_branch_clknet_2_3__leaf_rx_clk

South band
----------

The grid stage blocks M7 over the band in 111 pieces between the grid's 110 M7 straps. The
detailed router ended with no violation (route-7: two M6 shorts in the band), and the rule report
on the routed database before the ECO found no shape in the band.

ECO
---

The ECO ran its three sessions (two functional rounds and the shift round), each rerouting every
signal net from its guides on 12 threads in 37 to 38 minutes.

Before the ECO, on the route's extracted wires::

    eco: worst setup -2.1 ps, worst hold -9.4 ps, 1 setup and 43 hold endpoints failing

The first round trimmed the skew first. Timed in the session (slow corner, late arrivals with the
1.05 derate, every core_clk register and register-file clock pin)::

    skew trim: core_clk step 1, 19466 sinks, 362.7 to 457.8 ps, skew 95.1 ps against a window of 72.0 ps
    skew trim: 86 delay buffers at clock gates in step 1
    skew trim: core_clk step 2, 19466 sinks, 379.0 to 457.8 ps, skew 78.8 ps against a window of 72.0 ps
    skew trim: 22 delay buffers at clock gates in step 2
    skew trim: core_clk step 3, 19466 sinks, 383.2 to 457.8 ps, skew 74.6 ps against a window of 72.0 ps
    skew trim: 4 delay buffers at clock gates in step 3
    skew trim: rx_clk step 1, 819 sinks, 413.1 to 427.9 ps, skew 14.7 ps against a window of 72.0 ps

It then repaired slew (55 buffers), setup (+1.3 ps in the session) and hold. Hold repair inserted
1,505 buffers, against 361 on route-7: the 112 delay buffers clock their gated registers about
20 ps later, and the hold margin of 5 ps is kept on every path into them, most of them scan-in pins.

=========== ============================== ================================ ===========================
Round       At its start                   Repair                            After its routing
=========== ============================== ================================ ===========================
func 1      -2.1 ps setup, -9.4 ps hold    112 delay buffers, 55 slew        -22.5 ps, -5.7 ps (in the
                                           buffers, 1,505 hold buffers       session)
func 2      -49.6 ps setup (280), -5.7 ps  10 slew buffers, 58 resized,      -12.5 ps setup (14), +3.6 ps
            hold (7)                       8 cloned, 236 hold buffers        hold
shift       hold -6.4 ps (3)               69 hold buffers                   hold +3.5 ps
=========== ============================== ================================ ===========================

The second round read the first round's database and SPEF and found -49.6 ps, where the first
round, on the same SPEF at the end of its session, had reported -22.5 ps. The cause was not found.
In both rounds the worst paths run from ``scan_en`` through the scan-enable tree into the clock
gates' SE pins, and the second round repaired them to +1.0 ps in the session, which the routing
turned into -12.5 ps: the nets that a round adds or changes are timed on their pin loads alone
until the next round. After the shift round the functional mode still misses setup by 12.5 ps on
eleven clock gates' SE pins of the completion ring and three registers of its readback queue.

Three nets of the skew trim were never routed. Each joins a delay buffer to its clock gate
(``u_completion/clknet_skew_923199``, ``clknet_skew_1323203`` and ``clknet_skew_3023220``, the
gates of ring entries 66, 77 and 110). The incremental global route gave them no guide, and the
detailed router skips a net without a guide and reports nothing; each later round rerouted from
the guides and left them open again. The skew and rule checks found them on the final database and
stopped (see below). The flow since commit 1cae628 runs a whole global route in each round and
stops a stage that leaves a net without a wire; that check, run on this final database, lists the
three nets.

Clock-trunk layers
------------------

The product rule keeps clock nets above the leaf level on M5 to M7, apart from via stacks at pins.
The rule report counts a trunk shape below M5 as part of a via stack when it is at most 0.3 um long
and within 0.5 um of a pin of its net. On this run's routed database before the ECO (the report
stops on the final database, see below)::

    Clock trunk wire length by layer, um (nets above the leaf level)
      layer         trunk   via stacks      outside         leaf
      M2            595.4        109.7        485.7      17940.3
      M3            881.2        334.1        547.1      22655.3
      M4           1429.6        311.9       1117.7       6989.2
      1488 trunk nets and 3455 leaf nets, 755.6 um of trunk below M5 in via stacks at pins, 2150.5 um outside them
    Trunk shapes outside M5 to M7                  3216
    Shapes on reserved M7 tracks                      0
    M6 shapes in the south band                       0
    Padded cells without an empty site                0

The folded dummy groups took 172 trunk nets away (1,660 on route-7) and the shapes fell from 3,424
to 3,216. Two more attempts at the class ran as trials on route-7's global route, each routing the
trunk nets alone (every other net held), so that the router's own choices could be seen:

========== ============================================= ==========================================
Attempt    Method                                        Result
========== ============================================= ==========================================
1 (route-7) trunk guides below M5 cut back to the pins'  3,424 shapes, 2,192 um outside stacks
           gcells, the rest offered on M5 and M6
2          trunk routed alone, every other net held      after the first pass 486, 854 and 1,360 um
                                                         on M2, M3 and M4, against 658, 956 and
                                                         1,390 um with every net (route-7): other
                                                         nets' wires are not the cause. The router
                                                         then stopped with signal 11 writing the
                                                         access points back
3          trunk alone, M2 to M4 blocked outside         0.15 um: 1,555 router violations after three
           windows around the trunk pins                 passes, M4 spacing and end-of-line against
                                                         the window edges. 0.3 um: 57 violations,
                                                         2,037 shapes and 1,120 um outside stacks
========== ============================================= ==========================================

None reached compliance, so the class stays open under the three-attempt rule with route-8's 3,216
shapes as its best figure. The geometry shows why. M5 runs north-south, so the step between a pin
and the M5 track that carries its net runs on a horizontal layer, M4 or M6, and the router takes
M4, two vias cheaper, as in ``clknet_0_u_completion/g_entry[175].static_clk`` on route-7 (M6 ends
at x = 255.34 um, M5 drops to the pin's row and 0.63 um of M4 reaches the pin). A trunk net whose
pins lie in neighbouring gcells runs on M2 to M4 alone, inside the guides that its pins' gcells
keep, as ``clknet_0_u_completion/g_entry[176].psn_clk`` does with three pins within 2.4 um.
Guides are as coarse as a gcell (0.54 um), and no router setting prices M4 above M6 for some nets
only.

The own skew check
------------------

The skew check extracted the routed wires but did not give them to the timer: OpenROAD's
extractor keeps its result in the database, and the timer sees it only through SPEF. Route-7's
figures (82.7 ps at SS) were therefore the timing of pin loads alone; the same database, its
extraction read through SPEF, gives 87.7 ps at SS (see the correction in ``route-7.rst``). The check
now writes the extraction to a temporary SPEF and reads it.

On the first final database (the ECO's, with the three open nets) the own checks gave::

    FAIL clock_skew core_clk SS: 3 clock nets have no routed wire to extract
    PASS clock_skew core_clk SS: 19466 sinks, insertion 366.3 to 437.8 ps, mean 382.5 ps, skew 71.5 ps, limit 80 ps
    PASS clock_skew rx_clk SS: 819 sinks, insertion 393.7 to 407.5 ps, mean 400.1 ps, skew 13.7 ps, limit 80 ps
    FAIL clock_skew core_clk FF: 3 clock nets have no routed wire to extract
    PASS clock_skew core_clk FF: 19466 sinks, insertion 216.7 to 275.4 ps, mean 231.2 ps, skew 58.6 ps, limit 80 ps
    PASS clock_skew rx_clk FF: 819 sinks, insertion 231.2 to 244.1 ps, mean 237.5 ps, skew 12.9 ps, limit 80 ps
    PASS slvt_share: 11.6% of 119414 logic cells, limit 35%
    PASS utilisation: 49.53% at the start against 50% +- 1, 55.9% final
    PASS reset_state: 20 control outputs known after reset
    FAIL rules: 3 clock nets have no wire: u_completion/clknet_skew_923199, u_completion/clknet_skew_1323203, u_completion/clknet_skew_3023220

The skew itself is within the limit at both corners (87.7 ps at SS on route-7), but a check that
finds an unrouted clock net fails. The rule report stopped for the same reason, and the scan shift
simulation was stopped with the run (below).

Sign-off
--------

The command refuses ``--record`` and ``--release`` together ("CI and releases compare figures with
the record; write it in a run of your own"), so ``make signoff`` ran no sign-off at all, and the
record and the release bars need runs of their own. The sign-off run on the first final database,
signoff-6 (6 jobs, ``--record``), was stopped once it had shown the open nets: of the 18 checks it
had finished, LVS failed on the three opens and parasitics on the three nets without parasitics at
SS, TT and FF, and lock, size, design, structure, bench, coverage, crossings, equiv, grid,
placement, macros, gatesim (24 of 24), power, electrical, slack (36 of 36) and corners passed.

The final stage was then given a routing step for nets without a wire (commit 1cae628). Routed on
the routed design, the three nets stopped the router after 12 minutes on a pin of an untouched net
without an access point (DRT-1231, ``u_completion/g_entry[218].qp_q[5]/SE``), as in route-7's ECO,
so the stage now gives the open nets guides from a global route that leaves routed nets alone and
routes the whole design again on its guides (commit 5f69f14). The run went on from the final stage
at that commit.

The final stage found the three nets, gave them guides (1,600 trunk nets, none left below M5
outside pin gcells) and routed every signal net again in 43 minutes on 12 threads (peak 22.0 GB),
ending with no violation::

    final: 3 nets without a wire: u_completion/clknet_skew_923199 u_completion/clknet_skew_1323203 u_completion/clknet_skew_3023220
    final: all 119884 routed nets routed again
    final: every net has a wire

On its database (``make route-report``, the flow's own timing on SPEF, both corners)::

    cells                119414
    cell area um2        18147.9
    utilisation pct      55.9
    slvt pct             11.6
    setup wns ns         -0.002
    setup tns ns         -0.008
    hold wns ns          0.004

Own checks on the final database
--------------------------------

``make -k -j2 signoff`` ran the own checks beside the sign-off run::

    PASS clock_skew core_clk SS: 19466 sinks, insertion 367.1 to 440.2 ps, mean 383.0 ps, skew 73.1 ps, limit 80 ps
    PASS clock_skew rx_clk SS: 819 sinks, insertion 393.4 to 408.0 ps, mean 401.0 ps, skew 14.6 ps, limit 80 ps
    PASS clock_skew core_clk FF: 19466 sinks, insertion 217.7 to 277.3 ps, mean 231.5 ps, skew 59.6 ps, limit 80 ps
    PASS clock_skew rx_clk FF: 819 sinks, insertion 230.4 to 244.3 ps, mean 238.0 ps, skew 13.9 ps, limit 80 ps
    PASS slvt_share: 11.6% of 119414 logic cells, limit 35%
    PASS utilisation: 49.53% at the start against 50% +- 1, 55.9% final
    PASS scan_shift: 16 chains, 1517 shift cycles at 10.0 ns
    PASS reset_state: 20 control outputs known after reset
    FAIL rules trunk: 3339 violations
    PASS rules reserved: 0 violations
    PASS rules band: 0 violations
    PASS rules padding: 0 violations

The rule report on the final database::

    Clock trunk wire length by layer, um (nets above the leaf level)
      layer         trunk   via stacks      outside         leaf
      M2            622.1        119.4        502.7      17980.1
      M3            930.4        342.0        588.3      22687.6
      M4           1456.5        317.8       1138.7       6956.2
      M5          15885.3            -            -        724.0
      M6          19115.0            -            -        702.7
      M7            175.0            -            -         41.7
      1600 trunk nets and 3455 leaf nets, 779.2 um of trunk below M5 in via stacks at pins, 2229.7 um outside them
    Trunk shapes outside M5 to M7                  3339
    Shapes on reserved M7 tracks                      0
    M6 shapes in the south band                       0
    Padded cells without an empty site                0

The skew trim's 112 buffers brought 112 more trunk nets (1,600 against 1,488 before the ECO) and
the trunk shapes from 3,216 to 3,339.

Sign-off on the final database
------------------------------

``make -k -j2 signoff SIGNOFF_FLAGS=--record`` then ran the whole ``signoff run`` (8 jobs),
signoff-7, on the final GDS beside the own checks (its longest check, routing, took 52 minutes)::

    PASS  lock, size, structure, design, bench (16 of 16), placement, coverage, equiv, crossings,
          grid, lvs, gatesim (24 of 24), macros, mutants, electrical, parasitics, slack (36 of 36),
          corners, power, drc, rtl, exceptions, constrained, sdc, ir, goals
    FAIL  clocks   16 of 17 items passed; fail pending/*: nothing fails under the pending row
                   wakarusa_txs:clocks: remove the row
    FAIL  routing  6 of 7 items passed; fail pending/*: nothing fails under the pending row
                   wakarusa_txs:routing: remove the row
    SIGNOFF FAIL wakarusa_txs (not signed off): 26 passed; failed: routing, clocks

    figures: synth_cells=104051 placed_cells=119414 cell_area_um2=18148 utilisation_pct=56.3
             wire_length_um=814213 power_mw=152.18 ir_drop_pct=1.58 setup_slack_ns=0.008023
             hold_slack_ns=0.003016 clock_skew_ns=0.0705 clock_slew_ps=45.3 port_skew_ns=0.0542

Every check passed on the design. The clock slew of signoff-5 (79.7 ps on one pin) is gone, the
worst clock pin now at 45.3 ps, and the router left no short in the south band, so the two pending
rows of those items failed because nothing was left under them. They were removed (commit
bcc0c72), and the sign-off run was repeated on the same GDS with its own output folder, signoff-8:

    PASS  lock, size, structure, design, bench, placement, coverage, equiv, crossings, grid, lvs,
          gatesim, macros, electrical, parasitics, corners, slack, mutants, power, drc, rtl,
          exceptions, constrained, clocks, sdc, ir, routing (6 of 6, 51 minutes), goals
    SIGNOFF PASS wakarusa_txs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures equal signoff-7's (only the simulation time differs), and ``--record`` wrote them to
``runs/signoff.csv``. Route-8's final database is therefore signed off by the command. It is not
the release: its hand-off views have not been built, the release bars have not been run on it, and
the clock-trunk layer rule is not met. The run is also not one ``make signoff`` at one commit: the
stages before the ECO came from 2cb861c, the ECO from 9106a11 and the final stage from 5f69f14, and
the ECO has changed since (d9f532b).

Before and after
----------------

====================================================== =================== ===================
Figure                                                  route-7 (signoff-5) route-8 (signoff-7)
====================================================== =================== ===================
Setup slack, worst mode and corner                      +6.0 ps             +8.0 ps
Hold slack, worst mode and corner                       +3.7 ps             +3.0 ps
Clock slew at TT, worst pin                             79.7 ps (1 pin)     45.3 ps
Port skew                                               47.3 ps             54.2 ps
Router violations                                       1 (band short)      0
core_clk skew at SS, own check on extracted wires       87.7 ps             73.1 ps
core_clk skew at FF, own check on extracted wires       68.7 ps             59.6 ps
Trunk shapes below M5 outside via stacks                3,435               3,339
Shapes in the south band                                3                   0
Cells placed                                            118,226             119,414
Power on the bench workload at TT                       152.0 mW            152.2 mW
Static drop, worst rail                                 1.58%               1.58%
====================================================== =================== ===================

The picture is ``route-8.png`` (``make route-report``, without the power grid).
