Detailed route of the frozen design, stopped
============================================

This run took grt-2's database (the frozen RTL, 045c2ff) into ``detailed_route`` with 8 threads
through ``make -o build/flow/5_grt.odb gds``, which would have gone on to the timing ECO, filler and
the GDS stream. It started at 12:04 and ended at about 12:50, when the session that had started it
ended, two minutes into the router's second round. No routed database was written.

Pin access and track assignment took about 2 minutes. The first round was three times faster than
route-1's and used half the memory, which the lighter clock tree of grt-2 explains (no
double-spacing rule, no detoured leaf nets)::

    Completing 30% with 8464 violations.
        elapsed time = 00:08:50, memory = 14411.18 (MB).
    Completing 100% with 30200 violations.
        elapsed time = 00:35:58, memory = 18061.51 (MB).
    [INFO DRT-0199]   Number of violations = 45303.
    [INFO DRT-0195] Start 1st optimization iteration.
        Completing 10% with 45303 violations.
        elapsed time = 00:02:44, memory = 18748.89 (MB).

======================== =============== ===============
Figure                    route-1         route-2
======================== =============== ===============
Netlist                   212d241, 16     045c2ff, 8
                          paths           paths
First round               not finished    36 min
Violations, first round   21,314 at 60%   45,303
Peak memory               33.5 GB         18.7 GB
======================== =============== ===============

Whether the violations converge is not known yet. The next run starts from grt-2's database with
the whole machine, and the timing ECO, filler, GDS, hand-off views, own checks and the full
sign-off run follow it. Nothing after the first round was checked.
