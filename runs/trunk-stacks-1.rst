Trial trunk-stacks-1: via stacks at the trunk pins
==================================================

The clock-trunk rule keeps nets above the leaf level on M5 to M7, apart from via stacks at pins
(the rule report allows a shape below M5 of at most 0.3 um within 0.5 um of a pin). The three
router-side attempts left the step from a pin to its net's M5 track to the router, which makes it
on M4. This trial lays that step before detailed routing instead. It ran in a clone of cd03cc2 with
the trial's own scripts on route-11's ``5_grt.odb`` (copied with its stamps), with 8 router threads.

Placement was not the place for it. ASAP7's M5 tracks sit at 0.012 + 0.048k um and the M1 and M3
tracks at 0.009 + 0.036k um, so no x lies on both and a straight stack from M1 to M5 does not
exist; every pin is already within 0.024 um of an M5 track, and the rule report accepts shapes up
to 0.3 um. Aligning cells to M5 would change no count.

The trial's route stage ran a script of its own (``trunk_route.tcl``) first. For each of the 6,463 trunk pins it
picks a V1 on an M1 bar (or a V2 on the clock gate's M2 pin) at an M2 track, steps to the nearest
free M3 track on M2, to an M4 track on M3 and to a free M5 track on M4, each piece long enough for
its layer's minimum area, keeping clear of the supply straps, the cells' M2 shapes and the other
stacks. The trunk nets are then routed alone between the stacks' M5 landings on M5 to M7, and
their wires are written for the trial's copy of ``flow/route.tcl``, which holds them as special wires while it routes
every other net and gives them back as ordinary wires afterwards::

    trunk stacks: 1491 nets, 6463 pins
    [INFO DRT-0199]   Number of violations = 9.        (trunk pass, after 20 iterations)
    trunk route: 1491 trunk nets routed on M5 to M7 from 6463 landings

Before the full route, the trunk wires had no shape below M5 outside via stacks at pins by the
report's own test (0 of 1,491 nets). The trunk pass left 9 violations among its fixed landings, 8
M5 shorts between neighbouring gated trees in the dense clock-gate columns of the completion ring
(x = 170 to 208 um) and an M6 short and spacing to a supply strap. The full route holds the trunk
wires fixed, so these stay and do not show in its own violation count.

Two things failed on the way. Kept as ordinary wires through the full route, the router stopped
in its first iteration on a trunk pin without an access point (DRT-1231, ``g_entry[207]``
clock gate). Held as special nets with their pins connected, it routed to 0 violations in
39 minutes and then crashed writing access points back (signal 11 in
``dbITerm::setAccessPoint``). The pins are now disconnected while the router runs.

The full route (route.tcl and the extraction, run by hand on the trunk pass of ``make route``)
took 41 minutes and ended with ``Number of violations = 0``. The rule report on it::

      M2            144.7        144.7          0.0      18021.7
      M3            136.2        136.2          0.0      22708.3
      M4            466.3        466.3          0.0       6831.6
      1491 trunk nets and 3455 leaf nets, 747.2 um of trunk below M5 in via stacks at pins, 0.0 um outside them
    Trunk shapes outside M5 to M7                     0

The router's own count does not see the trunk, which it held fixed. A DRC check of the routed
database in a session of its own (``drt::check_drc``) found 916 violations, 807 of them on M2 to
M4, and 10 shorts, among them the trunk pass's and four V4 shorts on gate-beside-buffer nets whose
landings overlap. The same check on the current flow's ``5_route.odb``, whose router count is also
0, finds 581 (346 end-of-line keep-out, 92 corner spacing, 76 spacing, no short), so the check is
stricter than the router's own count, and the stacks add 335 violations and the 10 shorts.

=============================================== ================== ==================
Figure, ``5_route`` of the same ``5_grt.odb``   current flow       trunk-stacks-1
=============================================== ================== ==================
Trunk shapes below M5 outside via stacks        3,191              0
Trunk wire below M5 outside stacks (M4)         2,094.9 um (1,081) 0.0 um
Router violations, its own count                0                  0
Violations by a separate DRC check              581, no short      916, 10 shorts
Setup, func, both corners (WNS, TNS, ends)      -4.5, -4.5 ps, 1   -4.9, -27.4 ps, 17
Hold, func                                      -9.7 ps, 24 ends   -9.1 ps, 24 ends
Hold, shift                                     -6.4 ps, 24 ends   -5.3 ps, 25 ends
core_clk skew at SS and FF (own check)          76.0, 57.0 ps      80.9, 60.8 ps
rx_clk skew at SS and FF                        19.6, 18.2 ps      19.2, 18.0 ps
Trunk on M5, M6, M7                             15,847, 19,055,    17,678, 21,515,
                                                178 um             378 um
=============================================== ================== ==================

The trunk count reaches zero, but the trial is not adoptable: the stacks and the trunk pass leave
real violations that the router never sees, and the longer trunk (about 12% more wire on M5 and
M6) puts core_clk skew 0.9 ps over its 80 ps limit at SS, with 0.4 ps less setup slack. The stacks
need the kit's end-of-line and corner rules, or a repair pass in which the trunk is ordinary wire,
before this can go on; the ECO and final stages, which route every net again from its guides, would
also have to repeat the trunk pass. Not checked: the ECO, the GDS and sign-off, and whether the
DRC check's 581 on the current flow are real (sign-off passed route-10).

The trial's scripts were not adopted and are not in the repository.
