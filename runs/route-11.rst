Run route-11 and trial eco-round-1
==================================

Route-11 is a clean rebuild of commit cd03cc2 (RTL 045c2ff) to the routed design: ``make route``
in the checkout with an empty build folder, on a new machine of the same kind, started at 15:59
UTC. It is the first routed database of the flow with the clock gates' scan-enable tree and the
output port buffers on their pins. It was not taken to sign-off. Its routed database then served
the trials of the single-round ECO below, of the hand-off views (``views-session-1.rst``) and of
the clock-trunk rule.

Stages
------

Synthesis to the clock tree took 14 minutes, global route 25 minutes and the detailed router 36
minutes on 12 threads (peak 20.2 GB), with a trial's clock tree and global route beside it. The
routed database was written at 17:16, 1 hour 17 minutes after the start::

    cts: 782 leaves split by location, 1211 leaf buffer copies, 174 groups of dummy loads alone joined to the nearest flops
    [INFO GRT-0018] Total wirelength: 1020632 um
    global route end: worst slack max 0.5, worst slack min 4.1, tns max 0.0 (848 hold buffers; shift: 5)
    [INFO DRT-0199]   Number of violations = 0.

Read in the sign-off's order (SPEF, then constraints), the routed design has -4.5 ps of setup and
-9.7 ps of hold at 1 and 24 endpoints.

Trial eco-round-1: one route per round
--------------------------------------

The ECO was restructured so that a round edits the functional mode and then the shift mode, each
in a session of its own on the routed design's SPEF (with placement estimates for the nets that an
edit makes or changes, and the SPEF read before the constraints as in sign-off), and routes once.
Before, each mode had its own round with its own full reroute. The round on route-11's database::

    eco: worst setup -4.5 ps, worst hold -9.7 ps, 1 setup and 24 hold endpoints failing
    skew trim: core_clk step 1, 19466 sinks, 363.1 to 442.9 ps, skew 79.8 ps against a window of 72.0 ps
    skew trim: 6 delay buffers at clock gates in step 1          (1 more in step 2)
    [INFO RSZ-0032] Inserted 553 hold buffers.
    eco: worst setup 0.6 ps, worst hold 5.0 ps, 0 setup and 0 hold endpoints failing
    eco: worst setup 5021.1 ps, worst hold -19.7 ps, 0 setup and 16 hold endpoints failing     (shift)
    [INFO RSZ-0032] Inserted 7 hold buffers.
    eco: all 117288 routed nets routed again, 1268 of them changed in the round
    eco: routed, worst setup -55.1 ps, worst hold 3.7 ps, 29 setup and 0 hold endpoints failing

The functional edit took 4 minutes, the shift edit 2 and the route 33. The edits' closing lines
are the sessions' own readings after their incremental global routes, which later proved
unreliable (``cts-trim.rst``). The routed round missed
setup by 55.1 ps on paths from ``u_ack/a1_ack_q[9]`` into ``u_window``. Its database showed three
new hold buffers (``hold24002`` to ``hold24004``) in series on the register's output net, ahead of
the functional fanout. A copy of the functional edit, run again with a report of that path, shows
the path at +27.1 ps and without those buffers at the end of the functional edit, so the shift edit
put them there. The shift mode times no functional path (its setup slack reads 5 ns), so its hold
repair lengthened a net that a functional path shares with a scan path.

The second round repaired the 29 endpoints (+4.4 ps on estimates, 86 hold buffers, 1 more in shift)
and routed to 0.0 ps of setup (1 endpoint at -0.04 ps) and +3.9 ps of hold in 40 minutes. The two
rounds took 79 minutes together, against 233 minutes for route-10's three.

Fixes that followed
-------------------

- The functional edit lists every net whose driver has less than 100 ps of setup slack (5,604
  nets here), and the shift edit marks them dont_touch. Run again on route-11's database, the
  shift edit inserted 8 hold buffers and reached +5.0 ps of shift hold, and a functional session on
  its result then read +4.0 ps of setup and +0.1 ps of hold, where the unguarded edit had cost the
  path 90 ps.
- A third session checks the functional mode again after the shift edit and repairs what it finds,
  so that the route starts from a design that meets both modes on estimates.
- Setup is repaired with 10 ps in hand, since the second round repaired to +4.4 ps and routed to
  0.0 ps: every net is routed again from its guides, and new nets are timed on placement estimates.

The fixed round was not run on route-11's database. It runs on the database of trial cts-trim-2
(``cts-trim.rst``).
