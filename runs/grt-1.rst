First global route
==================

This run routed cts-1's database (the netlist of 212d241 with 16 paths) globally on M2 to M7,
with every layer's capacity cut by 25%, the reserved M7 tracks and the south M6 band blocked, and
the tree's upper nets held to M5 to M7. It then repaired timing on global-route parasitics at SS
and FF.

Congestion
----------

With the router's default of 50 rounds the first attempt had not cleared its overflow after 42
rounds and 55 minutes, and was stopped. A probe of three rounds showed where it was::

    M6     714184   200821   28.12%   8 / 0 / 3958
    violation type: Horizontal congestion
        srcs: net:clknet_0_u_completion\/g_entry\[192\].static_clk ...
        comment: capacity:21 usage:202 overflow:181
        bbox = (176.1300, 33.0600) - (176.7000, 33.6300)

The overflow sat in a few gcells of the channel between two context banks, all of it on the upper
nets of the small clock gates' trees (see cts-1). The second attempt ran 10 rounds, after which
the router drops the trees' double-spacing rule where it crowds (GRT-0273) and tries again. It
ended with no overflow in 17 minutes, but cleared the hot spot by detouring leaf clock nets::

    6   61.6   22.8   40.7  426.1 ^ clkbuf_2_1__f_u_completion/g_entry[143].static_clk/Y
              790.0  262.7  688.8 ^ u_completion/g_entry[143].opcode_q[3]$_DFF_P_/CLK

That one leaf took 263 ps and put the registers behind it 320 ps after the core_clk mean, which
no repair can make up. The tree stage now builds the trees without the double-spacing rule
(b5f129f), and global routing stops after 10 rounds with an error if overflow is left.

Repair
------

================================== ==================== ====================
Figure                              before repair        after repair
================================== ==================== ====================
Setup WNS (scan_en at 1,400 ps)     -241.1 ps            -15.1 ps (1)
Hold WNS, functional                -213.7 ps            -30.2 ps
Hold WNS, shift                     not measured         +5.0 ps
Buffers added                       (repair_design) 407  1,631 hold, 70 shift hold
Overflow                            0                    0
Wire length                         1,116,891 um         not measured
Design area with macros             23,924 um2           24,378 um2
================================== ==================== ====================

(1) -7.5 ps on 45 endpoints after the setup repair, -15.1 ps once the hold buffers were in.

The functional hold repair left -30.2 ps on paths behind the detoured leaf nets; the shift repair,
which times every functional path too while ``scan_en`` is free, closed them. The database went on
to detailed routing as run route-1, to bring the flow up to a streamed GDS, although its clock
tree is not the one the flow builds now.
