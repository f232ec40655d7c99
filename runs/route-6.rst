Second ECO round on route-5
===========================

This run took route-5's database after its first functional ECO round (``5_3_eco_func.odb`` and
its SPEF) through the ECO scripts of 455f621: a second functional round in a session of its own,
the shift-mode round, filler and the GDS. Nothing before the ECO was rebuilt.

The second round began from the routed figures that route-5 ended with. Its repair inserted one
buffer for slew, resized 11 cells and cloned 6 for setup (to -1.1 ps on estimates), and added 9
hold buffers. The router's report from the first round named one net, the read data of context
bank 0 that crossed the south band's M6 blockage, and its only load moved into the channel that the
bank's pin faces::

    eco: u_banks/_07587_ moved beside u_banks/gen_context\[0\].u_context_bank.u_macro/rdata_out[25]
    eco: func reroutes 42 nets
    [INFO DRT-0199]   Number of violations = 0.
    eco: worst setup 3.4 ps, worst hold 5.0 ps, 0 setup and 0 hold endpoints failing

The router took 14.5 minutes on 8 threads with a peak of 22.6 GB, for 42 nets, because its first
round still walks the whole design. The shift mode had nothing to repair.

====================================== ============== ==============
Figure (flow, SS and FF, extracted)     route-5        route-6
====================================== ============== ==============
Setup WNS                               -63.6 ps       +3.4 ps
Setup endpoints failing                 36             0
Hold WNS                                +4.7 ps        +5.0 ps
Router violations                       1              0
Wire length                             803,123 um     803,299 um
====================================== ============== ==============

Sign-off run signoff-4
----------------------

The whole ``signoff run`` (10 jobs, ``--record``) ran on this GDS in 49 minutes. It read the
pending list of 455f621, whose rows for slack and routing then had nothing under them::

    PASS  lock, design, bench (16 of 16), coverage, mutants, gatesim (24 of 24), size, equiv, rtl,
          structure, crossings, placement, macros, grid, lvs, power, parasitics, electrical,
          corners, ir, sdc, constrained, exceptions, goals
    pass  slack, routing (each failed only on its pending row, since removed)
    OPEN  clocks   slew/func/TT 91.192 ps (at most 60) at u_completion/g_entry[33].msn_q[15]/CLK,
                   54 of 20245 pins
    OPEN  drc      V7.M7.EN.1: 4 markers at y = 3.38 um, x = 182 to 188 um
    N/A   antenna  the kit has no antenna rules
    SIGNOFF FAIL wakarusa_txs (not signed off): 24 passed; failed: routing, slack; open: drc, clocks

    figures: cell_area_um2=17500 wire_length_um=8.033e+05 power_mw=151.52
             setup_slack_ns=0.010783 hold_slack_ns=0.003603

With the pending list as it now stands the same results give SIGNOFF OPEN on clocks and drc. The
DRC deck ran on 90 of 450 windows and left 70,450 markers in 16 rules that stock blocks break too.

The own checks on this database: scan shift through all 16 chains, the four-state reset check (20 of
20 outputs known), clock skew (core_clk 74.2 ps at SS and 47.8 ps at FF, rx_clk 30.2 and 18.0 ps),
SLVT share 12.0% and utilisation (49.53% at the start, 54.4% final) pass. The rule-compliance
report still fails on the 2,952 clock-trunk shapes below M5 of route-5, and its south-band count is
now 0. The utilisation check first failed for want of the scan-stage database in this build folder,
and passed once it was copied from route-5's. The hand-off views were written again from this
database with ``make views``.
