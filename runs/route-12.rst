Run route-12: release 1.1
=========================

Route-12 is the run of record of release 1.1. It rebuilt the frozen design (RTL 045c2ff) with one
``make -k -j2 signoff SIGNOFF_FLAGS=--record`` in a clean clone of commit e926770 and an empty
build folder, started at 23:13 UTC. Against trial cts-trim-2 (``cts-trim.rst``) only comments in
the flow had changed, and every stage repeated that trial's tool lines, so route-12 is cts-trim-2
built from synthesis on in one commit.

Stages
------

Synthesis to the end of the clock-tree stage took 15 minutes, global route and its repair 18
minutes and the detailed router 29 minutes on 12 threads (peak 20.0 GB). The routed database was
written at 00:17, 1 hour 4 minutes after the start::

    cts: 782 leaves split by location, 1211 leaf buffer copies, 174 groups of dummy loads alone joined to the nearest flops
    skew trim: core_clk step 1, 19466 sinks, 372.1 to 455.6 ps, skew 83.5 ps against a window of 64.0 ps
    skew trim: core_clk step 3, 19466 sinks, 391.6 to 455.6 ps, skew 63.9 ps against a window of 64.0 ps
    [INFO GRT-0018] Total wirelength: 1024777 um
    [INFO DRT-0199]   Number of violations = 0.

Global route began at -103.0 ps of setup and -23.6 ps of hold and ended at +0.4 ps and +0.1 ps.

ECO
---

Read in the sign-off's order, the routed design had +4.3 ps of setup and -7.3 ps of hold at 39
endpoints, and its core_clk spread (67.6 ps at SS, derated) needed no skew trim. Each round is a
functional edit, a shift edit that leaves nets under 100 ps of setup slack alone, a functional
check and one route of every net from its guides::

    eco: worst setup 4.3 ps, worst hold -7.3 ps, 0 setup and 39 hold endpoints failing
    eco: 5498 nets with less than 100 ps of setup slack kept from the shift edit
    eco: worst setup 5025.7 ps, worst hold -9.9 ps, 0 setup and 9 hold endpoints failing      (shift edit)
    eco: worst setup 10.1 ps, worst hold -0.5 ps, 0 setup and 1 hold endpoints failing        (functional check)
    eco: all 117026 routed nets routed again, 1217 of them changed in the round
    eco: routed, worst setup -0.2 ps, worst hold -0.1 ps, 1 setup and 1 hold endpoints failing
    eco: worst setup 10.4 ps, worst hold 2.3 ps, 0 setup and 0 hold endpoints failing         (second round, check)
    eco: all 118137 routed nets routed again, 208 of them changed in the round
    eco: routed, worst setup 4.4 ps, worst hold 3.8 ps, 0 setup and 0 hold endpoints failing

The first round took 38 minutes (00:17 to 00:55), the second 37 (to 01:32), each with a detailed
route of 26 to 27 minutes on 12 threads (peak 20.8 GB). The aim of one round was not reached: the
first round missed by 0.2 ps of setup and 0.1 ps of hold at one endpoint each, as on cts-trim-2,
where the causes are traced (``cts-trim.rst``). The final stage placed filler and wrote the GDS at
01:35, 2 hours 22 minutes after the start.

Hold buffers
------------

Counted by name (cells that ``repair_timing -hold`` names ``hold*``) in each stage's database. The
tool's own RSZ-0032 line counts far fewer (29 in the clock-tree stage, whose hold repair took the
area up by 2.7%), so it is not used::

    stage                          cells    hold buffers    added
    clock tree, functional repair  115886   8203            8203
    clock tree, shift repair       116141   8448            245
    global route (both modes)      117161   9275            827
    ECO round 1                    117771   9782            507
    ECO round 2                    117872   9867            85

Final database
--------------

No net was left without a wire, so the final stage only placed filler. The route report (run by
hand on this database with ``flow/route_report.tcl`` of 773af69, which adds the hold-buffer count
to that of e926770; the SPEF read before the constraints, as in sign-off, with the flow's own
timing at both corners)::

    cells                117872
    hold buffers         9867
    cell area um2        18029.4
    utilisation pct      55.6
    slvt pct             11.6
    setup wns ns         0.004
    setup tns ns         0.000
    hold wns ns          0.004
    setup violations     0
    hold violations      0

The picture is ``route-12.png`` (without the power grid).

Sign-off, run signoff-12
------------------------

The whole ``signoff run`` (8 jobs, ``--record``) ran on the GDS as the last step of the same
``make -k -j2 signoff``, from 01:35 to 02:20 UTC; the verdict came 3 hours 7 minutes after the
start, within the session that started the run. The routing check ended last (2,115 s, with the
release bars and the views run beside it)::

    PASS  lock, size, design (14 of 14), structure, bench (16 of 16), placement, coverage, equiv,
          crossings, grid (7 of 7), lvs (7 of 7), gatesim (24 of 24), macros, mutants, power,
          electrical (13 of 13), parasitics, drc, corners (11 of 11), slack (36 of 36), rtl, ir,
          exceptions, constrained (19 of 19), clocks (16 of 16), sdc (23 of 23), routing, goals
    N/A   frozen, antenna, rebuilt, levels, faults, record (25 figures written to runs/signoff.csv)
    SIGNOFF PASS wakarusa_txs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures: setup +1.3 ps (``scan_en`` into ``u_completion/g_entry[168].msn_q[9]``, func SS),
hold +2.8 ps (func FF), clock slew at most 32.4 ps at TT, port skew 41.1 ps (core_clk, SS), 0 opens
of 118,580 signal nets, 0 shorts, 0 routing violations, 0 DRC markers judged in the deck's draw of
90 of 450 windows (71,018 in 15 rules that stock blocks also break), 152.1 mW on the bench workload
at TT, static drop 1.14% on VDD and 1.58% on VSS, 30 of 30 mutants and 19 of 20 control mutants
caught, 100% of lines and branches. All of them equal cts-trim-2's. The command's notes, as on
earlier runs, include: the RTL match compares only with ``scan_en`` = 0 and rests 53 of 63,900
compare points on 20,000 random cycles; the register files are black boxes taken as their LEF pins
for DRC and LVS, and ASAP7 has no LVS deck; power and drop are estimates for the register files.

Own checks on the final database
--------------------------------

``make -k -j2 signoff`` ran the own checks beside the sign-off run::

    PASS clock_skew core_clk SS: 19466 sinks, insertion 355.5 to 419.7 ps, mean 376.4 ps, skew 64.3 ps, limit 80 ps
    PASS clock_skew rx_clk SS: 819 sinks, insertion 395.0 to 410.7 ps, mean 402.7 ps, skew 15.6 ps, limit 80 ps
    PASS clock_skew core_clk FF: 19466 sinks, insertion 211.3 to 263.2 ps, mean 227.6 ps, skew 52.0 ps, limit 80 ps
    PASS clock_skew rx_clk FF: 819 sinks, insertion 231.7 to 246.2 ps, mean 239.2 ps, skew 14.4 ps, limit 80 ps
    PASS slvt_share: 11.6% of 117872 logic cells, limit 35%
    FAIL rules trunk: 3258 violations
    PASS rules reserved: 0 violations
    PASS rules band: 0 violations
    PASS rules padding: 0 violations
    PASS utilisation: 49.53% at the start against 50% +- 1, 55.6% final
    PASS scan_shift: 16 chains, 1517 shift cycles at 10.0 ns
    PASS reset_state: 20 control outputs known after reset
    pipeline: ACK out of the synchroniser to a visible base in 5 cycles (5 to 5 over 280 ACKs without a wait, 0 that waited for a bank or a drain left out), bound 6
    window: ACK out of the synchroniser to a visible base in 5 cycles (5 to 5 over 855 ACKs without a wait, 1 that waited for a bank or a drain left out), bound 6

So ``make`` ended with exit 2 (``make -k``: the rule check failed, everything else was made). The
rule report's trunk table::

    Clock trunk wire length by layer, um (nets above the leaf level)
      layer         trunk   via stacks      outside         leaf
      M2            585.5        116.9        468.7      18042.2
      M3            909.5        342.1        567.3      22642.0
      M4           1407.1        309.3       1097.8       6920.8
      M5          15849.1            -            -        762.8
      M6          19049.2            -            -        737.5
      M7            250.0            -            -         48.3
      1542 trunk nets and 3455 leaf nets, 768.3 um of trunk below M5 in via stacks at pins, 2133.8 um outside them

The clock-trunk class stays open (``signoff/pending``): 3,258 shapes, against 3,359 on route-10.

Hand-off views
--------------

``make views views-readback`` ran in the same folder on the final database (01:44 to 01:53 UTC,
beside the sign-off run). Every one of the ten read-back sessions passed, and every judged model
arc lies within 7.1 ps of the block (largest: ``cpl_ready`` setup and hold at SS, 7.06 and 7.07 ps).
``wr_ready``'s clock-to-output is 0.57 ps (rise) and 0.50 ps (fall) early at SS, 0.57 and 0.52 ps
at FF, against 12.9 and 13.5 ps at FF on route-10: the output buffers on their pins closed the
views' open item, and its pending row is removed. Every view equals that of a trial build of the views on
cts-trim-2's final database, but for dates and database paths in their headers (compared file by
file), and the two read-back reports are the same.

Release bars, run release-2
---------------------------

``make release`` (``signoff run --release``, 8 jobs) ran in the same folder on the same GDS, from
01:45 to 02:24 UTC, beside the sign-off run::

    PASS  record       27 of 27 items passed
    SIGNOFF PASS wakarusa_txs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The command reads a pending row only under a key ``NAME:CHECK``; rows with other keys are the
project's own (``signoff help overview``, Open items). The rule-compliance row is such a row, so the
release bars did not see it, and the clock-trunk class stays open beside a passing release
verdict. The record check compared against the
``runs/signoff.csv`` that signoff-12 had just written.

Time
----

Synthesis to the routed design 1 h 4 min, the two ECO rounds 1 h 15 min, final stage and GDS 3
min, sign-off run 45 min: 3 h 7 min from an empty build folder to the verdict, against 7 h 30 min
or more for route-10 on the machine before.
