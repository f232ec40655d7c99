Run route-13: completion ring with QP chains
============================================

Route-13 builds the RTL of commit 89bf7e7 from synthesis on, with one ``make -k -j2 gds`` in a
clean clone of that commit and an empty build folder, started at 21:02 UTC. The RTL change mends
two defects of release 1.1:

- The completion ring freed entries only from its head, so one message whose ACKs stopped kept the
  255 entries released behind it counted as occupied, and ``wr_ready`` stayed low for every
  request, the ``QP_CONTROL`` write that would flush the QP included. A message now takes the
  lowest free entry and waits for the previous entry of its QP, and the release search starts from
  a round-robin pointer.
- A flush marked the message's entry done with no regard for the descriptor output queue, so its
  type 1 completion could leave ahead of that message's descriptors while ``desc_ready`` was low.
  A type 1 completion now waits at the head of the completion queue until every descriptor that
  was queued at its release has transferred.

The bench's last phases of ``+test=inflight`` and ``+test=qp`` fail on the RTL of c58ed43 and pass
on 89bf7e7 (commit 0df0e06). The flow is that of release 1.1 with the ECO of e5d9d3b, and the
outline is the one held since RTL freeze (67 steps of eight rows, die 298.08 x 149.04 um), which
the locked die area of 44,426 um2 keeps.

Size
----

Synthesis gave 114,907 logic cells, against 104,051 for release 1.1, and the completion buffer
grew from 47,561 to 58,649 cells. Each of the 256 entries gained an 8-bit predecessor index and two
state flops, a comparator of its QP against the allocated one, and a comparator of its predecessor
against the entry released in the cycle before. In the held outline the scan netlist starts at
54.3% (17,457.0 um2 of cells and 5,617.9 um2 of macros on a 42,513 um2 core), against 49.5% for
release 1.1. The floorplan would solve 70 steps for 50%, which the locked die area does not
allow, so the utilisation target is missed.

Stages
------

Synthesis to the end of the clock-tree stage took 31 minutes, global route and its repair 26
minutes, and the detailed router 42 minutes on 12 threads (peak 22.5 GB). The first detailed route
was stopped six minutes in and started again from the saved global route, which cost about seven
minutes, and a CI run shared the machine during the rest of it. The routed database was written at
22:49, 1 hour 47 minutes after the start::

    cts: 976 leaves split by location, 1877 leaf buffer copies, 210 groups of dummy loads alone joined to the nearest flops
    [INFO GRT-0018] Total wirelength: 1210488 um
    [INFO DRT-0199]   Number of violations = 0.

Placement ended at -0.3 ps of setup, and global route began at -56.8 ps of setup and -28.3 ps of
hold and ended at -3.2 ps and +4.7 ps, with no overflow after the router's extra iterations. The
paths that set the worst slack after placement, after global route and in the routed design end at
the new predecessor indices (``u_completion/g_entry[*].previous_q``), whose value comes from the
256 QP comparators and the encoder of the chain tail.

ECO
---

One round closed the routed design, the first build from an empty folder with the ECO of
e5d9d3b. The routed design read -36.9 ps of setup and -10.9 ps of hold, and the core_clk spread
(85.0 ps at SS, derated) was trimmed to 71.8 ps::

    eco: worst setup -36.9 ps, worst hold -10.9 ps, 150 setup and 55 hold endpoints failing
    skew trim: core_clk step 2, 22021 sinks, 418.2 to 490.0 ps, skew 71.8 ps against a window of 72.0 ps
    [INFO RSZ-0032] Inserted 3523 hold buffers.
    eco: worst setup 15.4 ps, worst hold 4.9 ps, 0 setup and 0 hold endpoints failing          (functional check)
    eco: all 129736 routed nets routed again, 9672 of them changed in the round
    eco: routed, worst setup 10.0 ps, worst hold 4.1 ps, 0 setup and 0 hold endpoints failing
    eco: the round changed nothing, 5_4_eco goes on as 5_eco                                   (second round)

The round took 59 minutes (22:50 to 23:49), with a detailed route of 32 minutes, and the second
round seven. The final stage wrote the GDS at 23:57, 2 hours 55 minutes after the start.

Sign-off
--------

In the same build folder, pulled to commit 3648b13, ``make -k -j2 signoff SIGNOFF_FLAGS=--record``
rebuilt no stage and gave SIGNOFF PASS (signoff-13) 40 minutes after its start, the routing check
last. The own checks ran beside it::

    SIGNOFF PASS wakarusa_txs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS clock_skew core_clk SS: 22021 sinks, insertion 401.4 to 472.8 ps, mean 419.5 ps, skew 71.4 ps, limit 80 ps
    PASS scan_shift: 16 chains, 1699 shift cycles at 10.0 ns
    FAIL rules trunk: 3561 violations
    FAIL utilisation: 54.28% at the start against 50% +- 1, 62.5% final

``make views views-readback`` on the final database passed all ten read-back sessions, every judged
arc within 7.8 ps of the block.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-12 (release 1.1)
     - route-13
   * - Cells after synthesis
     - 104,051
     - 114,907
   * - Final cells, hold buffers
     - 117,872, 9,867
     - 138,925, 17,970
   * - Starting and final utilisation
     - 49.5%, 55.6%
     - 54.3%, 62.5%
   * - ECO rounds that changed the design
     - 2
     - 1
   * - Setup, hold (sign-off)
     - +1.3 ps, +2.8 ps
     - +9.3 ps, +3.3 ps
   * - Port skew core_clk SS, clock slew
     - 41.1 ps, 32.4 ps
     - 49.7 ps, 56.2 ps
   * - Own skew core_clk SS and FF, rx_clk SS and FF
     - 64.3, 52.0, 15.6, 14.4 ps
     - 71.4, 63.0, 41.9, 38.3 ps
   * - Power, worst drop
     - 152.1 mW, 1.58%
     - 157.4 mW, 1.60%
   * - Clock-trunk shapes below M5
     - 3,258
     - 3,561
   * - Start to GDS
     - 2 h 22 min
     - 2 h 55 min

Open on this run: the clock-trunk class and the starting utilisation (``signoff/pending``). The
clock slew of 56.2 ps stands close to its 60 ps limit, and the port skew's 49.7 ps is further from
the plan's aim of 30 ps than release 1.1's. The hold buffers nearly doubled, 3,523 of the added
ones from the ECO round, most on scan inputs of the completion entries. These were read from the
reports and not traced further in this run.

The release bars (``make release``, run release-3) on the same GDS gave SIGNOFF PASS with 29 checks
passing. They read only the command's rows of ``signoff/pending``, so the two project rows stay
open beside the verdict.
