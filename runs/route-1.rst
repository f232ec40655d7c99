First detailed route, stopped
=============================

This run took grt-1's database (the netlist of 212d241, 16 paths) into ``detailed_route`` with 8
threads, to bring the flow up to a streamed GDS before the RTL froze. It ran in its own folder so
that the frozen RTL's run could use ``build/flow`` beside it.

Pin access took 4.7 minutes and track assignment 1.4. The first of the router's rounds then went
slowly and grew large::

    Completing 30% with 10652 violations.
        elapsed time = 00:21:35, memory = 29395.98 (MB).
    Completing 60% with 21314 violations.
        elapsed time = 01:00:42, memory = 33459.67 (MB).

At about 80 minutes into that round the process was stopped by a SIGTERM from outside the flow
(exit 143), with about 9 GB of memory left on the machine. No routed database was written, and
extraction, the timing ECO, filler and the GDS stream were not reached on this netlist.

At that pace the first round alone takes about 100 minutes and 35 GB at 113,000 cells, so a full
detailed route of this block needs the machine's memory to itself for two hours or more. The
clock tree of this database is also the old one (see grt-1), so its timing would have said little
about the frozen design. The frozen netlist is routed next from run grt-2.

======================== ===============
Figure                    route-1
======================== ===============
Rounds completed          none
Violations at 60%         21,314
Peak memory               33.5 GB
Wall time to the stop     about 80 min
======================== ===============
