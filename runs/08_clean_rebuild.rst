Run 10: make signoff from a clean checkout
==========================================

``make signoff`` ran on a fresh clone of commit e123b60, with an empty build folder, on 8
threads. It rebuilt every stage from the RTL to GDS, ran the whole sign-off, then the
project's own checks, the hand-off views and the layout picture. It took 24.5 minutes in
all, about 10 of them in the flow and 15 in sign-off::

    Route: 0 router violations
    SIGNOFF PASS glb_tile: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock check was not applicable there, because the clone had no copy of the locked
limits beside it to compare with. Every figure that sign-off records equalled that of run
9 (``runs/signoff.csv``), setup +34.7 ps at SS and hold +10.0 ps at FF among them, and the
layout picture came out byte for byte the same as the committed one, so the build repeats
exactly at a pinned thread count.

======================================== =================================================
Own check                                Result
======================================== =================================================
Clock insertion and skew, SS             275.6 ps and 23.6 ps, PASS
Clock insertion and skew, TT             204.4 ps and 19.6 ps, PASS
Clock insertion and skew, FF             165.3 ps and 19.2 ps, PASS
Clock check with a 100 ps limit          failed, as it must
Scan flush, 8 chains of 1,593 flops      1,657 bits a chain, 0 mismatches, PASS
Scan flush with chain 3 broken           chain 3 failed, as it must
Reset check, RTL, synthesized, routed    456 core and 172 fabric checks each, 0 failures
Reset check with one reset term cut      1,442 failures, as it must
SLVT share of the routed cells           2.9%, PASS
Hand-off views                           GDS, LEF, netlist, SPEF, SDC, Liberty SS TT FF
======================================== =================================================

Not checked
-----------

The kit update has not been applied, so this run says nothing of the ECO. The checks left
out by design are those of run 9: typical-only memory views, 59 of 294 DRC windows, and
LVS without device extraction.
