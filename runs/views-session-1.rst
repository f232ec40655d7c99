Trial views-session-1: timing models that depended on their session
=====================================================================

Trial views-wr-1 had found that models written from the same database and SPEF in sessions that
do not extract put every output 9.5 to 12.7 ps after the block's, where the model of
``make views`` was within 2 ps on every output but ``wr_ready``. This trial found the cause and
fixed ``scripts/views_timing.tcl``. It ran on the routed database of a rebuild at cd03cc2
(``5_route.odb`` and the route stage's ``5_route.spef``, before the ECO), copied into the build
folder of a clone, with two threads a session. Each model was read back as ``make views-readback``
does, and every one of the 212 outputs was also timed on the block, without derates, at the
read-back's load of 10.66 fF and compared with the model's table at that load (interpolated
linearly, so within about 0.3 ps of the read-back's own figure).

Cause
-----

OpenSTA reduces a net's parasitics to a driver model the first time it times the net after the
SPEF is read. The reduction takes the port loads of that moment, here the constraints' 10 fF on
every output, and it is kept until the SPEF is read again. ``write_timing_model`` takes the port
delays, loads and derates off and times the block again, but it does not drop the reductions. Any
timing with the SPEF and the loads in place therefore leaves every output's arrival with the
delay of 10 fF inside the model, and the model's load table then adds the top's load to it.

The constraints' port budgets (``at_mean_arrival``) time the design while they are read. A
session that reads the SPEF first, in the sign-off's order, so makes the late model. The script
read the constraints first, which is why ``make views`` was right, and its comment forbade any
report after the SPEF. The register that the budgets pick plays no part, because the model drops
the port delays. A session with the sign-off's register gives the right model once the reductions
are dropped (session 7).

Sessions at FF, model less block over all 424 output arcs (rise and fall of 212 outputs):

== ================================================== ========================== ==============
#  Session                                            core_clk reference         Output arcs
== ================================================== ========================== ==============
1  ``views_timing.tcl`` of cd03cc2, extraction,       ``u_completion/g_entry``   -1.6 to -0.7 ps
   constraints, then SPEF                             ``[128].msn_q[10]``
2  route stage's SPEF, constraints, then SPEF         same as 1                  same as 1
3  route stage's SPEF, then constraints               ``u_config/counter_q``     +7.8 to +12.7 ps
                                                      ``[5][7]``
4  as 3, constraints without the port budgets         none                       same as 1
5  as 2, one ``report_checks`` before the model       same as 1                  same as 3
6  as 3, output loads set to 0 before the model       same as 3                  same as 3
7  as 6, and the SPEF read again                      same as 3                  same as 1
== ================================================== ========================== ==============

"Same as 1" means the same 596 timing groups, value for value. For every output arc, the shift of
session 3 against session 1 equals the block's own change of arrival when 10 fF is added at the
port, to 0.01 ps (8.88 to 13.75 ps at FF; ``wr_ready`` 13.21 and 12.62 ps). At SS, session 3 puts
the outputs 16.5 to 27.8 ps after the block, and the fixed model is within -2.3 to -0.9 ps.

Session 2 contradicts views-wr-1's finding that a session without extraction in the script's order
also gives late arcs: on this database it gives the same model as extraction in the session. The
route stage's SPEF equals the one extracted in the view session except for its date line. What
that session of views-wr-1 timed before it wrote its model is not recorded.

Fix
---

``scripts/views_timing.tcl`` now reads the constraints, sets the output loads to 0 and only then
reads the SPEF, so that no reduction made under the constraints' loads survives, and a later
timing cannot make one. With ``VIEWS_SPEF`` it reads a SPEF written earlier instead of extracting,
and copies it to the SPEF view.

``make build/views/wakarusa_txs_ff.lib build/views/wakarusa_txs_ss.lib`` (extraction) and the
script with ``VIEWS_SPEF=5_route.spef`` gave byte-identical models at both corners (``diff``
empty), each with the same timing groups as session 1.

Read-back
---------

The views of this database, built by ``make -k views`` with the fixed script and with
``VIEWS_GDS`` naming a file that does not exist, were read back with the commands of
``make views-readback``. Every session passed but the GDS, which was not made, since the
database has no final stage. Ports: LEF 621, SS model 621, FF model 621, netlist 621::

      wr_ready       clock to output, max   rise     363.12    363.69   -0.57
      wr_ready       clock to output, max   fall     361.11    361.64   -0.53
    FAIL gds: the session did not finish

=================================== ================ ================ ================ ================
Judged figure, model less block     route-10, SS     route-10, FF     this trial, SS   this trial, FF
=================================== ================ ================ ================ ================
``wr_ready`` clock-to-output        -8.9, -9.8 ps    -12.9, -13.5 ps  -0.57, -0.50 ps  -0.57, -0.53 ps
Other three outputs                 within 6.9 ps    within 6.9 ps    -0.63 to -0.50   -0.62 to -0.51
Setup and hold, largest             within 6.9 ps    within 6.9 ps    6.9 ps           2.8 ps
=================================== ================ ================ ================ ================

``wr_ready``'s port buffer (BUFx2) now stands at its pin and its port net holds 0.21 fF, where on
route-10 it drove 35 ps of wire. Session 3's model of this database read back 11.8 to 12.8 ps
late at FF and 22.6 to 28.3 ps late at SS on the four outputs, and failed all eight output arcs
at each corner.

Not run: the ECO, the final database and its GDS, so the views of a final database with output
buffers on their pins have not been read back, and ``views_readback`` stays pending. The driving
cell fault case of ``make views-fault`` still stops the fixed script with its own message, and a
``VIEWS_SPEF`` that does not exist stops it too. The other fault cases were not run.
