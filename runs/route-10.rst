Run route-10
============

This run rebuilt the frozen design (RTL 045c2ff) with ``make -k -j2 signoff
SIGNOFF_FLAGS=--record`` in a clean clone of commit 88f3df2 and an empty build folder, started at
21:10 UTC, so that every stage and the sign-off run come from one commit. Against route-9 only the
ECO had changed (commit a0943bf: kept guides, the incremental global route started ahead of the
skew trim, a stop on a net without a guide).

Stages before the ECO
---------------------

Synthesis to detailed routing repeated route-9 (and route-8) exactly: the same tool lines, among
them::

    cts: 782 leaves split by location, 1211 leaf buffer copies, 174 groups of dummy loads alone joined to the nearest flops
    [INFO GRT-0018] Total wirelength: 1021072 um
    [INFO DRT-0199]   Number of violations = 0.
    eco: worst setup -2.1 ps, worst hold -9.4 ps, 1 setup and 43 hold endpoints failing

The routed database was written 2 hours 18 minutes after the start; the detailed router took 55
minutes on 12 threads (peak 20.3 GB), with a CI run at low priority beside it for 25 minutes.

ECO
---

The ECO ran at a0943bf (kept guides). Its first two functional rounds repeated the trials
eco-keep-1 and eco-keep-2 on route-9's routed database exactly, the same tool lines at the same
thread counts::

    eco: func reroutes all 116388 routed nets, 3176 of them touched or reported
    eco: worst setup -20.8 ps, worst hold -5.6 ps, 16 setup and 10 hold endpoints failing
    eco: worst setup -46.9 ps, worst hold -5.6 ps, 278 setup and 10 hold endpoints failing
    eco: func reroutes all 119272 routed nets, 536 of them touched or reported
    eco: worst setup -2.1 ps, worst hold 3.9 ps, 1 setup and 0 hold endpoints failing

The first round took 77 minutes (23:29 to 00:46 UTC), the second 87 minutes (to 02:13, beside
trials at low priority), almost all of it in the detailed router on 12 threads. Read in the sign-off's order (SPEF before the
constraints), the second round's database and SPEF have +14.3 ps of setup and +3.9 ps of hold
(trial sdc-order-1 in ``route-9.rst``).

The shift round (02:13 to 03:36 UTC) found three hold misses in the shift mode on the first stages
of the ACK queue's synchronisers, as predicted from eco-keep-2's database (``route-9.rst``),
inserted 78 hold buffers and routed again in 69 minutes with no violation (peak 24.0 GB)::

    eco: worst setup 5031.7 ps, worst hold -7.5 ps, 0 setup and 3 hold endpoints failing
    eco: shift reroutes all 119731 routed nets, 156 of them touched or reported
    eco: worst setup 5028.2 ps, worst hold 2.9 ps, 0 setup and 0 hold endpoints failing

The three ECO rounds took 4 hours 7 minutes together.

Final database
--------------

No net was left without a wire, so the final stage only placed filler; the GDS was written at
03:37 UTC, 6 hours 27 minutes after the start. The route report of 4a0f1c0 (the SPEF read before
the constraints, as in sign-off; run by hand on this database, with the flow's own timing at both
corners)::

    cells                119414
    cell area um2        18148.0
    utilisation pct      55.9
    slvt pct             11.6
    setup wns ns         0.008
    setup tns ns         0.000
    hold wns ns          0.004
    setup violations     0
    hold violations      0

The picture is ``route-10.png`` (without the power grid).

Own checks on the final database
--------------------------------

``make -k -j2 signoff`` ran the own checks beside the sign-off run::

    PASS clock_skew core_clk SS: 19466 sinks, insertion 366.8 to 436.7 ps, mean 382.6 ps, skew 70.0 ps, limit 80 ps
    PASS clock_skew rx_clk SS: 819 sinks, insertion 393.3 to 407.9 ps, mean 401.0 ps, skew 14.6 ps, limit 80 ps
    PASS clock_skew core_clk FF: 19466 sinks, insertion 217.1 to 274.1 ps, mean 231.3 ps, skew 57.1 ps, limit 80 ps
    PASS clock_skew rx_clk FF: 819 sinks, insertion 230.4 to 244.2 ps, mean 238.1 ps, skew 13.8 ps, limit 80 ps
    PASS slvt_share: 11.6% of 119414 logic cells, limit 35%
    FAIL rules trunk: 3359 violations
    PASS rules reserved: 0 violations
    PASS rules band: 0 violations
    PASS rules padding: 0 violations
    PASS utilisation: 49.53% at the start against 50% +- 1, 55.9% final
    PASS scan_shift: 16 chains, 1517 shift cycles at 10.0 ns
    PASS reset_state: 20 control outputs known after reset

The rule report's trunk table::

    Clock trunk wire length by layer, um (nets above the leaf level)
      layer         trunk   via stacks      outside         leaf
      M2            606.0        114.0        492.0      18001.7
      M3            928.4        346.0        582.4      22672.5
      M4           1468.3        316.0       1152.3       6936.7
      M5          15877.4            -            -        728.5
      M6          19115.5            -            -        708.2
      M7            176.2            -            -         41.5
      1600 trunk nets and 3455 leaf nets, 776.0 um of trunk below M5 in via stacks at pins, 2226.6 um outside them

The clock-trunk class stays open under the three-attempt rule (``signoff/pending``): 3,359 shapes,
against 3,339 on route-8 (both 1,600 trunk nets).

Sign-off
--------

The whole ``signoff run`` (8 jobs, ``--record``) ran on the GDS as the last step of the same
``make -k -j2 signoff``. The session that started it ended before its routing and goals checks did;
the next session ran ``make -k -j2 signoff SIGNOFF_FLAGS=--record`` again in the same folder, where
every stage stamp was still up to date at 88f3df2 (``make -n`` listed only the stamps, the sign-off
run and the own checks), so the sign-off run and the own checks were the only steps repeated. That
run, signoff-10, took 4,542 s (the routing check was the last to end) and gave::

    PASS  lock, size, design (14 of 14), structure, bench (16 of 16), placement, coverage, equiv,
          crossings, grid (7 of 7), lvs (7 of 7), gatesim (24 of 24), macros, mutants, power,
          electrical (13 of 13), parasitics, slack (36 of 36), corners (11 of 11), drc, rtl,
          exceptions, constrained (19 of 19), clocks (16 of 16), sdc (23 of 23), ir, routing (6 of 6),
          goals (2 of 2)
    N/A   frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS wakarusa_txs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures read from its report:

=============================================== ==============================================
Item                                            signoff-10
=============================================== ==============================================
Setup, worst of func and shift at SS, TT, FF    +8.3 ps (func SS, ``u_ack/a1_ack_q[3]`` to
                                                ``u_window/c2_first_q``)
Hold, worst                                     +3.1 ps (func FF, a scan-in path of the message
                                                table)
Port skew core_clk (func, SS / TT / FF)         51.3 / 44.1 / 40.7 ps, limit 62.5
Clock slew at TT                                45.9 ps, limit 60
Slew, capacitance, port buffers                 0 pins over, 0 ports without a buffer
Routing                                         0 open of 120,122 nets, 0 shorts, 0 violations,
                                                814,106 um
DRC                                             0 markers judged in the deck's draw of 90 of 450
                                                windows (71,037 stock-class markers not judged)
Static IR drop                                  VDD 1.14%, VSS 1.58% (limit 2.5%)
Power (bench workload, TT)                      152.2 mW
Coverage, mutants                               100% lines and branches; 30 of 30 and 19 of 20
Goals                                           989 descriptors per 1000 cycles; die 44,426 um2
=============================================== ==============================================

The own checks of the same ``make`` passed again but for the clock-trunk class (3,359 shapes,
``FAIL rules trunk``), so ``make`` ended with status 2 under ``-k``. ``runs/signoff.csv`` holds
signoff-10's figures since this record.

Before and after the closure work
---------------------------------

Route-6 and its sign-off run signoff-4 are where the closure work began; route-10 and signoff-10
are the run of record (the DRC draw's cover of the other windows is in ``route-7.rst``).

=============================================== ====================== ======================
Item                                            route-6 (signoff-4)    route-10 (signoff-10)
=============================================== ====================== ======================
Clock slew at TT, limit 60 ps                   91.2 ps on 54 pins     45.9 ps, 0 pins over
Clock-trunk shapes below M5 outside via stacks  2,952                  3,359 (open)
DRC V7.M7.EN.1 markers in the draw              4                      0
ECO rounds                                      two functional rounds  two functional rounds
                                                and a shift round,     and a shift round, all
                                                the second functional  scripted stages of one
                                                one run on route-5's   ``make``
                                                database at a later
                                                commit
Setup, hold (sign-off, every mode and corner)   +10.8 ps, +3.6 ps      +8.3 ps, +3.1 ps
Own skew check, core_clk at SS                  74.2 ps (pin loads)    70.0 ps (SPEF)
Verdict                                         24 checks passing      SIGNOFF PASS, 28 checks
Build                                           stages copied between  one ``make`` from an
                                                folders                empty folder at 88f3df2
=============================================== ====================== ======================

Hand-off views
--------------

``make views views-readback`` ran in the same folder at 88f3df2 on the final database. It wrote the
GDS, LEF, netlist, SS and FF timing models and SPEF, the SDC of each mode and corner, and the
rule-compliance report (3,359 trunk shapes; reserved tracks, south band and padding clean). The
read-back passed every session (LEF placed and routed in a top, GDS in KLayout, both models timed
in a top, the SPEF with the routed database, the netlist with each SDC; 621 ports in each view)
and failed on two items, the same as on route-7's views::

    FAIL timing FF: clock to output, max at wr_ready (rise) model 351.42 ps, block 364.29 ps
    FAIL timing FF: clock to output, max at wr_ready (fall) model 346.45 ps, block 359.94 ps

At SS the same arcs are 8.9 and 9.8 ps early, inside the tolerance of 10 ps; every other judged
arc is within 6.9 ps. The views were not committed (they are build outputs, 690 MB).

Trial scan-tree-1: a scan-enable tree of the clock gates
--------------------------------------------------------

Every ECO round's worst paths run from ``scan_en`` into clock gates' SE pins. Placement's repair
buffers ``scan_en`` as one net of 20,795 sinks (20,245 register SE pins and 550 clock-gate SE pins)
through 628 buffers up to six levels deep, and a clock gate's clock arrives 130 to 150 ps before
its registers', so its SE pin has the shortest budget. Trial scan-tree-1 gave the 550 clock gates a
tree of their own on this run's placed database (outside the build folder, at low priority beside
the ECO): 35 leaf buffers (BUFx6f) at the centres of location clusters of about 16 gates, 5 mid
buffers (BUFx12f) at the centres of clusters of leaf buffers, and a root buffer (BUFx16f) beside
the port buffer; the registers stay on the tree that repair built. The chains, clock tree and
global route stages of the flow then ran on it unchanged.

On placement estimates (ideal clocks), the arrival at the clock gates' SE pins::

    scan tree before: 550 clock-gate SE paths, arrival mean 985.6 ps, max 1106.9 ps
    scan tree after: 550 clock-gate SE paths, arrival mean 927.5 ps, max 952.4 ps

=============================================== ====================== ======================
Stage figure (flow's own timing)                route-10               scan-tree-1
=============================================== ====================== ======================
Clock tree: endpoints failing setup before      473, 332 resized,      163, 23 resized,
repair, repair                                  10 removed, 2 cloned   1 removed
Clock tree stage end, setup and hold            +4.0 ps, -4.6 ps       -0.8 ps, -15.3 ps
Global route, before repair                     -64.1 ps, 257          -124.8 ps, 2,815
                                                endpoints              endpoints
Global route stage end, setup, hold, TNS        -13.6 ps, +4.7 ps,     +2.1 ps, +4.9 ps,
                                                -66.1 ps               0.0 ps
Global route wire length                        1,021,072 um           1,027,119 um
=============================================== ====================== ======================

Before its repair the trial's global route read -124.8 ps at 2,815 endpoints, against -64.1 ps at
257 for route-10; those paths were not traced (the tree's root and mid nets span much of the die,
and global-route parasitics load long nets more than placement estimates do, by reasoning). Its
repair then ended the stage with no setup miss, where route-10's ended at -13.6 ps. On placement
estimates of the trial's global-route database the worst paths had moved from the clock gates to
registers' SE pins on the old tree (-5.2 ps, ``u_completion/g_entry[8].last_psn_q[3]/SE``). The hold repair of the
tree stage stopped at -17.4 ps with 94 hold buffers (route-10: 8,946 buffers, +5.0 ps), and the
shift stage and the global route stage then repaired hold to +5.0 and +4.9 ps; why the tree stage's
hold repair stopped was not found. The trial did not route. The flow now builds this tree in its
placement stage (``flow/scan_tree.tcl``); no full run has been made with it.
