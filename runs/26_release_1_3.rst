Release 1.3
===========

Release 1.3 adds ``glb_tile_1200``, the 1.2 GHz speed grade of ``glb_tile``, and keeps the
two builds of release 1.2. All three come from one ``make signoff`` of commit 6627bd5 in a
clean clone with an empty build folder (run 82):

* ``glb_tile``, the frozen build at 1.06 GHz on the kit as installed,
  ``build/flow/results/asap7/glb_tile/base``, judged by ``signoff/glb_tile.toml``;
* ``glb_tile-eco``, that layout taken to the kit's late update by the ECO,
  ``build/flow/results/asap7/glb_tile/eco``, judged by ``signoff/glb_tile_eco.toml``;
* ``glb_tile_1200``, the 1.2 GHz grade built from synthesis on the updated kit,
  ``build/flow_1200/results/asap7/glb_tile/base``, judged by ``signoff/glb_tile_1200.toml``.

``make signoff`` builds the two layouts side by side, then runs the three whole sign-off
runs one after another, each followed by the project's own checks. The runs that led to the
grade's flow are in ``runs/25_speed_grade_1200.rst`` and ``runs/27_link_register_rule.rst``.

Verdicts
--------

.. list-table::
   :header-rows: 1
   :widths: 20 30 30 20

   * - Build
     - ``make signoff`` (run 82)
     - Release run
     - Own checks
   * - ``glb_tile``
     - SIGNOFF PASS (27 passed)
     - SIGNOFF PASS (28 passed) (run 83)
     - all passed
   * - ``glb_tile-eco``
     - SIGNOFF PASS (28 passed)
     - SIGNOFF PASS (29 passed) (run 84)
     - all passed
   * - ``glb_tile_1200``
     - SIGNOFF PASS (27 passed)
     - SIGNOFF PASS (28 passed) (run 85)
     - all passed

``signoff/pending`` is empty and ``signoff lock`` passes in the project's checkout. The
clean clone has no locked copy beside it, so sign-off marked its lock check not applicable
in runs 82 to 85. The own checks of run 82 are, for
``glb_tile``: the floorplan check, route overflow and its bad input, clock insertion and its bad input, hold count
and its bad input, scan flush and its bad input, the reset check and its bad input, the
views, the views read back and their bad input, and the layout picture; for the ECO: clock
insertion, hold count, ``eco_cells`` and its bad input, the ECO trial and its bad input,
the views, the views read back and the ECO table; for the grade: the grade's files, the
floorplan check, route overflow, clock insertion, hold count, scan flush, the reset check, the views, the views
read back at 833 ps, ``same_slot`` and its bad input, ``grade_cells`` and the layout
picture.

The frozen build's layout is release 1.2's byte for byte, so its figures are those of run
61. The grade's layout is that of run 81 byte for byte.

The first ``make signoff`` of the release, of commit 1b3a79d (run 77, with release runs 78
to 80), signed off all three builds, but the project's floorplan check failed the grade on
its link register rule, and that check was then left out of CI. Commit 6627bd5 judges and
places the core reset synchronizer's flop, which serves both links, at the port that the
plan's rule names, and the grade was built again from global placement
(``runs/27_link_register_rule.rst``, run 81). ``glb_tile``'s layout and the ECO's did not
change.

Excerpts of the sign-off output
-------------------------------

The last lines of each whole run, as the sign-off command printed them (the figures lines
wrapped here). ``make signoff``
(run 82), with ``--record``::

    figures: bench_mac_util_pct=96.29 bench_cycles=19143 synth_cells=44769
      die_area_um2=28112 core_area_um2=27377 cell_area_um2=7917.2 wire_length_um=3.2093e+05
      power_mw=100.76 period_ns=0.943 setup_slack_ns=0.03869 hold_slack_ns=0.012096
      timed_endpoints=53258 exceptions=10 excepted_endpoints=152 max_delays_ns=0.943
    SIGNOFF PASS glb_tile: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    figures: bench_mac_util_pct=96.29 bench_cycles=19143 synth_cells=44769
      die_area_um2=28112 core_area_um2=27377 cell_area_um2=7920.5 wire_length_um=3.2106e+05
      power_mw=101.13 period_ns=0.943 setup_slack_ns=0.030952 hold_slack_ns=0.012254
      timed_endpoints=53258 exceptions=10 excepted_endpoints=152 max_delays_ns=0.943
    SIGNOFF PASS glb_tile-eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    figures: bench_mac_util_pct=96.29 bench_cycles=19143 synth_cells=45666
      die_area_um2=28112 core_area_um2=27377 cell_area_um2=8077.5 wire_length_um=3.3504e+05
      power_mw=115.29 period_ns=0.833 setup_slack_ns=0.02284 hold_slack_ns=0.011397
      timed_endpoints=53258 exceptions=10 excepted_endpoints=152 max_delays_ns=0.833
    SIGNOFF PASS glb_tile_1200: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The release runs (runs 83 to 85), ``signoff run signoff/NAME.toml --release`` in the same
clone on the same layouts::

    figures: bench_mac_util_pct=96.29 bench_cycles=19143 synth_cells=44769
      die_area_um2=28112 core_area_um2=27377 cell_area_um2=7917.2 wire_length_um=3.2093e+05
      power_mw=100.76 period_ns=0.943 setup_slack_ns=0.03869 hold_slack_ns=0.012096
      timed_endpoints=53258 exceptions=10 excepted_endpoints=152 max_delays_ns=0.943
    SIGNOFF PASS glb_tile: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    figures: bench_mac_util_pct=96.29 bench_cycles=19143 synth_cells=44769
      die_area_um2=28112 core_area_um2=27377 cell_area_um2=7920.5 wire_length_um=3.2106e+05
      power_mw=101.13 period_ns=0.943 setup_slack_ns=0.030952 hold_slack_ns=0.012254
      timed_endpoints=53258 exceptions=10 excepted_endpoints=152 max_delays_ns=0.943
    SIGNOFF PASS glb_tile-eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    figures: bench_mac_util_pct=96.29 bench_cycles=19143 synth_cells=45666
      die_area_um2=28112 core_area_um2=27377 cell_area_um2=8077.5 wire_length_um=3.3504e+05
      power_mw=115.29 period_ns=0.833 setup_slack_ns=0.02284 hold_slack_ns=0.011397
      timed_endpoints=53258 exceptions=10 excepted_endpoints=152 max_delays_ns=0.833
    SIGNOFF PASS glb_tile_1200: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Changes
-------

=================================== ==============================================================
Script                              Change
=================================== ==============================================================
``Makefile``                        ``GRADE=1200`` builds the grade in ``build/flow_1200`` on the
                                    updated kit; ``make signoff`` builds both layouts side by side
                                    and signs off all three builds; new own checks ``same_slot``,
                                    ``grade_files``, ``grade_cells`` and the path group reports
``flow/grade_1200.mk``              the grade's settings: pin halo, memory clock bound, long wires,
                                    ``glb_tile``'s outline and pins, ``INVxp67`` barred from repair
``flow/outline.tcl``,               a fixed die, and pins placed from a pin placement file at their
``flow/pins.tcl``                   size (``constraints/glb_tile.pins``, ``scripts/pin_file.py``)
``flow/memory_clock_eco.tcl``       a memory clock over the bound on the routed layout hung lower
``flow/cts_repair.tcl``             the number of feeds tried for a memory clock, and wires over a
                                    length buffered after the repair, where a build sets them
``flow/scan_stitch.tcl``            no synchronizer's first stage before a lockup latch
``flow/link_flops.tcl``,            a flop that serves both links (the core reset's synchronizer)
``scripts/check_floorplan.py``      placed and judged at the port that the plan's rule names
``flow/route_cleanup.tcl``          the nets of the router's last violations routed again
``flow/eco.tcl``                    every tie net held under ``dont_touch`` while the ECO repairs
``signoff/``                        the grade's configuration and locked limits; the updated kit's
                                    corners shared by the ECO and the grade; each build names its
                                    own modes
``constraints/``, ``designs/``      the grade's functional constraints and design file, written
                                    by ``scripts/grade_files.py``
``tools/``                          the checks' folder per build, real library paths for the
                                    equivalence job, and the routed steps in ``route_hold.tcl``
=================================== ==============================================================

Before and after
----------------

Release 1.2's frozen build is run 61; its ECO is release 1.2's ECO rebuilt from commit
48f8390 on the same frozen layout (run 70), whose sign-off figures are run 61's. The grade is
run 82. Timing is sign-off's; cells by class and threshold come from ``scripts/cell_mix.py``
on each routed DEF, hold buffers from ``scripts/hold_count.py``, the worst path of each
group from ``make layout_groups`` at SS, and insertion, skew and memory advance from ``make
clock_insertion``. Release 1.2's columns are timed at 943 ps, the grade's at 833 ps.

.. include:: release_1_3_table.rst

Worst paths of the grade, before and after
------------------------------------------

Before: run 64 at placement, ideal clocks and placement estimates (``make GRADE=1200
groups``). After: run 82's routed layout at SS with its extracted wires and propagated
clocks (``make GRADE=1200 layout_groups``). Depth counts the cells between the launching
and the capturing pin. These are the project's own timing of the flow's extraction;
sign-off's own extraction puts the grade's worst setup at +22.8 ps.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Group
     - Before (run 64, placement)
     - After (run 82, routed)
     - What closed it
   * - Register to register
     - -2.6 ps, 15 cells, ``gen_col[9].u_col.sum_first`` to ``accumulator[11]``
     - +30.7 ps, 13 cells, ``gen_col[8].u_col.products[0][0]`` to ``sum[12]``
     - the flow's repair after the tree, to its 30 ps margin, with the cells of the
       updated kit; no setting was changed for it
   * - Into memories
     - +413.0 ps, 2 cells, weight bank 0 address
     - +307.9 ps, 3 cells, partial sum bank 3 write address
     - nothing needed; the memories' clock advance takes part of it
   * - Out of memories
     - +398.5 ps, 2 cells, weight bank 3 read data
     - +364.5 ps, 3 cells, weight bank 3 read data
     - nothing needed
   * - From inputs
     - +77.8 ps, 8 cells, ``drain_ready`` to ``u_drain.drain_data[62]``
     - +35.9 ps, 7 cells, ``drain_ready`` to ``u_drain.drain_data[104]``
     - nothing needed; the budget counts from the mean clock arrival
   * - To outputs
     - +88.3 ps, 6 cells, ``u_core_reset.second_stage`` to ``drain_valid``
     - +75.6 ps, 3 cells, ``u_core_reset.second_stage`` to ``drain_valid``
     - nothing needed

Release 1.2's records had put the grade near -71 ps of setup, the link inputs near -33 ps
and the outputs near +2 ps, by taking 110 ps off release 1.2's slacks. Synthesis at 833 ps
on the updated kit and the flow's repairs to the shorter period took those paths back, so
no RTL change and no threshold or sizing route beyond the flow's own was needed. The SLVT
share is 3.4% (2.6% in run 77).

The floorplan check on the grade
--------------------------------

``make GRADE=1200 floorplan_check`` holds the grade to ``glb_tile``'s floorplan rules, and
passes all 13 items on run 82's global placement. On run 77's it failed one, link registers
within 10 um of their pins: the core reset synchronizer's second stage, which gates both
``fill_ready`` and ``drain_valid``, stood under ``fill_ready``, 25.8 um from
``drain_valid``. The two pins, which the grade takes from ``glb_tile``, are 25.7 um apart,
so no place serves both. The check and the flow now judge and place a flop that serves both
links at the port that the plan's rule names, ``drain_valid``; the flop stands 1.4 um from
it at global placement and 2.8 um once routed (``runs/27_link_register_rule.rst``). The
check is back in CI, and ``make signoff`` runs it on both builds.

Targets of the grade
--------------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 25 15

   * - Target
     - Bound
     - ``glb_tile_1200``
     - Result
   * - Setup at SS, every mode
     - 0
     - +22.8 ps
     - met
   * - Hold at FF, both modes
     - +10 ps
     - +11.4 ps
     - met
   * - Port budgets, in sign-off and in the views read back at every corner
     - met
     - met
     - met
   * - Power on the workload
     - 118.0 mW
     - 115.29 mW
     - met
   * - SLVT share of cells; banned cells
     - 35%; none
     - 3.4%; 0
     - met
   * - Cell area
     - 8,700 um2
     - 8,077.5 um2
     - met
   * - Placed cells
     - 55,000
     - 52,014
     - met
   * - Hold buffers (``make hold_count``)
     - 1,685
     - 1,062
     - met
   * - Static IR drop, worst rail
     - 3%
     - 1.87%
     - met
   * - Overflow before detailed routing
     - none
     - 0
     - met
   * - Throughput on the 3x3 workload
     - 87.5%
     - 96.29%
     - met
   * - Clock insertion at SS, all sinks
     - 300 ps
     - 280.1 ps
     - met
   * - Clock skew at SS, all sinks
     - 60 ps
     - 31.9 ps
     - met
   * - Outline, and each pin's place, layer, size and order
     - ``glb_tile``'s
     - equal (``make same_slot``)
     - met

Every release 1.2 target holds in the two 1.06 GHz builds (``README.rst``).
