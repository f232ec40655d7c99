Placement after the RTL shortened the issue chain
=================================================

The committed RTL at 2484441, with the flow of place-4, meets setup at placement: WNS +0.004 ns
and no failing endpoint at SS with OCV derates and ideal clocks. The slack rests on the
typical-only register file model and is an estimate. This run was made to read the paths that
are now nearest to failing, because the margin for the clock tree, hold buffers and routing is
small.

======================== =========
Figure                    place-5
======================== =========
Logic cells, synthesis    110,299
Cells after placement     113,459
Utilisation, floorplan    49.7%
SLVT share                16.1%
Setup WNS                 +0.004 ns
Hold WNS, ideal clocks    +0.012 ns
Overflow, trial route     0
VDD and VSS worst drop    7.6 and 11.8 mV
======================== =========

The closest path starts at ``scan_en`` and ends at the SE pins of ``u_spray/packets_q`` (+4 ps).
Timing repair after the tree can size that buffer tree. The closest register-to-register paths, one
for each pair of units::

    slack ps  start -> end                                        through
       43.3   u_banks/c3_qp_q[1] -> u_window/c4_window_q[5]        banks > window
       72.8   u_ingress/slot_q[0][0] -> u_completion/done_q[11]    ingress > config > completion
      108.9   u_descriptor_fifo/can_reserve_q -> itself            descriptor FIFO > message table
      133.9   u_window/c2_qp_q[7] -> u_window/c2_qp_q[4]           window > banks > message table
      138.2   u_config/state_q[1] -> u_window/c2_qp_q[1]           config > message table > window
      139.8   u_window/c2_qp_q[8] -> u_ack_fifo/out_data_q[34]     window > banks > ack > ACK FIFO
      149.1   u_window/c2_qp_q[7] -> u_message_table/ready_q[2]    window > banks > message table

Each of these runs through 18 to 24 cells. The clock tree at SS is expected to add a skew of up
to the 80 ps limit, so the first two are the ones to watch. The flow gate and the floorplan
check passed.

Not checked
-----------

Hold with a built tree, routing, DRC and the drop at the typical corner were not run. The scan
inputs are still open. Four flops in ``u_ack_fifo`` on rx_clk (``u_ack_fifo/_7831_`` among them)
still come out of synthesis without their RTL names, although ``-nordff`` restored the others.
