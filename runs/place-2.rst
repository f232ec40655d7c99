Denser M5 straps for the macro rows
===================================

Two placements of the committed RTL at eeabe8c, the first with flop names kept through synthesis
(``-nordff``) and the power grid as first planned, the second with the M5 strap pitch halved. The
placement itself is the same in both, because the straps do not take placement sites. Timing is at
SS with ideal clocks and the drop is estimated from SS power with default activity and each
register file at 1.5 mW, so both are estimates.

Cause
-----

With straps every 5.4 um, an 8.36 um register file sees one or two straps of each net, and the
rows beside the macros lose their M2 rails at the macro edge. The static drop was highest right
in the two macro rows, and VSS was over the 2.5% limit::

    place-2 VDD  Worstcase IR drop: 1.39e-02 V
    place-2 VSS  Worstcase IR drop: 1.67e-02 V

The middle band stayed under 3 mV. Setting the register files to zero power still left 12.6 mV
there, so the feed of the macro rows and their channels, not the macros' own current, was the
cause.

Fix
---

M5 straps every 2.7 um. They cost 7% of the M5 resources in the trial global route, where M5
demand is under 8%.

================================= ========= =========
Figure                             place-2   place-3
================================= ========= =========
M5 strap pitch                     5.4 um    2.7 um
VDD worst drop                     13.9 mV   8.5 mV
VSS worst drop                     16.7 mV   11.7 mV
VSS worst drop, % of 0.63 V        2.65%     1.86%
M5 resources, trial route          1,050,589 981,008
Overflow, trial route              0         0
Setup WNS                          -0.423 ns -0.423 ns
Setup TNS                          -62.8 ns  -62.8 ns
================================= ========= =========

Other findings
--------------

The twelve flops that had lost their names in the first placement now keep them, and the worst
start register reads ``u_ingress/read_pointer_q``. The chain from it to
``u_descriptor_fifo/can_reserve_q`` is still the worst path (-0.423 ns). A second group appeared:
``scan_en`` reaches 20,565 scan flops and 550 clock gates through a buffer tree of about 500 ps,
which misses the functional budget by up to 0.107 ns at 1,406 message-table flops. Timing repair
after the clock tree has to size that tree, since the budget of half a period is the
specification's.

Cells by unit at eeabe8c: completion 47,479, message table 21,161, spray 10,427, banks 7,160,
descriptor FIFO 5,275, ACK FIFO 4,481, config 4,156, window 3,417, ack 2,946, ingress 972, top 9,
in all 107,483 and the twenty macros.

Not checked
-----------

The drop was not computed at the typical corner that sign-off uses, and without a clock tree.
DRC of the new grid was not run.
