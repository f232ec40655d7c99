Frozen RTL through global route
===============================

This run rebuilt the frozen RTL (045c2ff, 8 paths) from synthesis with the flow of 5b9be82: chains,
the clock tree with the rx_clk root delay and no double-spacing rule, repair at SS and FF in both
modes, and global routing with repair on its parasitics. Run cts-4 is its clock tree stage.

Placement ended at -63.5 ps with ideal clocks, as in place-6. The chain stage stitched 14 core_clk
chains of 1,387 or 1,388 flops and two rx_clk chains of 409 and 410. The rx_clk root took 11
buffers::

    cts: 11 buffers at the rx_clk root, mean arrival 391.6 ps against 386.2 ps on core_clk

At SS the register clock pins of core_clk arrive between 342 and 409 ps (1st to 99th percentile
357 to 409 ps), the register files up to 442 ps, and rx_clk between 390 and 402 ps.

.. image:: grt-2.png

The picture shows the database after global routing, without its power grid: the twelve north
macros with the ACK gap between the base banks, the eight context banks over the south band (blue),
and the logic packed between them toward the middle, leaving the corners free.

Global routing now needs 4 extra rounds and 2.3 minutes where grt-1 needed 17 minutes and a
dropped spacing rule, and it ends with no overflow::

    Total          5388829       1412224           26.21%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1035696 um

============================================= ============= =============
Figure (SS and FF)                             cts-4         grt-2
============================================= ============= =============
Setup WNS before repair, repair bound          -200.6 ps     -102.0 ps
Setup WNS after repair, repair bound (1)       -43.0 ps      -22.5 ps
Setup TNS after repair                         -14.4 ns      -3.2 ns
Failing setup endpoints after repair           808           387
Hold WNS before repair                         -61.1 ps      -47.6 ps
Hold buffers, functional                       6,016         957
Hold WNS after the functional repair           -0.5 ps       -13.8 ps
Hold buffers and WNS, shift                    252, +5.0 ps  31, +5.0 ps
Overflow                                       not run       0
Cell area without macros                       17,637 um2    17,752 um2
============================================= ============= =============

(1) ``scan_en`` into the rx_clk flops is held to 1,350 ps for the repair; against the SDC's 1,250 ps
those endpoints fail by 100 ps more. The failing endpoints after repair are these SE pins. The
SDC of 2f7956b then gave these paths a bound that keeps the capture clock's latency, under which
they pass on this database, and the flow's own repair bound was dropped (567e481).

The summary at the end of the global route step failed on a script edit made while the step was
running (OpenROAD reads its script as it goes), after ``5_2_func.odb`` was written. The shift-mode
hold step was then run by hand on that database. Extracted timing, detailed routing and the GDS
follow in the next run.
