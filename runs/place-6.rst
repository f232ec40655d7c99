Placement of the RTL with eight paths
=====================================

Run place-6 places commit 7a26127, the first RTL with ``NUM_PATHS`` = 8 and with the review fixes
of the ACK queue, the configuration sequencing and the completion reservation. The flow is that of
place-5. Timing is at SS with OCV derates and ideal clocks, and the register file has only a typical
view, so the slack is an estimate.

======================== ========= =========
Figure                    place-5   place-6
======================== ========= =========
``NUM_PATHS``             16        8
Logic cells, synthesis    110,299   104,464
Cells after placement     113,459   107,988
Cell area                 16,249    15,582 um2
Utilisation, floorplan    49.9%     49.9%
SLVT share                16.1%     14.3%
Setup WNS                 +0.004    -0.063 ns
Setup TNS                 0         -2.766 ns
Failing endpoints         0         193
Hold WNS, ideal clocks    +0.012    +0.012 ns
Overflow, trial route     0         0
======================== ========= =========

Cells by unit after synthesis (``synth_units.txt``)::

    u_completion       47,392     u_spray            5,250
    u_message_table    23,445     u_ack_fifo         4,452
    u_banks             7,071     u_window           4,175
    u_descriptor_fifo   5,275     u_ack              2,921
    u_config            2,818     u_ingress          1,656

Every one of the 193 failing endpoints starts at ``core_rst_n``. The reset has half a period of
input delay (625 ps), and the placer's electrical repair left it a chain of seven buffers with
fanouts of 30 to 42 and slews up to 160 ps before the synchronous-reset gates of the completion
ring::

    625.0  input external delay
    705.9  input90/Y (BUFx12)
    826.8  place12843/Y (BUFx2, fanout 8, slew 137 ps)
    929.5  place12839/Y (BUFx3, fanout 30)
   1194.7  u_completion/place12066/Y (BUFx2, fanout 15, slew 157 ps)
   1252.7  u_completion/group_pair_q[69] D            slack -63.5 ps

No register-to-register path fails. ``scan_en`` has the same budget and a similar fanout, and met
at this stage. Both nets need a tree of strong buffers with limited fanout, which the timing repair
after the clock tree builds. Capturing the reset in a flop at its pin would give the distribution a
whole period, but it moves every internal reset by one cycle, so it was not taken while the repair
can close the path.

Not checked
-----------

Clock tree, routing and sign-off were not run on this netlist at this stage. The picture
``place-6.png`` shows the placed design.
