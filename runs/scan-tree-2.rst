Trials scan-tree-2, port-buffers-1 and port-buffers-2
=====================================================

Each trial ran in a clean clone, with route-10's databases up to the power grid (``2_3_grid.odb``
and the synthesis, scan and floorplan stages before it, at the same content stamps) copied into
its build folder, so that ``make`` rebuilt from placement. They are trials, not runs of record:
the copy of databases between folders is the reason.

Scan-tree-2: the flow of 2b0771b
--------------------------------

The placement stage builds the clock gates' scan-enable tree (``flow/scan_tree.tcl``). ``make eco``
ran placement to the end of the ECO (05:23 to 11:49 UTC, beside the sign-off run and the other
trials). Tool lines::

    scan tree: 550 clock-gate SE pins, 35 leaf, 5 mid and 1 root buffers, 0 buffers of the old tree removed
    [INFO GRT-0018] Total wirelength: 1020342 um
    global route before repair: worst slack max -93.6, tns max -27771.9
    global route end: worst slack max 0.6, worst slack min 2.3 (shift round: 5.0)
    [INFO DRT-0199]   Number of violations = 0.
    eco: worst setup -13.6 ps, worst hold -11.8 ps, 10 setup and 21 hold endpoints failing
    eco: func reroutes all 117015 routed nets, 1694 of them touched or reported
    eco: worst setup -8.8 ps, worst hold 0.3 ps, 32 setup and 0 hold endpoints failing
    eco: func reroutes all 118578 routed nets, 260 of them touched or reported
    eco: worst setup 6.4 ps, worst hold 3.5 ps, 0 setup and 0 hold endpoints failing
    eco: worst setup 5009.8 ps, worst hold -0.2 ps, 0 setup and 1 hold endpoints failing
    eco: shift reroutes all 118800 routed nets, 76 of them touched or reported
    eco: worst setup 5003.9 ps, worst hold 3.4 ps, 0 setup and 0 hold endpoints failing

=============================================== ====================== ======================
Figure (flow's own timing)                      route-10               scan-tree-2
=============================================== ====================== ======================
Global route stage end, setup                   -13.6 ps               +0.6 ps
Routed, before the ECO, setup and hold          -2.1 ps, -9.4 ps       -13.6 ps, -11.8 ps
ECO first round routed, setup and hold          -20.8 ps, -5.6 ps      -8.8 ps, +0.3 ps
ECO second round routed, setup and hold         -2.1 ps, +3.9 ps       +6.4 ps, +3.5 ps
ECO shift round routed, hold                    +2.9 ps                +3.4 ps
Nets touched in the first round                 3,176                  1,694
=============================================== ====================== ======================

The tree made the ECO's first round miss by less (-8.8 against -20.8 ps) and its second end with
6.4 ps to spare, but the routed design still needed two functional rounds, so the ECO class stays
at two rounds. The final stage, the GDS and the sign-off run were not made. The worst paths of its
first round were not traced.

Port-buffers-1: every port buffer on its pin
--------------------------------------------

The flow of c940c7b moved each of the 369 port buffers onto its pin after global placement::

    port buffers after global placement: 369, farthest 69.3 um (wr_ready), 139 over 10 um from the pin
    port buffers after legalisation: 369, farthest 4.4 um (wr_data[4]), 0 over 10 um from the pin
    placement end: worst slack max 6.0
    global route end: worst slack max -15.5, tns max -80.5 (hold 5.0)

On placement estimates of its global-route database the worst paths ran from ``core_rst_n``
(input delay 625 ps) into ``u_completion/done_q[*]``, each 15.0 ps later than on scan-tree-2's
database: the port buffer (BUFx12) now stood at the pin and drove 36.6 ps of wire (114 ps of slew)
to the first buffer of the reset's tree. The input arcs of route-10's models agree with the block
within 7 ps however far their buffers stand, so the move gains nothing on inputs.

Port-buffers-2: output port buffers on their pins
-------------------------------------------------

The flow of the commit after c940c7b moves only the 196 output port buffers::

    port buffers after legalisation, output: 196, farthest 3.3 um (desc_data[126]), 0 over 10 um from the pin
    port buffers after legalisation, input: 173, farthest 55.6 um (wr_data[1]), 94 over 10 um from the pin
    placement end: worst slack max 6.0
    global route end: worst slack max 0.5, worst slack min 4.1, tns max 0.0 (shift round: 5.0)

It was not routed, so whether the models of ``wr_ready`` then agree with the block within the
read-back's tolerance is not known; the ``views_readback`` item stays pending.
