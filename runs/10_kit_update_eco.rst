Runs 14, 15 and 17: the kit update by ECO
=========================================

The kit update (``doc/eco.rst``) was applied by ``scripts/kit_update.py`` to a copy
of the kit: 91 cells banned (277 cell groups in 41 of 106 Liberty files), and the
capacitance of M1 to M3 raised by 10% and of M4 to M7 by 15% in ``setRC.tcl`` and in
2,005 rows of the extraction rules. The frozen build is the layout of run 12 on the
RTL of commit 22bcfdf.

Run 14: the frozen layout on the updated kit
--------------------------------------------

The frozen layout holds no banned cell. Layout repair has excluded every xp33 cell
since the first synthesis, and the scan swap gives SLVT flops the x2 scan twin. The
sign-off run on the updated kit, stopped after its timing checks, passed every
timing check, with the wire capacitance at SS up from 49.0 to 55.1 pF::

    SS slack  max  setup  0  0.018615  gen_col[2].u_col.sum[16]$_DFF_P_/D  gen_col[2].u_col.products[3][1]$_DFF_P_/QN
    FF worst  min  0.010562

The update took 2.8 ps of setup at SS (+21.4 to +18.6 ps) and nothing of hold. The
layout met every limit of the specification, but the ECO's own setup target of
20 ps was missed. Its first sign-off run also stopped on ``[frozen]``, because the
ECO had changed nothing and the start was the final layout itself.

Run 15: the ECO
---------------

The ECO stage repairs the paths that miss 20 ps of setup or 10 ps of hold. Its first
trial let the repair size every cell it liked before detailed routing: 2,595 cells
changed, 1,720 of them to another threshold flavour, most on paths that met. With
``-few_cells`` and ``-hold_missed_only`` the same stage changed 18 cells of the 8
failing paths to a faster flavour in place, and detailed routing finished with no
violation (sign-off counts 28 nets rerouted)::

    ECO: before repair: worst setup 11.8 ps, worst hold 11.4 ps
    ECO: repair: 18 cells new or changed, 0 nets of replaced cells unrouted
    ECO: after repair: worst setup 25.2 ps, worst hold 11.4 ps

The stage's own figures come from the layout tool's extraction, which reads about
7 ps worse than sign-off's. The ECO's sign-off run (``signoff/glb_tile_eco.toml``)
passed every check but the mutant check, whose row in ``signoff/pending`` named only
the frozen build at the time, so the run ended in SIGNOFF FAIL::

    PASS  frozen       6 of 6 items passed
    PASS  goals        5 of 5 items passed
    SIGNOFF FAIL glb_tile-eco (not signed off): 28 passed; failed: mutants

The row now covers both configurations. Run 17 repeated the ECO's whole sign-off
on the same layout with that row and the recorded figures::

    PASS  record       17 of 17 items passed
    SIGNOFF OPEN glb_tile-eco (not signed off): 29 passed; open: mutants

The before and after table, written by ``make eco_table`` from runs 13 and 17, is
``runs/eco_table.rst``:

.. include:: eco_table.rst

====================================== =================
Own check on the ECO                   Result
====================================== =================
Banned instances                       0, PASS
Banned-cell count on a bad layout      failed, as it must
SLVT share                             4.8%, PASS
Clock insertion and skew, SS           302.4 and 41.6 ps
Clock insertion and skew, TT           221.8 and 31.6 ps
Clock insertion and skew, FF           176.8 and 27.2 ps
Hand-off views                         GDS, LEF, pin order, Liberty SS TT FF, netlist, SPEF, SDC
====================================== =================

The clock tree is unchanged, and the higher capacitance of M5 to M7, on which it
runs, put its insertion delay at SS 11 ps over the design's own target of 300 ps,
within the specification's 350 ps.

Not checked
-----------

The repair path of the stage that replaces banned cells has not run on a real
layout, because the frozen build holds none. Its count of banned cells is checked
on ``tests/cases/banned_cell.def``. The checks left out by design are those of the
frozen build: typical-only memory views, 59 of 294 DRC windows, and LVS without
device extraction.
