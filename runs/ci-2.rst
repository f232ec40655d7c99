CI dry run on commit 5b9be82
============================

This run was ``.ci/run`` on a fresh clone of commit 5b9be82, with an empty HOME, the first with the
frozen RTL, mutants and coverage in CI, and the parts of ``make ci`` side by side (``make -j4``). It
took 21 minutes 46 seconds on a machine that was also routing, against 33 minutes for ci-1.

=========================== ===================================
Part                         Result
=========================== ===================================
lock, design                 pass
bench                        16 of 16 items, 90 s
coverage                     pass, 909 of 909 lines and 384 of 384 branches, 100 s
mutants                      pass, 29 of 30 and 18 of 20 caught, 402 s
flow gate, func and shift    0 failed
gate fault cases             all three caught
floorplan check              19 passed, 0 failed; six fault cases caught
early sign-off               lock, placement, sdc, constrained, exceptions pass
=========================== ===================================

The placement is the same as run place-6, to the picosecond (WNS -63.5 ps, TNS -2.77 ns, all from
``core_rst_n``), since the thread count is pinned. The three surviving mutants are listed in the
README. Clock tree, routing and the full sign-off run are not part of CI.
