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
