CI dry run on commit 0b819a4
============================

This run was ``.ci/run`` on a fresh clone of commit 0b819a4, with an empty HOME, the first with the
RTL of 6beff01 and its bench phases. It started at 06:13 UTC and ended at 06:35, 22 minutes, at a
lowered priority beside a detailed route of twelve threads. An earlier dry run on 2b407eb, whose
later commits change the ECO scripts and documents only, passed in the same way.

=========================== ===================================
Part                         Result
=========================== ===================================
lock, design                 pass
bench                        16 of 16 items, 104 s
coverage                     pass, 983 of 983 lines and 415 of 415 branches
mutants                      pass, 30 of 30 and 19 of 20 caught, 573 s
flow gate, func and shift    0 failed, and the constraint faults caught
floorplan check              19 passed, 0 failed; seven fault cases caught
early sign-off               lock, placement, sdc, constrained, exceptions pass
stamps                       every case as expected; both fault cases caught
ACK to base, path count      pass, and the bench built for 4 paths fails its first reads
=========================== ===================================

The bench's new phases printed, in its runs ``+test=inflight`` and ``+test=qp``::

    inflight: QP_CONTROL write of qp 568 taken 3 cycles after it was presented with 256 messages in flight
    qp: full table, QP_CONTROL write of qp 516 taken 3 cycles after it was presented
    qp: full table with a message of the disabled QP buffered, QP_CONTROL write of qp 548 taken 3 cycles after it was presented
    qp: full table with an MTU write and a replaced message, QP_CONTROL write of qp 708 taken 3 cycles after it was presented

The surviving control mutant is the known one of the ACK queue.
