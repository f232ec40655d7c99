Register names for the rtl check, and a second routed netlist
=============================================================

The ``rtl`` check compares the final netlist with the RTL register by register, and pairs them by
name. On the scan-stage database of route-3's netlist it failed::

    fail registers: 1251 of 20126 registers' next states differ from the RTL
    note: 83 registers of the final netlist have no partner: u_ack_fifo.write_pointer_q[0], ...

Yosys's memory pass had joined the words of small arrays behind constant-address ports into wider
words, so that ``memory_map`` named a flop by the wide word. The second stage of
``u_read_gray_sync`` came out as ``stage_q[0][4..7]`` where the RTL has ``stage_q[1][0..3]``. 928
flops of the spray unit (``credit_q``, ``level_q``, ``refill_q``), the message table (``index_q``,
``predecessor_q``), the ACK queue's synchronisers and the ingress slots were misnamed, 43 pairs were
wrong, and every register fed by them (the 256 spray packet counters, 805 ACK queue registers and
others) differed or had no partner. No point was a functional difference.

The synthesis script now maps arrays to flops word by word (``proc``, ``memory_collect``,
``memory_map``) before ``synth``. The shared top bit of the ACK queue's read pointer is then named
``read_gray_q[3]``, so the crossing entry lists only the Gray code. On the scan-stage database of
the new netlist::

    PASS  rtl      7 of 7 items passed, 528 s
          note: not a full proof: 53 of 63900 compare points rest on 20000 random cycles
    PASS  equiv    PASS  gatesim (24 of 24)    PASS  crossings    PASS  size

The 53 undecided points (message table fields, descriptor queue, configuration address) showed no
difference in 64 random runs of 20,000 cycles. The logic cells fell from 104,464 to 104,051.

Flow on the new netlist
-----------------------

============================================= ============= =============
Figure (SS and FF)                             route-3       route-4
============================================= ============= =============
Placement WNS, ideal clocks                    -77.6 ps      +6.0 ps
After the tree: setup, hold                    +1.1, +1.7 ps -4.1, -4.8 ps
Global route before repair: setup, hold        -71.0, -88.5  -68.0, -19.1
Global route after repair: setup               +0.1 ps       -46.8 ps
Global route after repair: setup TNS           0             -6.76 ns
Detailed route, first round                    45,148        43,638
Detailed route, left at the end                0             1
Detailed route time (12 threads)               38 min        44 min
Extracted, before ECO: setup, hold             -31.1, -32.4  -62.4, -11.9
============================================= ============= =============

At global route the repair reached +0.2 ps, and the hold buffers and the incremental reroute
after it took 47 ps back. The router's last violation is a 70 nm M6 shape inside the south band's
blockage, on a context bank's read data net::

    violation type: Short
        srcs: obstruction:  net:u_banks/context_data\[473\]
        bbox = (91.6210, 2.4320) - (91.6910, 2.4640) on Layer M6

It stayed through 55 rounds. The ECO now reroutes every net that the router's report names
together with the nets that the repair touched.

The first detailed route of this netlist was killed by the kernel for memory at 80% of its first
round, while an ECO of route-3 ran beside it at 25.7 GB.

The ECO on this database inserted 109 buffers for slew and capacitance, and then stopped in setup
repair::

    [ERROR ODB-0373] Attempt to connect iterm to dont_touch net scan_en

The ECO had marked every port net and port cell dont-touch (a guess at the cause of route-3's first
ECO failure), and the resizer does not respect that while rebuffering. The marks were removed. This
netlist was not taken further, since route-5 (the same netlist with the clock fixes of route-3's
record) had a better global route by then: -22.2 ps against -46.8 ps.
