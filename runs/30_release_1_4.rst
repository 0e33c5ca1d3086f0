Release 1.4
===========

Release 1.4 puts spare cells into the 1.2 GHz grade's base layers and adds revision 2 of
the grade, made from it by a metal-only ECO. It keeps the two builds of release 1.2. All
four come from one ``make signoff`` of commit 0191d43 in a clean clone with an empty build
folder (run 88):

* ``glb_tile``, the frozen build at 1.06 GHz on the kit as installed, judged by
  ``signoff/glb_tile.toml``;
* ``glb_tile-eco``, that layout taken to the kit's late update by the ECO, judged by
  ``signoff/glb_tile_eco.toml``;
* ``glb_tile_1200``, the 1.2 GHz grade with its spare cells, judged by
  ``signoff/glb_tile_1200.toml``;
* ``glb_tile_1200-meco``, revision 2 of the grade on its spare cells,
  ``build/flow_1200/results/asap7/glb_tile/meco``, judged by
  ``signoff/glb_tile_1200_meco.toml``.

``make signoff`` builds the two layouts side by side, runs the three whole sign-off runs
of release 1.3's builds one after another, each followed by the project's own checks, and
then builds the metal-only ECO on the grade's routed database and signs it off. The runs
that led there are in ``runs/28_spare_cells.rst`` and ``runs/29_metal_eco.rst``.

Verdicts
--------

.. list-table::
   :header-rows: 1
   :widths: 22 28 30 20

   * - Build
     - ``make signoff`` (run 88)
     - Release run
     - Own checks
   * - ``glb_tile``
     - SIGNOFF PASS (27 passed)
     - SIGNOFF PASS (28 passed) (run 89)
     - all passed
   * - ``glb_tile-eco``
     - SIGNOFF PASS (28 passed)
     - SIGNOFF PASS (29 passed) (run 90)
     - all passed
   * - ``glb_tile_1200``
     - SIGNOFF PASS (27 passed)
     - SIGNOFF PASS (28 passed) (run 91)
     - all passed
   * - ``glb_tile_1200-meco``
     - SIGNOFF PASS (28 passed)
     - SIGNOFF PASS (29 passed) (run 92)
     - all passed

``signoff/pending`` is empty and ``signoff lock`` passes in the project's checkout. The
clean clone has no locked copy beside it, so sign-off marked its lock check not applicable
in runs 88 to 92. ``make signoff`` took 84 minutes and ended with status 0. The own checks
of run 88 are those of release 1.3 for the three builds (``runs/26_release_1_3.rst``), and
also, for the grade, the spare check on the routed layout and its bad input, and for
revision 2 its views, the views read back at 833 ps, the same slot as ``glb_tile``, clock
insertion, hold count, scan flush, the reset check on the patched RTL, its netlist and the
layout, and the ECO's table.

``glb_tile``'s layout is release 1.3's byte for byte, and so is the ECO's, so their
figures are those of run 82. The grade's layout is that of run 86 byte for byte, and
revision 2's that of run 87's last attempt.

Excerpts of the sign-off output
-------------------------------

The last lines of each whole run, as the sign-off command printed them (the figures lines
wrapped here). ``make signoff`` (run 88), with ``--record``::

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
      die_area_um2=28112 core_area_um2=27377 cell_area_um2=8154.9 wire_length_um=3.3914e+05
      power_mw=115.25 period_ns=0.833 setup_slack_ns=0.014464 hold_slack_ns=0.011775
      timed_endpoints=53370 exceptions=10 excepted_endpoints=152 max_delays_ns=0.833
    SIGNOFF PASS glb_tile_1200: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    figures: bench_mac_util_pct=96.29 bench_cycles=19143 synth_cells=45532
      die_area_um2=28112 core_area_um2=27377 cell_area_um2=8154.9 wire_length_um=3.3954e+05
      power_mw=115.25 period_ns=0.833 setup_slack_ns=0.014464 hold_slack_ns=0.011775
      timed_endpoints=53372 exceptions=10 excepted_endpoints=152 max_delays_ns=0.833
    SIGNOFF PASS glb_tile_1200-meco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

Revision 2's frozen check found 0 cells added, removed, resized or moved and 30 nets
rerouted, with the ports, pins, pin order, outline, base layers and clock tree kept and M6
to M9 and V5 to V8 unchanged. Its mutant draw caught 26 of 30 (all control mutants), and its
coverage was 99.74% of lines and branches.

The release runs (runs 89 to 92), ``signoff run signoff/NAME.toml --release`` in the same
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
      die_area_um2=28112 core_area_um2=27377 cell_area_um2=8154.9 wire_length_um=3.3914e+05
      power_mw=115.25 period_ns=0.833 setup_slack_ns=0.014464 hold_slack_ns=0.011775
      timed_endpoints=53370 exceptions=10 excepted_endpoints=152 max_delays_ns=0.833
    SIGNOFF PASS glb_tile_1200: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    figures: bench_mac_util_pct=96.29 bench_cycles=19143 synth_cells=45532
      die_area_um2=28112 core_area_um2=27377 cell_area_um2=8154.9 wire_length_um=3.3954e+05
      power_mw=115.25 period_ns=0.833 setup_slack_ns=0.014464 hold_slack_ns=0.011775
      timed_endpoints=53372 exceptions=10 excepted_endpoints=152 max_delays_ns=0.833
    SIGNOFF PASS glb_tile_1200-meco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Before and after
----------------

Release 1.3's grade is run 82, release 1.4's grade and its revision 2 are run 88. Timing is
sign-off's; cells by class and threshold come from ``scripts/cell_mix.py`` on each routed
DEF, hold buffers from ``scripts/hold_count.py``, the worst path of each group from ``make
layout_groups`` at SS, and insertion, skew and memory advance from ``make
clock_insertion``. All three columns are timed at 833 ps on the updated kit.

.. include:: release_1_4_table.rst

The grade gives up 8.3 ps of its worst setup at SS (+22.8 to +14.5 ps), on the same
distribution stage of the input buffet. The islands are fixed before the main global
placement and take 840 cells out of the logic's way, and the flow repairs setup only to
its 30 ps margin after the tree. The metal-only ECO leaves every worst end of the grade
where it was, and adds 0.5 uW of power and 401 um of wire.

Changes
-------

=================================== ==============================================================
Script                              Change
=================================== ==============================================================
``flow/spare_cells.tcl``            spare islands placed by query after the first global
                                    placement, then the scan chains stitched with them
``scripts/check_spares.py``         the spare plan's contents, share and 20 um reach
``flow/static_selects.tcl``,        the test mode's select repaired as a timed net after each setup
``flow/cts_repair.tcl``,            repair, in place of the grade's 60 um wire limit
``flow/global_route_pre.tcl``
``flow/grade_1200.mk``              spare pitch and reach, the select, and the hold aim with its
                                    derivation
``eco/``                            the revision 2 patches of the RTL and the testbench, the spare
                                    gate list, and the make include that applies the patches
``flow/meco.tcl``,                  the metal-only ECO: spares taken and connected, the changed
``flow/meco_route.tcl``,            nets routed below the held layers with every other net as
``flow/meco_load.tcl``              obstructions, and their wires put back into the database
``signoff/glb_tile_1200_meco.toml`` revision 2's configuration, with its ``[frozen]`` table
``designs/glb_tile_1200_meco.json`` revision 2's design file, on the patched sources
``scripts/meco_table.py``           the ECO's table of spares, nets, masks and timing
``scripts/hold_correlation.tcl``,   the analyses behind the hold aim and the select repair
``scripts/static_nets.tcl``
``Makefile``                        the ECO's stage and checks, the spare checks in CI and in
                                    ``make signoff``, and the fourth build in ``make signoff``
``tools/tools.mk``                  synthesis of a given list of RTL files
=================================== ==============================================================
