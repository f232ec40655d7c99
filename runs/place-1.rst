First placement of the full RTL
===============================

This run took the complete RTL through synthesis, the scan swap, the floorplan, the power grid and
timing-driven placement. It fixed the outline for this netlist size and showed that setup is missed
at placement on one combinational chain that crosses five units.

The RTL was commit 39eecbc together with the completion unit and edits to the config, ingress,
message table, window and top modules that were not yet committed, so this netlist cannot be rebuilt
from a commit. ``NUM_PATHS`` was 16. Timing is at SS with OCV derates and ideal clocks, and rests on
the typical-only register file model, so every slack here is an estimate.

Cells by unit
-------------

Counted in the synthesized netlist, where every unit keeps its own hierarchy.

================== ======= ==========
Unit                 Cells  Area um2
================== ======= ==========
u_completion        50,641    7,323.5
u_message_table     21,161    2,815.4
u_spray             10,410    1,217.4
u_banks              7,160      759.3
u_descriptor_fifo    4,891      669.8
u_ack_fifo           4,453      589.8
u_config             4,018      434.1
u_window             3,460      452.0
u_ack                2,946      373.3
u_ingress              960      117.5
top level                6        0.8
total              110,106   14,752.9
================== ======= ==========

The twenty macros add 5,617.9 um2. The scan swap raised the cell area to 16,251.7 um2, and the
completion buffer alone holds 11,388 of the 20,562 flops. The spray unit is the only one that
scales with ``NUM_PATHS``, at about 650 cells a path, so even 8 paths leave the block near
105,000 cells, about twice the 50,000 of the size estimate. The completion buffer is three times its
estimate and the message table is the next largest.

Results
-------

====================================== ==================
Figure                                  place-1
====================================== ==================
Die                                     302.4 x 151.2 um
Core                                    298.08 x 146.88 um
Utilisation at the floorplan            50.0%
Utilisation after placement             50.5%
Cells after placement (taps included)   115,031
SLVT share                              15.8%
Setup WNS                               -0.456 ns
Setup TNS                               -28.6 ns
Failing endpoints                       407
Hold WNS, ideal clocks                  +0.013 ns
Trial global route overflow             0
====================================== ==================

The trial global route used 23% of the resources and left M7, with every third track blocked, at
under 1%. The floorplan check and the CI gate passed in both modes::

    PASS padding: 38158 padded cells, 0 sides without a free site
    PASS reserved_tracks: 1575 of every 3 M7 tracks blocked over the die height, 0 missing
    PASS func endpoints: 0 unconstrained endpoints besides 20562 open scan inputs

Worst paths
-----------

Every failing endpoint lies behind two start registers, and both reach the same chain::

    start                                  paths  slack ns  worst path ends in
    u_ingress/_1651_/QN                     3528    -0.456  u_descriptor_fifo/can_reserve_q
    u_config/state_q[1]/QN                    19    -0.439  u_descriptor_fifo/can_reserve_q

``u_ingress/_1651_`` is a copy of ``read_pointer_q`` that synthesis made for the skid-buffer
select. The worst path runs through 36 cells in one core cycle::

    u_ingress > u_message_table > u_config > u_window > u_message_table > u_window > u_descriptor_fifo

In words, the skid-buffer head is decoded and compared against the 32 message-table entries, the
result stops or applies a configuration operation, which decides the window unit's issue, which in
turn selects the message-table pick and finally the output FIFO reservation and its
``can_reserve_q``. The endpoints by unit are 358 in the message table, 35 in the window unit, 9 in
the completion buffer and 5 in the descriptor FIFO. Cell sizing cannot recover 456 ps over 36
levels. The chain needs a register boundary in the RTL, for example between the ingress decode and
the message-table admission, and between the issue decision and the FIFO reservation.

Not checked
-----------

Clock tree, hold with a built tree, routing, DRC and IR drop were not run. The scan inputs are
still open. Twelve flops lost their RTL names in synthesis (``_1651_`` is one of them).
