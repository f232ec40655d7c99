Sign-off checks on the frozen design before routing
====================================================

The checks that need no routed layout ran on the frozen RTL's clock-tree database (run cts-4,
``build/flow/4_cts.odb``) with ``signoff run --only size,structure,crossings,equiv,rtl,gatesim,
placement,macros,grid -D final=build/flow/4_cts`` at commit 783377e. The constraint checks ran as
an early run on the global-route database (run grt-2) with the constraints of commit 2f7956b.

============ ====================================================================================
Check         Result
============ ====================================================================================
size          pass, 104,460 synthesised cells against 150,000
structure     pass once the 218 reserved input bits (``wr_data[255:78]``, ``ack_data[127:88]``)
              were listed under ``[[allow]]``
crossings     pass, the three schemes of the ACK queue
equiv         pass, final netlist against the synthesised one, with ``scan_en`` = 0
gatesim       pass, all twelve bench runs on both netlists from three random starts and all ones
placement     pass, taps and legality
macros        pass
grid          pass
rtl           fail, see below
sdc           pass (early run)
constrained   pass (early run)
exceptions    pass (early run)
============ ====================================================================================

The rtl check took 30 minutes and reports 1,255 of 20,126 registers whose next state it finds
different or cannot decide::

    fail registers: 1255 of 20126 registers' next states differ from the RTL:
        u_message_table.index_q[1][0], ... and 1250 more
    note: 109 registers of the RTL have no partner: u_spray.level_q[4][1], ...
    note: 99 registers of the final netlist have no partner: u_ack.a4_base_q[10], ...

Of the 301 that differ, 256 are the packet counters of the spray unit. 954 registers, most of them
the ACK queue's storage, found no partner at all. The bench passes on the same final netlist, its
counters included, and the final netlist is proved equal to the synthesised one, so the first
suspect is the matching of registers that synthesis renamed or merged, not the logic. This was not
diagnosed further and stays open.

The early run on the global-route database read WNS -4.2 ps and TNS -5.8 ps at SS with the
estimated global-route parasitics, once ``scan_en`` into the rx_clk flops kept its capture latency
(+205 ps on those paths, which had failed by about 100 ps).
