Clock and slew fixes, ECO, and the first full sign-off
=====================================================

This run took route-4's netlist (the frozen RTL with array flops named word by word) from its
placed database through the flow of 6d10b17 and later: a buffer on every scan port, ICGx4 clock
gates and leaves of at most 20 um, slew and capacitance repair with 20% in hand, and the ECO that
reads its parasitics from a session of its own. Its stages are cts-7, grt-5 and route-5 in
``runs.csv``, and the full sign-off run on its GDS is signoff-3.

Through global route
--------------------

The chain stage found 1,179 flops that take a reset into D. Four chains borrowed their last flop
from a neighbour, 23.8 to 64.6 um away, and the 32 scan ports each got a BUFx4.

============================================= ============= ============= =============
Figure (SS and FF)                             grt-3         grt-4         grt-5
============================================= ============= ============= =============
After the tree: setup, hold                    +1.1, +1.7    -4.1, -4.8    +2.4, -2.1
Hold buffers after the tree, func and shift    9,349, 281    9,270, 314    8,467, 303
Global route before repair: setup, hold        -71.0, -88.5  -68.0, -19.1  -70.2, -19.0
Global route after repair: setup               +0.1 ps       -46.8 ps      -22.2 ps
Global route after repair: setup TNS           0             -6.76 ns      -0.19 ns
Global route after repair: hold, func          -14.6 ps      +1.3 ps       -5.6 ps
Hold buffers at global route, func and shift   817, 35       794, 11       723, 9
Overflow                                       0             0             0
Cell area without macros                       17,669 um2    17,638 um2    17,623 um2
============================================= ============= ============= =============

Detailed route and ECO
----------------------

The router took 41 minutes on 12 threads (44,029 violations after the first round, peak 19.9 GB)
and left the same single short as route-4, an M6 shape of ``u_banks/context_data[473]`` inside the
south band's blockage. That net leaves ``rdata_out[25]`` of context bank 0, whose pin lies at
y = 5.8 um on the bank's west edge, 0.2 um inside the band, and its only load is a NAND gate
placed 12 um east of the bank pair. The route must cross the pair, where M4 is the banks' own and M6
is blocked, and the router found no way out in 55 rounds.

On extracted parasitics before the ECO the design missed setup by 28.5 ps (17 endpoints) and hold
by 5.3 ps (17 endpoints). The ECO's repair inserted 55 buffers for slew and capacitance, reached
+1.7 ps of setup with two resized cells and one clone, and added 451 hold buffers. It rerouted
1,003 nets together with the net of the short, which came back. After the reroute::

    eco: worst setup -63.6 ps, worst hold 4.7 ps, 36 setup and 0 hold endpoints failing

The 36 endpoints are the ``SE`` pins of completion-ring clock gates and message-table flops, all
behind ``scan_en``. The slew repair had put a BUFx24 (``wire22657``) on a branch of the scan-enable
tree, and its routed net to 70 pins has 88 fF and 203 ps of slew at the far gate, where the
placement estimate that the repair used had seen far less::

    625.0 1023.8 v input external delay
     1    2.5   19.5    5.6 1029.4 v scan_en (in)
    11   58.9   35.6   30.6 1060.0 v input94/Y (BUFx12_ASAP7_75t_SL)
     3    5.6   24.8  124.4 1184.4 v place12756/Y (BUFx6f_ASAP7_75t_SL)
    ...
    70   87.9   63.5   48.6 1396.5 v wire22657/Y (BUFx24_ASAP7_75t_R)
                203.3   66.4 1463.0 v u_completion/g_entry[167].u_psn_gate.u_icg/SE (ICGx4_ASAP7_75t_R)

The shift mode had nothing to repair. The wire length is 803,123 um with 1,303,650 vias.

Sign-off run signoff-3
----------------------

The whole ``signoff run`` (8 jobs, ``--record``) ran on this GDS in 62 minutes::

    PASS  lock, design, bench (16 of 16), coverage, mutants, gatesim (24 of 24), size, equiv, rtl,
          structure, crossings, placement, macros, grid, sdc, constrained, exceptions, goals
    pass  antenna, lvs, power, ir, corners, parasitics, electrical (each failed only on a pending
          row that it no longer needed)
    OPEN  slack    setup/func/SS -58.5 ps, scan_en to u_completion/g_entry[167].u_psn_gate.u_icg/SE,
                   25 of 64169 endpoints; every hold item met
    OPEN  clocks   slew/func/TT 91.2 ps (at most 60) at u_completion/g_entry[33].msn_q[15]/CLK,
                   54 of 20245 pins; port skew met
    OPEN  drc      V7.M7.EN.1: 4 markers at y = 3.38 um, x = 182 to 188 um
    OPEN  routing  rules/Short/M6: 1, u_banks/context_data[473] at 91.656 2.448 um
    SIGNOFF FAIL wakarusa_txs (not signed off): 18 passed; failed: antenna, power, ir, lvs,
          corners, parasitics, electrical, record; open: routing, drc, slack, clocks

    figures: synth_cells=104051 cell_area_um2=17497 wire_length_um=803123 power_mw=151.52
             setup_slack_ns=-0.058467 hold_slack_ns=0.003603

Against signoff-2, the port skew, the signal slew and the port buffers now pass, and the rtl check
passes on the final netlist, with 53 of 63,900 compare points resting on random cycles. The DRC
deck ran on 90 of 450 windows and left 70,440 markers in 16 rules that stock blocks break too.

The project's own checks on the same database::

    PASS scan_shift: 16 chains, 1517 shift cycles at 10.0 ns
    PASS reset_state: 20 control outputs known after reset
    PASS clock_skew core_clk SS: 19466 sinks, insertion 223.9 to 298.1 ps, mean 274.2 ps, skew 74.2 ps, limit 80 ps
    PASS clock_skew rx_clk SS: 819 sinks, insertion 301.5 to 331.8 ps, mean 331.6 ps, skew 30.2 ps, limit 80 ps
    PASS clock_skew core_clk FF: 19466 sinks, insertion 129.4 to 177.2 ps, mean 161.3 ps, skew 47.8 ps, limit 80 ps
    PASS clock_skew rx_clk FF: 819 sinks, insertion 176.4 to 194.4 ps, mean 194.3 ps, skew 18.0 ps, limit 80 ps
    PASS slvt_share: 12.0% of 116164 logic cells, limit 35%
    FAIL rules trunk: 2952 violations
    PASS rules reserved: 0 violations
    FAIL rules band: 3 violations
    PASS rules padding: 0 violations
    PASS utilisation: 49.53% at the start against 50% +- 1, 54.4% final

The trunk shapes below M5 (614 um on M2, 847 on M3, 1,729 on M4) belong to nets that feed clock
gates and to the roots of the gated trees. The product rule counts them as trunk, since they reach
no register, but the global router gives its clock layer range only to the nets it takes for
non-leaf ones, and these went to the signal layers. The three band shapes are the router's short
above.

The hand-off views (GDS, LEF, netlist, SS and FF Liberty and SPEF, each corner in a session of its
own, and both SDC files) were written from this database with ``make views``. An earlier ``make
views`` in the same build folder found the clock-tree settings newer than the tree and began to
rebuild the tree and global route, and was stopped before it wrote past ``4_cts.odb``; the final
database and GDS that signoff-3 read were not touched.

Not run on this database: ``make own-checks-fault`` and ``make views-fault`` (their scripts did
not change), and the release bars.
