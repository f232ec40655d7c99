Frozen design to GDS, first time
================================

This run rebuilt the frozen RTL (045c2ff) from synthesis on a new machine with the flow of 4347081:
chains that end on a flop taking a reset, BUFx24 leaves for the register files, and the detailed
route on 12 threads. It is the first run of the design to reach a GDS. Its stages are named grt-3
(through global route) and route-3 (detailed route and after) in ``runs.csv``; the sign-off run on
its GDS is signoff-2.

Through global route
--------------------

The chain stage found 1,209 flops whose D input is formed from a reset port. Three chains held none
in their band and took the nearest one from a neighbour (19.8 to 86.3 um away). The four-state reset
check then passed on the chained netlist for all 20 outputs, where 14 ``scan_out`` bits had been
unknown before::

    PASS reset_state: 20 control outputs known after reset

============================================= ============= =============
Figure (SS and FF)                             cts-5         grt-3
============================================= ============= =============
Setup WNS before repair                        -320.6 ps     -71.0 ps
Setup WNS after repair                         +1.1 ps       +0.1 ps
Hold WNS before repair                         -64.8 ps      -88.5 ps
Hold buffers, functional                       9,349         817
Hold WNS after the functional repair           +1.7 ps       -14.6 ps
Hold buffers and WNS, shift                    281, +5.0 ps  35, +5.0 ps
Overflow                                       not run       0
Cell area without macros                       17,568 um2    17,669 um2
============================================= ============= =============

Detailed route
--------------

The router took 38 minutes on 12 threads and ended clean, with a peak of 20.1 GB::

    [INFO DRT-0199]   Number of violations = 45148.     (first round, 13.6 min)
    [INFO DRT-0199]   Number of violations = 6539.
    [INFO DRT-0199]   Number of violations = 5029.
    [INFO DRT-0199]   Number of violations = 154.
    [INFO DRT-0199]   Number of violations = 7.
    [INFO DRT-0199]   Number of violations = 0.      (seventh round)

The wire length is 825,266 um with 1,310,568 vias, and ``check_antennas`` found nothing.

Timing ECO
----------

On extracted parasitics the routed design missed setup by 31.1 ps (109 endpoints) and hold by
32.4 ps (62 endpoints) with both corners loaded. Three ECO attempts failed:

1. The repair added 167 hold buffers, 43 of them on port nets, and the router stopped with
   ``Error: checkConnectivity break, net scan_in[10]`` and a segmentation fault.
2. With the port nets and their cells kept out of the repair and the unchanged cells locked, 1,545
   nets were rerouted, but the router's first round counted 1,736,678 violations at 50% and 25.7 GB.
   It was stopped, and the kernel had already killed the detailed route of another run beside it for
   memory. The ECO had extracted parasitics in the same session before rerouting, and extraction
   drops the router's patches from the wires in memory. Extraction now runs in a session of its own
   (``flow/extract.tcl``), the ECO reads its SPEF, and a session extracts only after writing its
   database.
3. The corrected ECO routed with no violation at 10% of its first round, and stopped there on the
   15 GB address-space cap that it had been given to protect the run beside it.

The filler, GDS and sign-off therefore ran on the routed database without an ECO
(``5_route.odb`` copied to ``5_eco.odb`` by hand), so the slack below is before any ECO.

Sign-off run signoff-2
----------------------

``signoff run --only`` with every layout, timing and logic check but the bench, coverage, mutants
and rtl ran on this GDS (the rtl check's naming fault was found on the same netlist by then, see
route-4). It took 64 minutes with 4 jobs::

    PASS  size, structure, placement, crossings, equiv, grid, macros, gatesim, exceptions,
          constrained, sdc
    pass  antenna, lvs, parasitics, corners, power, ir, drc, routing (each failed only on its
          pending row, which then had to go)
    OPEN  slack        setup -25.3 ps (71 endpoints, from core_rst_n), hold -32.4 ps
    OPEN  clocks       port_skew core_clk 119 ps at SS (limit 62.5), clock slew 99.5 ps at TT (limit 60)
    OPEN  electrical   slew 485 ps on a scan-enable net of 86 SE pins (limit 320), port_buffers
                       scan_out[8] and scan_in[14]

    figures: synth_cells=1.0446e+05 cell_area_um2=17501 wire_length_um=8.2527e+05 power_mw=151.62

The DRC deck ran on 90 of the 450 windows and left 70,317 markers in the 15 rules that stock blocks
break too. LVS traced metal and vias to the cell pins, since ASAP7 has no LVS deck.

The clock misses have one cause in the completion ring. Each entry's clock gate is the RTL's
ICGx1, which drove the root buffer of its gated tree with 238 ps of slew and 136 ps of delay, so
those registers came 119 ps after the domain's mean and took the 32 ps hold miss; and the gated trees'
leaves spanned up to 100 um of thin wire, 99 ps of slew at the far pins. Run route-5 takes the gates
to ICGx4 before the tree is built and halves the leaf cluster diameter to 20 um. The scan-enable
net had been repaired on global-route estimates, so repair now keeps 20% of slew and capacitance in
hand at global route and again in the ECO, and each scan port gets a buffer of its own in the chain
stage.
