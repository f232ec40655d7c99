CI dry run on commit c8f9a93
============================

This run was ``.ci/run`` on a fresh clone of commit c8f9a93, with an empty HOME, the first with the
threshold-swap stage in the flow and in the stamps check. It ended at 14:34 UTC after about 14
minutes and exited 0. Every part passed as on ci-3 (lock, design, bench 16 of 16 items, coverage,
mutants, flow gate and its constraint faults, floorplan check 19 passed and its fault cases, early
sign-off, ACK to base). The stamps check found the new stage where it belongs::

    PASS stamps empty: rebuilds synth scan floorplan grid place chains cts grt route eco vt final gds views_gds ...
    PASS stamps constraints, database held: rebuilds cts grt route eco vt final views_shift_ss_sdc views_shift_ff_sdc

and both of its fault cases were caught. The commits after c8f9a93 in this session change
documents and run records only.
