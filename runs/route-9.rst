Run route-9
===========

This run rebuilt the frozen design (RTL 045c2ff) with ``make -k -j2 signoff
SIGNOFF_FLAGS=--record`` in a clean clone of commit 06b1011 and an empty build folder, on a new
machine of the same kind with nothing carried over from earlier runs, so that every stage and the
sign-off run would come from one commit. Its stages are cts-14, grt-8 and route-9 in ``runs.csv``.
It did not reach sign-off as a run of record: its ECO did not converge (below), and the flow was
changed after it (commit a0943bf, see the last section).

Against route-8 only the ECO and the final stage had changed (commits 1cae628, 5f69f14 and
d9f532b): each ECO round that repairs dropped every signal wire, global-routed the whole design
and routed it again from the new guides, where route-8's ECO kept its guides and brought only the
touched nets up to date by an incremental global route; and route and ECO stop on a net left
without a wire.

Stages before the ECO
---------------------

Synthesis, scan, floorplan, grid, placement, chains, clock tree, global route and detailed route
repeated route-8's: the same scripts and settings at the same thread counts gave the same tool
lines and figures on the new machine. The tree stage::

    cts: 782 leaves split by location, 1211 leaf buffer copies, 174 groups of dummy loads alone joined to the nearest flops
    cts: 2 branch nets with flops given a leaf buffer
    cts: 11 buffers at the rx_clk root, mean arrival 394.8 ps against 381.7 ps on core_clk

The global route ended without overflow (1,021,072 um), and the detailed router with no violation
after 62 minutes on 12 threads (peak 20.3 GB). This machine routes about 1.6 times slower than the
one that ran route-8 (about 40 minutes there). The routed design's extracted timing, as the ECO read
it, equals route-8's::

    eco: worst setup -2.1 ps, worst hold -9.4 ps, 1 setup and 43 hold endpoints failing

ECO
---

The first round's skew trim and repairs also repeated route-8's (112 delay buffers, 55 slew
buffers, setup repaired to +1.3 ps in the session, 1,505 hold buffers)::

    skew trim: core_clk step 1, 19466 sinks, 362.7 to 457.8 ps, skew 95.1 ps against a window of 72.0 ps
    skew trim: core_clk step 3, 19466 sinks, 383.2 to 457.8 ps, skew 74.6 ps against a window of 72.0 ps
    eco: func reroutes all 117892 routed nets, 3176 of them touched or reported

From there the whole global route gave every net new guides, and the rounds ended further from
closure than route-8's on kept guides:

=========== ============================== ================================ ==============================
Round       At its start                   Repair (in the session)          After its routing
=========== ============================== ================================ ==============================
func 1      -2.1 ps setup, -9.4 ps hold    112 delay, 55 slew and 1,505     -14.8 ps setup (3), -22.4 ps
                                           hold buffers; +1.3 ps, +5.0 ps   hold (42); route-8: -22.5 ps,
                                                                            -5.7 ps
func 2      -40.9 ps setup (113), -22.4 ps 36 slew buffers, 27 resized, 4   -58.1 ps setup (446), -13.8 ps
            hold (42)                      cloned, 388 hold buffers;        hold (39); route-8: -12.5 ps,
                                           +0.6 ps, +5.0 ps                 +3.6 ps
shift       hold -13.8 ps (42)             226 hold buffers                 stopped in its detailed route
=========== ============================== ================================ ==============================

Each round took 70 minutes, almost all of it in the detailed router (route-8: 37 to 38 minutes).
The second round repaired to +0.6 ps and its rerouting took that to -58.1 ps, against -12.5 ps for
route-8's second round from the same start. The likely cause, by reasoning and not measured net by
net: with new guides for every net, the wires of untouched nets change as well, so that the
parasitics on which a round repaired no longer hold after it, while with kept guides only the
touched nets move. The ECO did not converge, and the run was stopped in
the shift round's detailed route, 5 hours 35 minutes after it began; no GDS was made and no sign-off
run was started.

The worst path after the second round, timed on its extracted wires (slow corner, functional mode)::

    scan_en (in)                                    1052.9
    input94/Y (BUFx16f_ASAP7_75t_SL)      57.2 fF   1075.1
    place12279/Y (BUFx6f_ASAP7_75t_SL)    27.5 fF   1182.8
    place12215/Y (BUFx8_ASAP7_75t_SL)     57.0 fF   1257.1
    place12209/Y (BUFx10_ASAP7_75t_SL)    18.5 fF   1298.3
    wire23356/Y (BUFx16f_ASAP7_75t_R)     79.7 fF   1345.0
    u_completion/g_entry[35].u_static_gate.u_icg/SE  slew 219.3 ps  1415.6
    data required time (ICG clock at 243.7 ps, setup 98.6 ps)        1357.5
    slack                                                              -58.1

The 446 failing endpoints are clock gates' SE pins and registers' SE pins on the scan-enable
distribution that placement's repair built and that each round rebuffers: the scan-enable
distribution still has no tree of its own built before the clock tree (``history.rst``).

The change that followed
------------------------

The ECO now keeps the guides again and starts the incremental global route ahead of every change,
the skew trim included, and it stops on a signal net left without a guide after that global route
as well as on one left without a wire. In route-8's ECO the incremental global route started after
the trim, and three of the trim's nets ended without a guide.

Two trials on route-9's routed database ran the first functional round up to the end of its global
route (8 and 3 threads, the rest of the round as in the flow) and counted the signal nets with two
or more pins and no guide, with the check that the ECO now makes:

=============== ============================================== =====================================
Trial           Incremental global route started                Nets without a guide
=============== ============================================== =====================================
eco-guides-1    after the skew trim (route-8's ECO)             3: ``u_completion/clknet_skew_923199``,
                                                                ``clknet_skew_1323203``,
                                                                ``clknet_skew_3023220``
eco-guides-2    ahead of the skew trim (the ECO now)            0 of 3,176 touched nets
=============== ============================================== =====================================

The first trial names route-8's three open nets, so the order was their cause, and the check fails
on it as it should.

A third trial, eco-keep-1, ran the first functional round of the ECO at a0943bf whole on route-9's
routed database (8 threads, 12 in the detailed router, outside the build folder). Its detailed
route ended with no violation after 68 minutes, no net was left without a wire, and its own
timing on its extraction::

    eco: worst setup -20.8 ps, worst hold -5.6 ps, 16 setup and 10 hold endpoints failing

against -22.5 ps and -5.7 ps for route-8's first round and -14.8 ps and -22.4 ps for route-9's.
The second functional round and the shift round with kept guides have not been run from it.

The second functional round on kept guides
------------------------------------------

Trial eco-keep-2 ran the second functional round of the ECO at a0943bf on eco-keep-1's database
and SPEF (8 threads, 12 in the detailed router, outside the build folder), the session that
``make`` runs second::

    eco: worst setup -46.9 ps, worst hold -5.6 ps, 278 setup and 10 hold endpoints failing
    eco: func reroutes all 119272 routed nets, 536 of them touched or reported
    eco: worst setup -2.1 ps, worst hold 3.9 ps, 1 setup and 0 hold endpoints failing

It inserted 13 slew buffers, resized 47 cells, cloned 8 and inserted 224 hold buffers, and its
detailed route ended with no violation after 61 minutes (peak 24.1 GB). Route-8's second round on
kept guides had ended at -12.5 ps.

Why each round reads its start worse than the last round ended
--------------------------------------------------------------

Every round so far read its input worse than the round before had ended on the same database and
SPEF (route-8: -49.6 ps against -22.5 ps; eco-keep-2: -46.9 ps against -20.8 ps). The port budgets
count from a register near the mean clock arrival, which the constraints choose while they are
read (``at_mean_arrival``), and the ECO reads the constraints before the SPEF, so that the register
is chosen on pin loads alone. The sign-off's timing extracts first and then reads the constraints.
Four sessions on eco-keep-1's and eco-keep-2's databases (trial sdc-order-1, OpenROAD with the
flow's corners, 1 thread) timed the same database and SPEF in both orders:

===================== ========================= ================================ ====================
Database and SPEF     Order                     Reference register (core_clk)     Worst setup, hold
===================== ========================= ================================ ====================
eco-keep-1            constraints, then SPEF    ``g_entry[110].qp_q[3]``          -46.9 ps, -5.6 ps
                      (the ECO)
eco-keep-1            SPEF, then constraints    ``g_entry[66].msn_q[13]``         -30.3 ps, -5.6 ps
                      (the sign-off)
eco-keep-2            constraints, then SPEF    ``g_entry[110].qp_q[3]``          -2.1 ps, +3.9 ps
eco-keep-2            SPEF, then constraints    ``g_entry[221].msn_q[14]``        +14.3 ps, +3.9 ps
===================== ========================= ================================ ====================

The worst path is the same in both orders, ``scan_en`` into a clock gate's SE pin, and the launch
clock's latency at the reference register differs by 16.7 ps (419.6 against 402.9 ps at SS). So
the ECO times the port paths about 16 ps worse than the sign-off does, and it repairs them against
that figure. The first round's own -20.8 ps came from a reference chosen on the design before its
skew trim (by reasoning: that session did not print its register). On the sign-off's reading the second round's result has +14.3 ps of
setup, where the round's own figure is -2.1 ps.

A fifth session read eco-keep-1's database in the sign-off's order, estimated every net from its
placement, read the SPEF again so that the resizer estimates only the nets that it adds or changes
while every other net keeps its extracted wires, and ran the round's repairs without routing. The
estimates read back exactly (-30.3 ps, -5.6 ps after the second read), but setup repair reached
only -26.2 ps (13 resized, 1 buffer, 1 clone): with wire loads on the nets that it makes, the
resizer finds no move that speeds up the scan-enable distribution into the clock gates, whose
clocks arrive 130 to 150 ps before the registers'. On pin loads alone (the ECO as it is), the same
round reached +0.5 ps in the session. The ECO therefore keeps its order for now, and the 16 ps by
which it reads the port paths worse stand in for the wire loads that its repairs do not see; the
``history.rst`` keeps this.

The shift-mode hold of eco-keep-2's database, in the ECO's order: -7.5 ps on three first stages of
the ACK queue's synchronisers (``u_core_control_sync.stage_q[0][0]``, ``[0][2]`` and
``u_read_gray_sync.stage_q[0][0]``, D pins), so the shift round will repair and route again.

The timing model's clock-to-output at FF
----------------------------------------

Trial views-wr-1 built the FF timing model (``scripts/views_timing.tcl``) from eco-keep-2's
database, read it back (``scripts/views_model.tcl``) and timed the block's ports
(``scripts/views_block.tcl``), as ``make views views-readback`` does, outside the build folder. It
repeats the pending read-back item of route-7: ``wr_ready``'s clock-to-output in the model is 12.7
ps (rise) and 13.3 ps (fall) before the block's (352.2 against 364.8 ps), the other three outputs
under test are within 1.7 ps, and every input's setup and hold within 2.8 ps.

The block's path to ``wr_ready`` at FF, without derates or port load::

    u_ingress/ready_q$_SDFF_PN0_/QN         41.5   258.7
    u_ingress/place11651/Y (BUFx2)          24.6   284.0
    u_ingress/_1252_/Y (INVx3)               9.5   307.5
    output369/Y (BUFx2, 20.7 fF)            20.4   328.0
    wr_ready (slew 120.7 ps)                35.3   363.3

The port buffer ``output369`` drives 35 ps of wire to its pin (the other outputs' paths were not
traced). Two more models were written from the same database and SPEF in sessions that do not
extract (one reading the SPEF before the constraints, one after, as the script does). Both give the
same tables, 23.5 ps later than the script's on ``wr_ready``, and read back they put every output
9.5 to 12.7 ps after the block's (``wr_ready`` +10.8 and +9.5 ps). So the model's output arcs
change with the session that writes it, by a cause not found, and the one output with a long port
wire is the one outside the tolerance in the script's session. Placing each port buffer beside its
pin is the design change that would remove the long wire; it has not been made.

Trial views-session-1 later found the cause, output loads kept in the parasitics that OpenSTA had
reduced under the constraints' 10 fF before the model was written.
