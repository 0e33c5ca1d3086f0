Run 16: make signoff from a clean checkout
==========================================

``make signoff`` ran on a fresh clone of commit 062a346 with an empty build folder, on
8 threads. It rebuilt the frozen build from the RTL to GDS, ran its whole sign-off and
own checks, then the kit update, the ECO, the ECO's whole sign-off and its own checks,
in 49 minutes. Both final DEFs came out byte for byte equal to those of runs 12 and 15,
and every figure equalled the recorded one::

    SIGNOFF FAIL glb_tile (not signed off): 26 passed; failed: record; open: mutants
    SIGNOFF FAIL glb_tile-eco (not signed off): 27 passed; failed: record; open: mutants

Both record checks failed because that commit still held the figures of run 9 in
``runs/signoff.csv``, whose update for runs 13 and 15 came in the next commit
(excepted endpoints 152 against 156, and no row yet for ``glb_tile-eco``). The mutant
check is open in both, as ``signoff/pending`` states. The lock check was not
applicable, because the clone had no copy of the locked limits beside it.

======================================== =================================================
Own check                                Result
======================================== =================================================
Clock insertion and skew, frozen build   SS 291.0 / 39.9 ps, PASS at every corner
Clock insertion and skew, ECO            SS 302.4 / 41.6 ps, PASS at every corner
Clock checks with a 100 ps limit         failed, as they must
Scan flush, 8 chains                     PASS, and chain 3 broken fails, as it must
Reset check, RTL, synthesized, routed    PASS, and the cut reset term fails, as it must
SLVT share, frozen build and ECO         4.8% each, PASS
Banned instances in the ECO              0, PASS, and 1 in the bad layout fails
Hand-off views, both builds              GDS, LEF, pin order, Liberty SS TT FF, netlist,
                                         SPEF, SDC
ECO before and after table               as in ``runs/eco_table.rst``
======================================== =================================================
