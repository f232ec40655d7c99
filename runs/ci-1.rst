CI dry run on commit c8f71cd
============================

This run was `.ci/run` on a fresh clone of commit c8f71cd, with an empty HOME, to measure CI's time
and to place the RTL after the pick, C4 and A3 paths had been shortened. It took 33 minutes from
the package install to the early sign-off run.

The place-1 chain across ingress, message table, config, window and descriptor FIFO is gone. The
placed slack at SS, with ideal clocks, OCV derates and uncertainty, is now within the placement
goal of about -60 ps::

    [INFO GPL-0106] Timing-driven: worst slack -8e-10
    worst slack max -28.7
    tns max -1977.3

====================== ============= =============
Figure                  place-2       ci-1
====================== ============= =============
Setup WNS               -0.423 ns     -0.029 ns
Setup TNS               -62.8 ns      -1.98 ns
Cells after placement   112,837       113,772
SLVT share              14.5%         14.4%
Utilisation, floorplan  51.0%         49.7%
====================== ============= =============

Sign-off on the sources gave 15 of 16 bench items, with ``+test=backpressure`` failing, and the
mutants could not be drawn for that reason. The flow gate, its constraint faults, the floorplan
check with its six faults and the early sign-off run passed. Hold with a built tree, routing, DRC
and IR drop were not run here, and the worst paths of this run were not read in detail.
