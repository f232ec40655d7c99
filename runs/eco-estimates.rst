ECO estimates after the SPEF, and trial eco-fix-1
=================================================

These probes and the trial ran on route-12's databases (``route-12.rst``) after its run of record,
with copies of the flow outside the repository. None of it is in the flow of release 1.1.

Changed nets lose their estimates
---------------------------------

Each ECO edit session estimates every net from placement, then reads the routed SPEF without the
nets that an earlier session of the round changed (``flow/spef_drop.py``), so that those nets keep
their placement estimates. They do not: ``read_spef`` drops the estimates of every net, including
those that the SPEF leaves out. On route-12's round-1 shift database, read as the functional check
reads it, one changed net before and after ``read_spef``::

    Net u_ack_fifo/_0926_   (before)  Wire capacitance: 1.544-1.544   Total capacitance: 2.266-2.557
    Net u_ack_fifo/_0926_   (after)   Wire capacitance: 0.000          Total capacitance: 0.722-1.013

So in the shift edit and the functional check of every round, the 1,217 nets changed earlier in
the round (607 in the SPEF and dropped, 610 new) were timed on their pin loads alone. The
functional check's hold reading of -0.5 ps came from such a net: ``u_ack_fifo/core_in_reset_q`` to
``u_ack/a1_ack_q[1]/SI`` through ``hold15677``, whose driver saw 0.88 fF. ``repair_design`` then
estimated the net again (2.43 fF), the path read +7.3 ps, and ``repair_timing -hold`` found nothing
to do, which is why that session's hold repair reported one violating endpoint and inserted no
buffer. The resizer's per-net estimate, ``est::estimate_parasitic_net``, called on each changed net
after ``read_spef`` restores the estimate (1.706 fF of wire on that net), and the check then reads
+10.1 ps of setup and +4.9 ps of hold.

That reading does not foretell the route either. Route-12's first round routed to -0.2 ps of setup
at ``u_completion/done_q[13]`` and -0.1 ps of hold at ``u_completion/g_entry[20].qp_q[2]/SI``;
between the edits' estimates and the routed wires those paths lost about 10 ps of setup (+10.1 to
-0.2 ps, against a 10 ps margin) and at least 5 ps of hold (from the 5 ps margin or more to -0.1
ps). The route session reroutes every net from its guides, so nets that no edit touched can come
out with other wires too; whether the nets of these two paths had been touched was not examined.

Trial eco-fix-1
---------------

The ECO of commit e5d9d3b: after ``read_spef`` every net changed earlier in the round gets
``est::estimate_parasitic_net`` again, and the repair margins are 20 ps for setup and 10 ps for
hold, over the 10.3 ps and at least 5.1 ps that the two paths above lost to routing. The first
round ran on route-12's routed database and SPEF, in a folder of its own, from 02:42 UTC::

    eco: worst setup 4.3 ps, worst hold -7.3 ps, 0 setup and 39 hold endpoints failing
    [INFO RSZ-0094] Found 90 endpoints with setup violations.            (under the 20 ps margin)
    [INFO RSZ-0046] Found 4651 endpoints with hold violations.           (under the 10 ps margin)
    eco: func edit changed 9328 nets, 9328 in the round
    eco: 9328 changed nets estimated again after the SPEF                (shift edit)
    eco: worst setup 5009.9 ps, worst hold -9.9 ps, 0 setup and 4 hold endpoints failing
    eco: shift edit changed 20 nets, 9347 in the round
    eco: 9347 changed nets estimated again after the SPEF                (functional check)
    eco: worst setup 18.7 ps, worst hold 10.0 ps, 0 setup and 0 hold endpoints failing
    eco: all 112947 routed nets routed again, 9348 of them changed in the round
    eco: routed, worst setup 16.7 ps, worst hold 7.9 ps, 0 setup and 0 hold endpoints failing

The round took 38 minutes (the detailed route 26 minutes on 12 threads, peak 20.7 GB). The routed
design read 2.0 ps of setup and 2.1 ps of hold below the check's estimates, well inside the new
margins. The second round, run by the Makefile's own command lines in the same folder, changed
nothing in either mode (5 minutes), so the routed database went on unchanged::

    eco: the round changed nothing, 5_4_eco goes on as 5_eco

What the margins cost, counted by cell name in the databases::

                                   route-12 (two rounds)   eco-fix-1 (one round)
    Cells after the ECO            117,872                 121,822
    Hold buffers                   9,867                   13,724
    ECO minutes                    75                      43

The 10 ps hold margin put 3,857 more hold buffers into the first round (4,446 against 507), about
3% more cells. Most endpoints that it repaired were between 5 and 10 ps of hold slack on the
routed wires; a smaller hold margin with the same fix was not tried.

The settings file used by both rounds had the same values as at e5d9d3b and an older comment; the
committed ECO script is the file that the trial ran.

Sign-off of eco-fix-1
---------------------

``make stamps-adopt`` in that folder (its databases come from the committed scripts) and then
``make -k -j2 signoff`` ran the final stage, the GDS, the whole sign-off run (without ``--record``)
and the own checks, from 03:31 to 04:13 UTC::

    SIGNOFF PASS wakarusa_txs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS clock_skew core_clk SS: 19466 sinks, insertion 356.2 to 421.9 ps, mean 376.5 ps, skew 65.7 ps, limit 80 ps
    PASS clock_skew core_clk FF: 19466 sinks, insertion 211.8 to 264.6 ps, mean 227.7 ps, skew 52.8 ps, limit 80 ps
    PASS slvt_share: 11.3% of 121822 logic cells, limit 35%
    FAIL rules trunk: 3191 violations
    PASS utilisation: 49.53% at the start against 50% +- 1, 56.3% final
    PASS scan_shift: 16 chains, 1517 shift cycles at 10.0 ns
    PASS reset_state: 20 control outputs known after reset

Against route-12 (signoff-12)::

                                   route-12               eco-fix-1
    Setup, hold (worst of all)     +1.3 ps, +2.8 ps       +16.6 ps, +7.3 ps
    Port skew, clock slew          41.1 ps, 32.4 ps       43.0 ps, 32.2 ps
    Cells, cell area               117,872, 18,029 um2    121,822, 18,316 um2
    Power at TT, worst drop        152.1 mW, 1.58%        152.1 mW, 1.58%
    Trunk shapes (own rule check)  3,258                  3,191

The record check passed against ``runs/signoff.csv`` of release 1.1. This is a trial from route-12's
routed database, not a clean build of e5d9d3b from an empty folder, and its views were not built.
