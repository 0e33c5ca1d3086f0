Fabric resets with the crossing's pointers at each position
==========================================================

Since each reset pin has one synchronizer in each clock domain, sign-off's mutant draw holds
``u_fab_reset_core.first_stage`` stuck at 1: a core side of the crossing that ignores the
fabric reset and executes old FIFO entries again after the release. The testbench's
``fab_reset`` run took its fabric resets with the crossing's pointers where that changes
nothing, so only the extra bench ``tests/fab_reset/fab_reset_registers_tb.sv`` caught the
mutant, and a release run, which leaves extra benches out, counted it as a survivor
(runs 110 to 114, ``35_reset_synchronizers.rst``).

Commit a135996 takes the testbench's new version, whose ``test_fab_reset`` ends with eight
fabric resets, after 1 to 8 executed ``SHAPE`` writes, each released with a ``SHAPE`` write
and a ``START`` due in the first two address phases, and a check of every core register
8 cycles later. ``eco/rev2_tb.patch`` applies to it with its last two hunks' headers moved
18 lines on and its content unchanged, and ``make meco_sources`` applies it without fuzz or
offset. The RTL, the constraints and the flow are unchanged.

The testbench on every build
----------------------------

``make -f tools/sim.mk sim`` in the project's work tree, on ``glb_tile``'s sources, on the
derivative's (``designs/glb_tile_wide.json``, in ``build/tb_wide``) and on revision 2's
(``build/meco/src``, the twelve entries at 833 ps, in ``build/tb_rev2``): every run of the
two-state and the four-state simulator exited 0 with no failed assertion and ended with
``BENCH PASS``, 9 + 9, 9 + 9 and 12 + 12 runs. The workload's figure is 96.29% (19,143
cycles) in all three.

``make sim_fab_reset_fails`` builds the bench on a copy of the RTL in which
``u_fab_reset_core`` takes 1 in place of ``fab_rst_n``, and the ``fab_reset`` run fails
there as it must:

.. code-block:: text

   >     .rst_in_n  (1'b1),
   4124.587 ns BENCH ERROR after 4 writes and a fabric reset: register 00c reads 00080403, expected 00010404 (mask ffffffff)
   4307.087 ns BENCH ERROR after 5 writes and a fabric reset: register 00c reads 00010503, expected 00030505 (mask ffffffff)
   4494.587 ns BENCH ERROR after 6 writes and a fabric reset: register 00c reads 00020603, expected 00050606 (mask ffffffff)
   BENCH FAIL
   sim_fab_reset_fails: the fab_reset run failed on the copy, as it must

Run 115: make signoff of a135996
--------------------------------

``make signoff`` of a135996 in a clean clone took 109 minutes and ended with status 0.
Every own check passed, ``sim_fab_reset_fails`` among them. ``make layout_hashes_check``
then found all ten files as in ``layout_hashes.txt``: the five DEF and GDS files are run
109's, and so is every figure that ``runs/signoff.csv`` holds.

.. code-block:: text

   SIGNOFF PASS glb_tile: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS glb_tile-eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS glb_tile_1200: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN glb_tile_wide (not signed off): 26 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS glb_tile_1200-meco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

In every draw the ``u_fab_reset_core`` mutant was caught by ``test=fab_reset,seed=7``, the
testbench itself. The mutant figures by the design's own bench alone:

=========================== ============ ============ ============ ============ ============
Draw                        ``glb_tile`` ``-eco``     ``_1200``    ``-meco``    ``_wide``
=========================== ============ ============ ============ ============ ============
All, caught of 30           26 (86.7%)   26 (86.7%)   26 (86.7%)   27 (90.0%)   26 (86.7%)
Control, caught of 20       20           20           20           20           20
=========================== ============ ============ ============ ============ ============

The survivors are those listed in ``doc/verification.rst``: the ``streams_done`` mutant
(``weight_phase == WEIGHT_IDLE`` stuck at 1), whose equivalence proof did not finish in
these four draws and did in revision 2's, and the three of the partial-sum scoreboard and
the staging count.

Release runs 116 to 120
-----------------------

``signoff run --release`` on run 115's layouts, one at a time in the clean clone, 14 to 17
minutes each:

.. code-block:: text

   SIGNOFF PASS glb_tile: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS glb_tile-eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS glb_tile_1200: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS glb_tile_1200-meco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF FAIL glb_tile_wide (not signed off): 27 passed; failed: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   fail placed_cells: 52691 (at most 52000) [open: over the derivative's goal of 52,000 placed cells ...]

Their mutant figures equal run 115's (26 of 30 in four builds, 27 of 30 in revision 2), with
the ``u_fab_reset_core`` mutant caught by the testbench in each, and their timing, power and
area figures equal runs 110 to 114's. The derivative's release run now fails on its listed
placed cell goal alone.

Not run: ``make hold_breakdown`` on these layouts, and the comparison of flat timing with
the views.
