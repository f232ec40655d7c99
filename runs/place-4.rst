scan_en at the middle of the south edge
=======================================

In place-3 the ``scan_en`` pin sat at the west end of the south edge with the scan inputs. It fans
out to 20,565 scan flops and 550 clock gates, and its functional budget is half a core period, so
the far corner of the block was 450 um of buffer tree away. This run moved ``scan_en`` into the
centre channel of the south macro row, beside ``core_clk`` and ``core_rst_n``. Nothing else
changed, and the RTL is still eeabe8c. Timing is at SS with ideal clocks.

Before, place-3::

    port -> u_message_table   -0.107   1406  scan_en -> u_message_table/gen_fields[18].last_index_field_q[8]/SE

After, place-4, no failing path starts at ``scan_en`` and every failing endpoint lies behind one
register::

    start                                     paths  slack ns  worst path ends in
    u_ingress/read_pointer_q/QN                3457    -0.427  u_descriptor_fifo/can_reserve_q/D

=========================== ========= =========
Figure                       place-3   place-4
=========================== ========= =========
Setup WNS                    -0.423 ns -0.427 ns
Setup TNS                    -62.8 ns  -25.7 ns
Failing endpoints            1,904     598
Hold WNS, ideal clocks       +0.013 ns +0.012 ns
Overflow, trial route        0         0
VSS worst drop               11.7 mV   11.7 mV
=========================== ========= =========

The remaining failures are in the RTL: the chain from the ingress skid-buffer read pointer through
the message table, config and window units to the descriptor FIFO reservation (-0.427 ns at 5
endpoints, -0.268 ns at 35 in the window unit, -0.153 ns at 241 in the message table), and a
branch from the same register through the config unit into the completion buffer's flush flags
(-0.078 ns at 317 endpoints). The floorplan check and the CI gate passed in both modes.
