Run of record: a rebuild from an empty build folder
===================================================

This run rebuilt the frozen design (RTL 045c2ff) with ``make -k -j2 signoff SIGNOFF_FLAGS=--record``
in a clean checkout of c0bd7ca and an empty build folder. It carries three fixes, one for each
class that signoff-4 left open: gated clock leaves split by location, trunk guides cut back to the
pins' gcells, and V7 arrays one row short of the M8 strap edges. Its stages are cts-12, grt-6 and
route-7 in ``runs.csv``, and the sign-off run on its GDS is signoff-5.

The first ECO round stopped in the router with DRT-1231, a pin without an access point, on the
scan-enable pin of ``u_window/c4_context_q[59]``, whose net had kept its wire. Four changes to the
ECO followed, each in the same build folder, which went on from the ECO by its content stamps, so
every stage before it is the one that c0bd7ca built from scratch:

========= ============================================================== ==========================
Commit    Change                                                         Result
========= ============================================================== ==========================
20ab0df   reroute the failing pin's net and run the router again         stopped on three more
                                                                         scan-enable pins
d2fda17   before routing, reroute the touched and reported nets and the  18,640 nets rerouted;
          nets of cells within 1 um of a changed one                     stopped on the same pin
bc0a36f   as d2fda17, and every scan-enable net as well                  18,889 nets rerouted;
                                                                         stopped on a scan-in pin
                                                                         in the third iteration
e3b8acc   reroute every signal net from its guides on 12 threads, and    see below
          run the second functional round only on a violation
========= ============================================================== ==========================

Each stop cost a whole router pass of 7 to 40 minutes. The first attempts' logs are kept in the
build folder as ``eco_func_drt1231*.log``.

Clock slew on the gated trees
-----------------------------

The tree builder clustered nothing on the small trees behind the clock gates. A completion-ring
entry's registers spread over up to 90 um, and one leaf buffer drove flops 50 um apart. The flow now
splits each such leaf by location after the trees are built. A copy of the leaf buffer, fed from the
same net, drives each group of flops beyond 20 um (half perimeter) from the group's centre, and
every leaf buffer behind a gate moves to the middle of its group. Trials on route-5's placement
(cts-8 to cts-11) decided the details, each judged at the tree on placement parasitics without
derates::

    run     split                                   leaves  copies  core_clk late/early spread  hold left
    cts-7   none (route-5's tree)                   -       -       100.2 / 71.9 ps              -2.1 ps
    cts-8   every leaf with a register load          851     1501    not measured                -29.4 ps
    cts-9   leaves of registers only                 240     387     116.8 / 84.2 ps             -3.4 ps
    cts-10  behind a clock gate, dummy loads kept    180     298     98.5 / 69.8 ps              -3.4 ps
    cts-11  behind a gate, dummies stay on the       681     1214    92.0 / 67.8 ps              -5.0 ps
            original buffer
    cts-12  behind a gate, dummies grouped, every    782     1385    90.8 / 68.1 ps              -4.6 ps
            buffer at its group's middle (this run)

In cts-8 a split of a mixed net, which fed buffers of the next level as well, put a BUFx24 copy
57.6 ps behind its feed and clocked ``u_window/c5_psn_q[2]`` late, and hold repair could not close
it. In cts-9 a register-file clock buffer hung on a split net and came 15 ps later. Splitting only
the leaves behind gates left the register tree as the builder made it. The leaves that reach more
than 20 um from their buffer fell from 396 to 10.

Clock-trunk layers
------------------

The global router gave the clock layers to the trunk nets but still ran stretches of them on M4, for
example ``clknet_0_u_completion/g_entry[176].static_clk`` from x = 235.4 to 253.1 um (route-5). The
route stage now cuts each trunk net's guides below M5 back to the gcells of its pins and offers every
other stretch on M5 and M6::

    trunk guides: 1660 trunk nets, 1250 rewritten, 9657 lower guides lifted to M5 and M6, 0 left below M5 outside pin gcells

The router did not keep to them. On route-7's routed database, before the ECO:

========================================== ============= =============
Trunk wire below M5                         route-6       route-7
========================================== ============= =============
Shapes that break the rule                  2,952         3,424
Length outside via stacks at pins           2,610 um      2,192 um
Length in via stacks at pins                581 um        807 um
Shapes over 1.2 um                          374, 1,309 um 286, 657 um
Trunk nets                                  1,485         1,660
========================================== ============= =============

The long stretches halved, but the detailed router still steps sideways on M2 to M4 near the pins,
within and beyond the pins' gcells (0.57 um), and the split leaves brought 175 more trunk nets and
more pins. 168 of the shapes (106 um) are on leaf nets left with only a dummy load, because a group
of the split could hold the dummy alone. This is the first attempt at the class, and it stays open.

V7 enclosure
------------

A full V7 array between an M7 and an M8 strap reached within 4 nm of the M8 strap's edges, and the
VSS straps on M7 end on the first M8 strap at the south edge, so M7 enclosed the last cut by 4 nm
against the 11 nm of V7.M7.EN.1. The grid script now gives each M7 to M8 connection 20 rows of cuts,
which keeps every cut 43 nm inside the M8 strap. The fix is in every M7 to M8 array of the grid, so
it covers the windows that the deck leaves out as well. The M7 straps end only on an M8 or an M6
strap, and at an M6 strap the deck checks the enclosure of V6 by M6, whose straps run the full
width of the core.

Detailed route and ECO
----------------------

The router took 40 minutes on 12 threads (46,054 violations after the first iteration, peak
20.2 GB) and left two M6 shorts with the south band's blockage, on ``u_banks/context_data[473]``, as
in route-5, and on ``u_banks/_03070_``. On extracted parasitics before the ECO the design missed
setup by 19.5 ps (56 endpoints) and hold by 13.5 ps (4 endpoints).

The first functional round with e3b8acc repaired on those parasitics, moved the load of the first
short's net beside its register-file pin, and routed every signal net again from its guides (41
minutes, one short left on ``u_banks/_03070_``). On its own parasitics::

    eco: worst setup -129.8 ps, worst hold 0.7 ps, 1910 setup and 0 hold endpoints failing

The miss is on the scan-enable tree again. Hold repair had put two BUFx2 cells at the root of the
tree, and the first of them drives 17.2 fF with 139.7 ps of slew::

     625.0 1019.0 ^ input external delay
     2    6.0   32.5   14.3 1033.3 ^ scan_en (in)
     2    6.6   23.3   44.7 1077.9 ^ clone23280/Y (BUFx8_ASAP7_75t_R)
     3   17.2  139.7   82.5 1160.5 ^ hold23284/Y (BUFx2_ASAP7_75t_R)
     2    9.7   81.8   95.3 1255.7 ^ hold23286/Y (BUFx2_ASAP7_75t_R)
    17   34.8   81.4   59.8 1315.5 ^ place12618/Y (BUFx6f_ASAP7_75t_L)
    25   33.1   82.5   77.8 1393.4 ^ place12581/Y (BUFx5_ASAP7_75t_SL)
    61   74.1   96.3   61.5 1454.8 ^ place12572/Y (BUFx10_ASAP7_75t_SL)
               155.2   43.9 1498.7 ^ u_completion/g_entry[159].u_static_gate.u_icg/SE (ICGx4_ASAP7_75t_R)

The second functional round repaired that on the round's own parasitics (212 nets touched) and
routed everything again (42 minutes, one short left on ``u_banks/_03070_``)::

    eco: worst setup 8.1 ps, worst hold 3.1 ps, 0 setup and 0 hold endpoints failing

In the shift mode four endpoints then missed hold by up to 7.2 ps, so the shift round repaired them
and routed everything once more.

After the shift round (42 minutes of routing)::

    eco: worst setup 5008.4 ps, worst hold 3.7 ps, 0 setup and 0 hold endpoints failing

The router left one short: ``u_banks/_03070_``, a net from a NAND gate at x = 122.3 um to an OA211
gate at x = 142.6 um, both about 4.5 um from the south edge, runs 68 nm of M6 inside the south band.
The ECO moves the loads of such a net only when a register-file output drives it, so this one stays.

Own checks
----------

The project's own checks ran on the final database beside the sign-off run::

    FAIL clock_skew core_clk SS: 19466 sinks, insertion 226.1 to 308.8 ps, mean 276.5 ps, skew 82.7 ps, limit 80 ps
      earliest u_message_table/gen_fields[6].opcode_field_q[1]$_DFF_P_/CLK, latest u_completion/g_entry[20].msn_q[11]$_DFF_P_/CLK
    PASS clock_skew rx_clk SS: 819 sinks, insertion 325.7 to 355.9 ps, mean 355.7 ps, skew 30.2 ps, limit 80 ps
    PASS clock_skew core_clk FF: 19466 sinks, insertion 131.0 to 181.5 ps, mean 162.7 ps, skew 50.4 ps, limit 80 ps
    PASS clock_skew rx_clk FF: 819 sinks, insertion 190.4 to 208.4 ps, mean 208.3 ps, skew 18.0 ps, limit 80 ps
    PASS slvt_share: 11.7% of 118226 logic cells, limit 35%
    PASS utilisation: 49.53% at the start against 50% +- 1, 55.8% final
    FAIL rules trunk: 3435 violations
    PASS rules reserved: 0 violations
    FAIL rules band: 3 violations
    PASS rules padding: 0 violations
    PASS scan_shift: 16 chains, 1517 shift cycles at 10.0 ns
    PASS reset_state: 20 control outputs known after reset

The skew at SS went from 74.2 ps (route-6) to 82.7 ps. The earliest register is the same message
table flop as on route-6, within 2.2 ps, and the latest is now a completion-ring flop behind a leaf
buffer copy, 10.7 ps later than route-6's latest. A copy sits at the middle of its group, away
from the original buffer whose input net feeds it, and the longer feed wire adds delay that the
builder did not balance. The three band shapes are the
router's short above.

Correction, found after this record: the skew check extracted the wires but never gave them to the
timer, so the figures above are the timing of pin loads alone. With the extracted wires read
through SPEF (the check since commit 9106a11), the same final database gives::

    FAIL clock_skew core_clk SS: 19466 sinks, insertion 337.1 to 424.8 ps, mean 372.7 ps, skew 87.7 ps, limit 80 ps
      earliest u_banks/history_word_q[1][37]$_DFF_P_/CLK, latest u_banks/gen_base[2].u_base_bank.u_macro/wclk
    PASS clock_skew rx_clk SS: 819 sinks, insertion 369.5 to 414.6 ps, mean 402.6 ps, skew 45.1 ps, limit 80 ps
    PASS clock_skew core_clk FF: 19466 sinks, insertion 201.6 to 270.3 ps, mean 225.8 ps, skew 68.7 ps, limit 80 ps
    PASS clock_skew rx_clk FF: 819 sinks, insertion 220.6 to 250.1 ps, mean 239.2 ps, skew 29.4 ps, limit 80 ps

The earliest register is then behind the history banks' clock gate and the latest is a register
file's clock pin. Route-6's 74.2 ps came from the same check and is a pin-load figure too.

While the sign-off run was going, ``make -o build/flow/6_final.odb views-readback`` in the build
folder began to rebuild the final stage, and make deleted ``6_final.odb`` when it was stopped. The
final stage's script, with its outputs sent to a scratch folder, wrote the database again from
``5_eco.odb`` in 80 seconds. Its DEF and netlist are byte for byte those of the run, and its SDC
differs only in the date line, so the database was moved into place. The file was missing for
about two minutes of the sign-off run, and the sign-off results below say which checks that
touched. A plain ``make views-readback`` rebuilds nothing, so ``-o`` on one target of the final
stage's group is what set it off.

Sign-off run signoff-5
----------------------

The whole ``signoff run`` (8 jobs, ``--record``) ran on route-7's GDS beside the own checks, in 52
minutes::

    PASS  lock, design, bench (16 of 16), coverage, mutants, gatesim (24 of 24), size, equiv, rtl,
          structure, crossings, placement, macros, grid, lvs, power, ir, corners, parasitics,
          slack (36 of 36), electrical, sdc, constrained, exceptions
    FAIL  drc      rule/V7.M7.EN.1 now clean; fails only on its pending row, which nothing fills
    OPEN  clocks   slew/func/TT and slew/shift/TT: 79.654 ps (at most 60) at
                   u_ack_fifo/out_data_q[41]$_DFFE_PP_/CLK, 1 of 20245 pins over; port skew met
    FAIL  routing  rules/Short/M6: 1, u_banks/_03070_ at 142.592 0.720 um, against the south band's
                   blockage
    SIGNOFF FAIL wakarusa_txs (not signed off): 25 passed; failed: routing, drc; open: clocks

    figures: synth_cells=104051 placed_cells=118226 cell_area_um2=18120 utilisation_pct=56.2
             wire_length_um=810187 power_mw=151.96 ir_drop_mv=11.09 setup_slack_ns=0.005971
             hold_slack_ns=0.003664 clock_skew_ns=0.0824 port_skew_ns=0.0473

Against signoff-4, setup and hold still pass at every corner and mode, the V7 enclosure markers are
gone, and the clock slew misses on one pin instead of 54. That pin is a leaf of the register tree,
which the split leaves as built. The same deck, run with ``--seed 2`` and ``--seed 3`` on 90 other
windows each (``build/signoff/drc_seed2`` and ``drc_seed3``), passed as well.

The placement check, the first to read the final database, ran before that database went missing,
and no check failed for want of it. ``runs/signoff.csv`` is the file that this run recorded.

Not run on this database: ``make release`` (the release bars), ``make own-checks-fault`` and
``make views-fault`` (their scripts did not change). ``make views`` and ``make views-readback`` ran
on it; the read-back passed every session and failed only on ``wr_ready``'s clock-to-output at FF
(12.7 and 13.3 ps against 10 ps).

==================================================== ============= =============
Figure                                               signoff-4     signoff-5
==================================================== ============= =============
Setup, worst of all modes and corners                +10.8 ps      +6.0 ps
Hold, worst of all modes and corners                 +3.6 ps       +3.7 ps
Register clock pins over the slew limit at TT        54, 91.2 ps   1, 79.7 ps
V7.M7.EN.1 markers                                   4 in 90       0 in three
                                                     windows       draws of 90
Router violations                                    0             1
Clock skew, core_clk at SS (own check)               74.2 ps       82.7 ps
Trunk shapes below M5 (own report)                   2,952         3,435
Cells placed, cell area                              116,180,      118,226,
                                                     17,500 um2    18,120 um2
Power at TT on the bench workload                    151.5 mW      152.0 mW
Static drop, worst rail                              10.7 mV       11.1 mV
==================================================== ============= =============

Release bars, run release-1
---------------------------

``make release`` (``signoff run --release``, 6 jobs) ran on route-7's GDS in a later session, in the
clone at e3b8acc that built it::

    FAIL  drc      fails only on its pending row, which nothing fills
    FAIL  clocks   slew/func/TT and slew/shift/TT: 79.654 ps (at most 60) at
                   u_ack_fifo/out_data_q[41]$_DFFE_PP_/CLK, 1 of 20245 pins over
    FAIL  routing  rules/Short/M6 on u_banks/_03070_, as in signoff-5
    SIGNOFF FAIL wakarusa_txs (not signed off): 26 passed; failed: routing, drc, clocks

Under the release bars an open item fails, so the clock slew, which signoff-5 showed as open, fails
here. Every other check passed, the ir check among them.

