First clock trees
=================

These runs took the placed netlist of 212d241 (synthesised from the work tree at 07:32, 16 paths)
through scan stitching and the clock tree stage. Timing is on placement estimates with ``set_wire_rc
-clock -layer M5``, at SS and FF in one session. Run cts-1 is the flow of ddd27d8, cts-2 adds the
rx_clk root delay and the repair bound of e3745bc, and cts-3 tried the small clock gates without
trees.

Chains
------

The chain stage found 20,047 core_clk and 824 rx_clk flops and 101 flops that take data from the
other clock. It stitched 14 core_clk chains of 1,431 or 1,432 flops and two rx_clk chains of 412,
none of which ends on one of those 101 flops (``build/flow/reports/scan_chains.txt``).

Register files on a shared leaf
-------------------------------

The first tree hung each register file's ``rclk`` and ``wclk`` on the nearest leaf net of the
register tree. The four north-west bitmap banks found their nearest ungated leaf 40 to 78 um away,
and eight macro clock pins of 25 fF each then sat on one leaf net::

    692.87 source latency u_banks/gen_bitmap[0].u_bitmap_bank.u_macro/rclk ^
   -365.71 target latency u_window/c4_outstanding_q[4]$_DFF_P_/CLK ^

Each macro now gets a BUFx12 of its own beside its clock pins, fed from the net that feeds the
nearest leaf buffer. The macro pins then arrive within 90 ps of the flops' mean at SS, the four far
bitmap banks last.

scan_en into rx_clk
-------------------

After the tree, the worst setup paths run from ``scan_en`` to the SE pins of the 824 rx_clk flops::

    405.8  u_completion/g_entry[229].msn_q[0]$_DFF_P_/CLK (reference pin)
    625.0 1030.8 v input external delay
          1454.3   data arrival time
    1250.0 1250.0  max_delay
    -266.8  slack (VIOLATED)

The crossing bound of 1,250 ps ignores clock latency, but the input delay counts from the core_clk
mean arrival (about 400 ps at SS), so 156 ps are left to carry ``scan_en`` from the south edge to
the north gap and fan it out to 824 flops. The best buffer tree found needs about 260 ps, so these
paths cannot meet the SDC as it stands (best -110 ps, cts-1). While they were the worst, the repair
stopped with 1,477 endpoints still failing, among them ``core_rst_n`` paths that it can fix. The
repair steps now see this one group at a looser bound (``loosen_for_repair`` in
``flow/corners.tcl``). Sign-off still holds it to 1,250 ps. (The SDC of 2f7956b later kept the capture latency in that
bound, and the flow's repair bound was dropped.)

Shift hold between the clocks
-----------------------------

In the shift mode both clocks come from one tester clock, so every crossing is timed for hold.
The rx_clk tree had 120 ps of insertion at SS against 383 ps on core_clk, and 321 endpoints failed
by up to 253 ps. The shift repair added 2,404 buffers. In cts-2 the rx_clk root gets a chain of
buffers that brings its mean arrival to core_clk's. The shift repair then saw 166 endpoints at
-17.8 ps and added 173 buffers.

Small clock gates
-----------------

The 512 gates of the completion entries drive 8 to 39 registers each, and the tree builder gave
each a BUFx24 root and two BUFx24 below it. In global routing (run grt-1) their upper nets, held to
M5 to M7, piled up in the channel between two context banks (usage 202 against 21 tracks of M6 in
one gcell). The router cleared the overflow only by dropping the double-spacing rule and detouring
leaf nets, one of them to 62 fF and 790 ps of slew.

cts-2 meant to leave these nets out with ``set_cts_config -skip_nets``, but the names did not match
and the trees were built as before (2,048 buffers). cts-3 took the registers off the gates while
the trees were built and upsized the gates. The builder then balanced the bare gates against the
register tree with 16 delay buffers in a row, and the registers behind the gates arrived at 650 to
770 ps against 340 to 380 ps for the rest, with hold at -694 ps. That was dropped. The trees are
built for every gate again, without the double-spacing rule, so that global routing need not
detour around them.

=========================================== ============= ============= =============
Figure (SS and FF, placement estimates)      cts-1         cts-2         cts-3
=========================================== ============= ============= =============
Clock buffers                                4,111         4,192         1,532
Register arrival spread, core_clk, SS        353-404 ps    not measured  261-777 ps
rx_clk mean minus core_clk mean, SS          -263 ps       about 0       about 0
Setup WNS after repair                       -110.6 ps     -3.9 ps (1)   stopped
Setup TNS after repair                       -97.1 ns      -3.9 ps (1)   stopped
Failing setup endpoints                      1,477         1 (1)         stopped
Hold buffers, functional                     8,742         8,155         stopped
Hold buffers, shift                          2,404         173           stopped
Cell area without macros                     18,482 um2    18,284 um2    stopped
=========================================== ============= ============= =============

(1) With scan_en into rx_clk held to the repair bound of 1,400 ps; against the SDC's 1,250 ps
those paths fail by about 150 ps more.

The spread is the midpoint of early and late arrival at each register clock pin, as the port
budgets measure it. Not checked here: routing, extracted timing, and the clock slew limit.
