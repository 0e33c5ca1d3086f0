Release 1.5
===========

Release 1.5 adds ``glb_tile_wide``, a derivative of the tile for the accelerator's next part,
with two single-port ``fakeram_256x128`` banks in each of the input and weight buffets in
place of four ``fakeram_256x64``, in ``glb_tile``'s slot at 943 ps. It keeps the four builds of
release 1.4. All five come from one ``make signoff`` of commit 9c2d97b in a clean clone with
an empty build folder (run 101):

* ``glb_tile``, ``glb_tile-eco``, ``glb_tile_1200`` and ``glb_tile_1200-meco``, as in release
  1.4 (``runs/30_release_1_4.rst``);
* ``glb_tile_wide``, built from synthesis on the updated kit, judged by
  ``signoff/glb_tile_wide.toml``, which includes the locked ``glb_tile_wide.limits.toml``.

``make signoff`` builds the three layouts side by side, runs the whole sign-off runs of
``glb_tile``, its ECO, the grade and the derivative one after another, each followed by the
project's own checks, and then builds the grade's metal-only ECO and signs it off. It
started at 14:39 and ended at 16:44 (125 minutes), with status 0. The runs that led
to the derivative's layout are in ``runs/33_wide_floorplans.rst``.

Verdicts
--------

.. list-table::
   :header-rows: 1
   :widths: 22 28 30 20

   * - Build
     - ``make signoff`` (run 101)
     - Release run
     - Own checks
   * - ``glb_tile``
     - SIGNOFF PASS (27 passed)
     - SIGNOFF PASS (28 passed) (run 102)
     - all passed
   * - ``glb_tile-eco``
     - SIGNOFF PASS (28 passed)
     - SIGNOFF PASS (29 passed) (run 103)
     - all passed
   * - ``glb_tile_1200``
     - SIGNOFF PASS (27 passed)
     - SIGNOFF PASS (28 passed) (run 104)
     - all passed
   * - ``glb_tile_1200-meco``
     - SIGNOFF PASS (28 passed)
     - SIGNOFF PASS (29 passed) (run 105)
     - all passed
   * - ``glb_tile_wide``
     - SIGNOFF OPEN (26 passed; open: goals)
     - SIGNOFF FAIL (27 passed; failed: goals) (run 106)
     - all passed

``glb_tile_wide`` is open on one goal, its placed cells: 52,031 against 52,000, which
``signoff/pending`` lists. Its release run, which allows nothing open, fails on that goal
alone; its other 27 checks passed, and its record check found run 101's figures again. The
release runs took 14 to 18 minutes each, one after another. The
derivative's own checks in ``make signoff``: its constraints and design file up to date,
the floorplan check and its bad input (input bank 1 turned upright), the route overflow
check's bad input, clock insertion at three corners, the hold count, the scan flush, the
four-state reset check, the views and the views read back at 943 ps at every corner, the
same slot as ``glb_tile``, the cell mix with no banned cell, the layout picture, the spare
check on the routed layout and its bad input, and the hold correlation. Each passed.

``signoff lock`` passes in the project's checkout. The clean clone has no locked copy beside
it, so sign-off marked its lock check not applicable in runs 101 to 106.

The four release 1.4 builds
---------------------------

Their scripts, settings and sources are unchanged: the derivative's settings are read only
with ``GRADE=wide``, and its package only by its design file. Their sign-off figures in
run 101 are run 88's to the last digit::

    glb_tile           cell_area_um2=7917.2 wire_length_um=3.2093e+05 power_mw=100.76 setup_slack_ns=0.03869 hold_slack_ns=0.012096
    glb_tile-eco       cell_area_um2=7920.5 wire_length_um=3.2106e+05 power_mw=101.13 setup_slack_ns=0.030952 hold_slack_ns=0.012254
    glb_tile_1200      cell_area_um2=8154.9 wire_length_um=3.3914e+05 power_mw=115.25 setup_slack_ns=0.014464 hold_slack_ns=0.011775
    glb_tile_1200-meco cell_area_um2=8154.9 wire_length_um=3.3954e+05 power_mw=115.25 setup_slack_ns=0.014464 hold_slack_ns=0.011775

and the layout pictures that ``make layout_image`` drew from run 101's ``glb_tile`` and
grade, ``doc/images/glb_tile.png`` and ``doc/images/glb_tile_1200.png``, are run 88's byte
for byte. Run 88's DEF and GDS files themselves were not kept when the machine was replaced,
so their hashes could not be compared. ``make layout_hashes`` wrote the hashes of run 101's
five layouts to ``runs/layout_hashes.txt``: the SHA-256 of each DEF, and of each GDS with the
dates of its library and structure records zeroed, since the GDS writer stamps the time. A
rebuild of the derivative's layout in the project's build (run 100) and in the clean clone
(run 101) gave the same hashes, and ``make layout_hashes_fails`` shows the comparison failing
on a DEF with one cell changed from placed to fixed.

Excerpts of the sign-off output
-------------------------------

The last lines of each whole run, as the sign-off command printed them (the figures lines
wrapped here). ``make signoff`` (run 101), with ``--record``::

    figures: bench_mac_util_pct=96.29 bench_cycles=19143 synth_cells=44769 die_area_um2=28112
      core_area_um2=27377 cell_area_um2=7917.2 wire_length_um=3.2093e+05 power_mw=100.76
      period_ns=0.943 setup_slack_ns=0.03869 hold_slack_ns=0.012096 timed_endpoints=53258
      exceptions=10 excepted_endpoints=152 max_delays_ns=0.943
    SIGNOFF PASS glb_tile: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    figures: bench_mac_util_pct=96.29 bench_cycles=19143 synth_cells=44769 die_area_um2=28112
      core_area_um2=27377 cell_area_um2=7920.5 wire_length_um=3.2106e+05 power_mw=101.13
      period_ns=0.943 setup_slack_ns=0.030952 hold_slack_ns=0.012254 timed_endpoints=53258
      exceptions=10 excepted_endpoints=152 max_delays_ns=0.943
    SIGNOFF PASS glb_tile-eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    figures: bench_mac_util_pct=96.29 bench_cycles=19143 synth_cells=45666 die_area_um2=28112
      core_area_um2=27377 cell_area_um2=8154.9 wire_length_um=3.3914e+05 power_mw=115.25
      period_ns=0.833 setup_slack_ns=0.014464 hold_slack_ns=0.011775 timed_endpoints=53370
      exceptions=10 excepted_endpoints=152 max_delays_ns=0.833
    SIGNOFF PASS glb_tile_1200: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    figures: bench_mac_util_pct=96.29 bench_cycles=19143 synth_cells=44836 die_area_um2=28112
      core_area_um2=27377 cell_area_um2=8071.1 wire_length_um=3.5858e+05 power_mw=90.01
      period_ns=0.943 setup_slack_ns=0.035013 hold_slack_ns=0.013371 timed_endpoints=53112
      exceptions=10 excepted_endpoints=152 max_delays_ns=0.943
    SIGNOFF OPEN glb_tile_wide (not signed off): 26 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    figures: bench_mac_util_pct=96.29 bench_cycles=19143 synth_cells=45532 die_area_um2=28112
      core_area_um2=27377 cell_area_um2=8154.9 wire_length_um=3.3954e+05 power_mw=115.25
      period_ns=0.833 setup_slack_ns=0.014464 hold_slack_ns=0.011775 timed_endpoints=53372
      exceptions=10 excepted_endpoints=152 max_delays_ns=0.833
    SIGNOFF PASS glb_tile_1200-meco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The derivative's goals line in run 101::

    OPEN  goals        6 of 7 items passed, 0 s
            fail placed_cells: 52031 (at most 52000) [open: over the derivative's goal of 52,000 placed cells ...]

The release runs (runs 102 to 106), ``signoff run signoff/NAME.toml --release`` in the same
clone on the same layouts, each in an output folder of its own::

    figures: bench_mac_util_pct=96.29 bench_cycles=19143 synth_cells=44769 die_area_um2=28112
      core_area_um2=27377 cell_area_um2=7917.2 wire_length_um=3.2093e+05 power_mw=100.76
      period_ns=0.943 setup_slack_ns=0.03869 hold_slack_ns=0.012096 timed_endpoints=53258
      exceptions=10 excepted_endpoints=152 max_delays_ns=0.943
    SIGNOFF PASS glb_tile: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    figures: bench_mac_util_pct=96.29 bench_cycles=19143 synth_cells=44769 die_area_um2=28112
      core_area_um2=27377 cell_area_um2=7920.5 wire_length_um=3.2106e+05 power_mw=101.13
      period_ns=0.943 setup_slack_ns=0.030952 hold_slack_ns=0.012254 timed_endpoints=53258
      exceptions=10 excepted_endpoints=152 max_delays_ns=0.943
    SIGNOFF PASS glb_tile-eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    figures: bench_mac_util_pct=96.29 bench_cycles=19143 synth_cells=45666 die_area_um2=28112
      core_area_um2=27377 cell_area_um2=8154.9 wire_length_um=3.3914e+05 power_mw=115.25
      period_ns=0.833 setup_slack_ns=0.014464 hold_slack_ns=0.011775 timed_endpoints=53370
      exceptions=10 excepted_endpoints=152 max_delays_ns=0.833
    SIGNOFF PASS glb_tile_1200: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    figures: bench_mac_util_pct=96.29 bench_cycles=19143 synth_cells=45532 die_area_um2=28112
      core_area_um2=27377 cell_area_um2=8154.9 wire_length_um=3.3954e+05 power_mw=115.25
      period_ns=0.833 setup_slack_ns=0.014464 hold_slack_ns=0.011775 timed_endpoints=53372
      exceptions=10 excepted_endpoints=152 max_delays_ns=0.833
    SIGNOFF PASS glb_tile_1200-meco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    figures: bench_mac_util_pct=96.29 bench_cycles=19143 synth_cells=44836 die_area_um2=28112
      core_area_um2=27377 cell_area_um2=8071.1 wire_length_um=3.5858e+05 power_mw=90.01
      period_ns=0.943 setup_slack_ns=0.035013 hold_slack_ns=0.013371 timed_endpoints=53112
      exceptions=10 excepted_endpoints=152 max_delays_ns=0.943
    SIGNOFF FAIL glb_tile_wide (not signed off): 27 passed; failed: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Before and after
----------------

glb_tile-eco is run 101's, the same layout as release 1.4's, and ``glb_tile_wide`` run 101's.
Both are timed at 943 ps on the updated kit. Timing is sign-off's; cells by class and
threshold come from ``scripts/cell_mix.py`` on each routed DEF, hold buffers from
``scripts/hold_count.py``, the worst path of each group from ``make layout_groups`` at SS on
the flow's parasitics, and insertion, skew and memory advance from ``make
clock_insertion`` (``make GRADE=wide release_1_5_table``).

.. include:: release_1_5_table.rst

=============================== =========================== ===========================
Layout                          glb_tile-eco                ``glb_tile_wide``
=============================== =========================== ===========================
Macros                          8 ``fakeram_256x64`` (16.72 4 ``fakeram_256x128`` (16.72
                                x 42 um), 4                 x 84 um), 4
                                ``fakeregfile_128x64``      ``fakeregfile_128x64``
Macro area                      6,741.5 um2                 6,741.5 um2
Routed wire length (sign-off)   321,060 um                  358,585 um
Picture                         ``doc/images/glb_tile.png`` ``doc/images/glb_tile_wide.png``
=============================== =========================== ===========================

Power. The derivative draws 11.12 mW less on the workload, 90.01 against 101.13 mW, 11% less
and 6.0 mW within the target of 96.0 mW. The memories account for it: 57.81 mW against
69.74 mW. The plan in the specification derived 57.8 mW from the macros' Liberty view (the
clock pins' 1.345 pJ an edge at every cycle, the pins' switching, leakage and the full-load
figures that sign-off adds), so the measured figure is 0.01 mW from the derivation. The
logic draws 0.64 mW more and the clock tree 0.24 mW more, for the extra buffers and the
longer wires, and leakage falls by 0.51 mW with four fewer macros.

Cells. The derivative has 2,226 more placed cells and 150.6 um2 more cell area. 825 are the
spare cells, 15 in each island: 2 tie cells, a scan flop, 2 inverters, a buffer, a delay cell
and 8 logic gates. Synthesis
gives 67 more cells (44,836 against 44,769). The rest are buffers (511 more) and inverters
(1,042 more) of the layout's repairs: the 84 um banks put their read data pins along twice
the length of a 42 um bank, and the tree stage's setup repair and the placement's rebuffering
drive those wires. Hold buffers are 31 fewer. Threshold mix: SLVT 2.2% of cells, LVT 4.5%,
RVT 93.2%; no banned cell.

Timing. Setup at SS improves by 4.0 ps, and hold at FF by 1.1 ps. The worst register to
register path at SS is a column's sum to its accumulator (19 cells) with +32.3 ps on the flow's
parasitics, in place of the drain register's index (+22.6 ps, 8 cells). The longer wires of
the plan's review (W9, W10: the fill register to pair 1's write data and the scoreboards to
the address flops) are not the worst paths: into the memories the worst is +408.3 ps, and
out of them +478.1 ps. The inputs' worst is ``drain_ready`` with +38.8 ps.

Clock. The derivative's tree reaches its registers 20 to 26 ps later (282.6 to 307.8 ps at
SS against 263.1 to 282.1 ps), with a register skew of 25.3 ps against 19.0 ps. The memory
clocks run 26.7 to 40.2 ps ahead of their launching registers. The insertion, 307.8 ps, is
over the 300 ps target and within the specification's 350 ps; its skew, 51.8 ps, is within
60 ps.

IR drop. With 4.0 mW for each ``fakeram_256x128`` and 1.6 mW for each register file, the
worst rail drops 1.66% (11.6 mV), against 1.68% (11.8 mV) in glb_tile-eco.

Hold correlation. On run 101, ``make GRADE=wide hold_correlation`` found the 100 worst hold
ends at FF up to 4.61 ps lower with sign-off's parasitics than with the flow's (mean
1.30 ps). The layout's routed hold aim, 15 ps, came from run 93's 4.26 ps; by the same rule
run 101's figure asks for 16 ps. Sign-off's worst hold at FF is +13.4 ps, on a partial sum
register file's write data. The aim stays 15 ps in this release, and the README lists it.

Views. The derivative's views read back at 943 ps at every corner (``make GRADE=wide
views_read``): link inputs +45.7 ps setup at SS and +25.8 ps hold at FF, link outputs
+152.8 ps and +31.8 ps, AHB inputs +688.9 ps and +18.0 ps, AHB outputs +716.0 ps and
+59.8 ps. ``make GRADE=wide same_slot`` found its LEF abstract and pin order file equal to
``glb_tile``'s: the same outline, 372 pins in the same order, and 426 pin shapes on the same
layers and places.

Continuous integration
----------------------

The derivative's flow through global placement, its early sign-off checks, the equivalence
proof, the floorplan check with its bad input, the cell mix and the spare check with its bad
input were added to ``make ci``. One after another, CI's steps took 22 minutes on a machine
that was also running ``make signoff``, over the 20-minute aim, so CI now runs the three
builds in chains side by side. In a clean clone with an empty home folder, ``.ci/run`` then
passed its 27 steps in 13 minutes, again beside ``make signoff``.

Changes
-------

====================================== ==============================================================
File                                   Change
====================================== ==============================================================
``rtl/sram_sp_256x128.sv``,            the 256x128 bank's wrapper, and the package that selects it
``rtl/glb_banks_wide_pkg.sv``,         for the derivative alone; the buffet's wide branch
``rtl/glb_banks_pkg.sv``,
``rtl/glb_buffet.sv``
``tb/macros/fakeram_256x128.sv``       the bank's testbench model
``designs/glb_tile_wide.json``,        the derivative's design file and constraints, written by
``constraints/glb_tile_wide.*.sdc``    ``scripts/grade_files.py --wide``
``signoff/glb_tile_wide.toml``,        its configuration and goals, and the memories of each build
``signoff/glb_tile*.macros.toml``      split out of the common configuration
``flow/wide.mk``,                      its settings and the flipped bank pairs
``flow/macros.tcl``
``flow/static_selects.tcl``            ``FLOW_STATIC_SELECTS_ONLY``: the select repair on the
                                       select's own nets, with the wires estimated again
``scripts/check_floorplan.py``,        the derivative's floorplan rules, memory count and 12 memory
``scripts/clock_insertion.tcl``        clock pins
``scripts/hold_breakdown.tcl``         each scene timed in a session of its own
``scripts/layout_hashes.py``           hashes of the routed layouts
``scripts/ci_chain.sh``,               the derivative in CI and ``make signoff``, and CI in chains
``Makefile``
====================================== ==============================================================
