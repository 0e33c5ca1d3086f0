Release 1.2
===========

Release 1.2 of ``glb_tile`` keeps the RTL of releases 1.0 and 1.1 (commit 22bcfdf) and
recovers the clock tree power that release 1.1 lost. Both builds come from one ``make
signoff`` from a clean build of commit 1578da1 (run 61):

* the frozen build, ``build/flow/results/asap7/glb_tile/base``, on the kit as installed,
  judged by ``signoff/glb_tile.toml``,
* the ECO, ``build/flow/results/asap7/glb_tile/eco``, the same layout taken to the kit's
  late update, judged by ``signoff/glb_tile_eco.toml``.

Release 1.0 is commit 7ab2083 and release 1.1 is commit 6740bdf. ``make signoff`` at either
commit rebuilds it as ``runs/19_release.rst`` and ``runs/22_release_1_1.rst`` record.

Changes
-------

=================================== ==============================================================
Script                              Change
=================================== ==============================================================
``flow/config.mk``                  clock tree leaves filled up to 48 sinks; a ``BUFx8`` for each
                                    memory clock pin; a 10% global route reserve on M6
``flow/global_route_pre.tcl``       the M6 reserve, set before global routing only
``flow/threshold_recovery.tcl``     a swap that puts the layout's worst slack under its floor is
                                    taken back
``flow/eco.tcl``,                   a second ECO repair on extracted wires where the repair on
``tools/eco_routed_repair.tcl``     global route estimates leaves a target missed
``tools/route_overflow.py``,        the route stage stops before detailed routing on any gcell
``Makefile``                        edge over capacity
``scripts/clock_insertion.tcl``     register skew and each memory's clock advance reported
``scripts/clock_tree_dump.tcl``,    the tree by level, leaf and clock gate (``make clock_tree``)
``scripts/clock_tree_stats.py``
=================================== ==============================================================

The cause of the tree's growth, the attempts and the runs that led to these changes are in
``runs/23_clock_tree_power.rst``. In short, release 1.1's scan chains, stitched by clock gate
before the main placement, pack each gate's flops more densely. The tree builder fills a
leaf up to 64 sinks by default and splits a leaf over its slew aim in two, so the gated
leaves came out at 26 sinks on smaller cells. Bounded to 48 sinks, they hold 39 sinks on
``BUFx12f`` cells.

Before and after
----------------

Release 1.0 is run 27, release 1.1 run 47 and release 1.2 run 61, each ``make signoff``
from a clean build. Hold buffers by class come from ``make hold_breakdown`` on each frozen
layout (for release 1.2 on a copy of run 57's build, whose frozen layout runs 60 and 61
rebuilt with the same figures), clock buffers and leaves from ``make clock_tree`` (the memory clock buffers are
counted among the clock buffers, and the leaves are those that drive registers). Timing is
sign-off's, in ps, with both modes equal wherever one hold figure is given. Insertion and
skew come from ``make clock_insertion``. The memory advance is the mean arrival at the
registers that launch into a memory less the arrival at its clock pin, as least, mean and
greatest over the 16 memory clock pins.

================================== ==================== ==================== ====================
Figure, frozen build               Release 1.0          Release 1.1          Release 1.2
================================== ==================== ==================== ====================
Cells after synthesis              44,769               44,769               44,769
Placed cells                       52,207               50,197               49,763
Standard cell area (um2)           8,100.4              7,998.0              7,917.2
Hold buffers                       3,370                1,161                805
  memory inputs                    997                  599                  351
  scan shift (SI, lock-up latch)   1,721                99                   69
  register to register             180                  142                  120
  output ports                     0                    0                    0
  from input ports                 472                  321                  265
  needed in no scene               not read             288                  98
Clock buffers                      345                  555                  419
  main tree leaves, mean sinks     79 of 43.8           97 of 35.7           113 of 30.6
  gated leaves, mean sinks         194 of 47.0          353 of 25.9          232 of 39.4
Power on the workload (mW)         101.05               101.45               100.76
  clock tree                       6.89                 7.36                 6.86
  flops and latches                17.74                17.76                17.72
  logic                            6.68                 6.60                 6.45
  leakage, memories' included      1.57                 1.56                 1.56
  memories                         69.75                69.73                69.73
Setup, func, SS / TT / FF          +42.5 / +217.2 /     +40.6 / +212.7 /     +38.7 / +205.3 /
                                   +299.1               +286.4               +275.4
Setup, shift, SS                   +3,042.7             +3,023.4             +3,035.1
Hold, SS / TT / FF                 +30.1 / +19.8 /      +45.4 / +26.5 /      +38.3 / +25.3 /
                                   +11.2                +11.1                +12.1
Insertion / skew, SS               266.9 / 16.4         279.6 / 54.2         269.7 / 54.4
Insertion / skew, TT               200.0 / 18.1         209.9 / 37.1         202.0 / 35.7
Insertion / skew, FF               163.3 / 20.3         172.3 / 31.2         165.5 / 26.5
Register skew, SS / TT / FF        16.4 / 18.1 / 20.3   21.0 / 18.9 / 19.9   16.3 / 16.8 / 18.9
Memory advance, SS                 -5.2 / 0.3 / 3.1     -1.9 / 24.3 / 47.0   14.5 / 21.3 / 46.6
Memory advance, FF                 -3.8 / 0.6 / 5.8     -1.1 / 10.8 / 23.9   3.6 / 10.4 / 22.3
Overflow before detailed routing   2 edges              5 edges              0
IR drop VDD / VSS (%)              1.86 / 1.48          1.68 / 1.48          1.68 / 1.48
SLVT share of cells                3.4%                 2.6%                 2.4%
================================== ==================== ==================== ====================

================================== ==================== ==================== ====================
Figure, ECO on the updated kit     Release 1.0          Release 1.1          Release 1.2
================================== ==================== ==================== ====================
Cells the ECO changes              none                 43 resized           64 resized, 65 added
Placed cells                       52,207               50,197               49,828
Cell area (um2)                    8,100.4              7,997.7              7,921.5
Power on the workload (mW)         101.42               101.82               101.13
  clock tree                       7.04                 7.51                 7.00
Setup, func, SS / TT / FF          +41.2 / +208.5 /     +35.2 / +206.2 /     +31.0 / +193.9 /
                                   +290.9               +287.0               +267.7
Hold, SS / FF                      +30.2 / +11.8        +45.6 / +11.8        +38.6 / +12.3
Insertion / skew, SS               279.1 / 18.6         291.6 / 55.2         282.1 / 56.6
Register skew, SS                  18.6                 22.8                 19.0
Memory advance, SS                 -4.8 / 0.7 / 3.3     -1.7 / 25.4 / 48.7   15.8 / 22.8 / 48.6
================================== ==================== ==================== ====================

The skew of releases 1.1 and 1.2 over all sinks is that of the memories, which are clocked
ahead of their registers on purpose. The registers alone span 16.3 ps at SS in release 1.2.
Release 1.0's memory advance was not an aim of its flow.

Targets of this release
-----------------------

============================================= ================ ================ ========
Target                                        Bound            Release 1.2      Result
============================================= ================ ================ ========
Clock tree power, frozen build                6.89 mW          6.86 mW          met
Power (goal ``power_mw``), frozen build       101.0 mW         100.76 mW        met
Power on the updated kit, ECO                 101.4 mW         101.13 mW        met
Hold buffers (``make hold_count``)            1,685            805              met
Hold buffers needed in no scene               288              98               met
Placed cells (goal ``placed_cells``)          50,700           49,763           met
Cell area (goal ``cell_area_um2``)            below 8,100 um2  7,917.2 um2      met
Hold at FF, both modes                        +10 ps           +12.1 ps         met
ECO setup at SS on the updated kit            +20 ps           +31.0 ps         met
ECO hold at FF on the updated kit             +10 ps           +12.3 ps         met
Clock insertion at SS, both builds            300 ps           269.7, 282.1 ps  met
Clock skew at SS, all sinks, both builds      60 ps            54.4, 56.6 ps    met
Register skew at SS, both builds              reported         16.3, 19.0 ps    reported
Overflow before detailed routing              none             0 edges          met
============================================= ================ ================ ========

The ECO on the new layout
-------------------------

The kit update hits release 1.2's layout harder than release 1.1's: in the ECO's own
timing the worst setup path falls to -26.5 ps, against -8.5 ps before. That path runs from
``u_input.gen_input_out.read_slice`` to ``distribution_data`` through two ``HB1xp67``
cells that the setup repair used as buffers, each driving 9 to 13 fF of wire, on which the
added capacitance weighs most. In run 57 the ECO's repair on the global routes' estimates
reached +25.4 ps by those estimates and -6.9 ps as extracted, and sign-off measured +8.0 ps
against the ECO's goal of 20 ps. The ECO now extracts its result and, where a target is
still missed, repairs again on the extracted wires with every placed cell locked
(``tools/eco_routed_repair.tcl``). Unlocked, that repair moved 3 unchanged cells in the ECO
trial of run 60, whose own check failed on them, and the trial's count of changes read the
first repair alone. Both are fixed in commits 128dcec and 1578da1, and the trial of run 61
passes 8 of 8.

================================== ============== ============== ==============
ECO of the layout of run 57        Run 57         Run 60         Run 61
================================== ============== ============== ==============
Repair on extracted wires          none           unlocked       locked
ECO's own setup / hold after (ps)  -6.9 / +8.5    +21.4 / +10.2  +22.7 / +10.2
Sign-off setup, SS (ps)            +8.0           +27.4          +31.0
Sign-off hold, FF (ps)             +12.3          +12.3          +12.3
Added, removed, resized, moved     not read       23, 0, 83, 4   65, 23, 64, 1
Power on the updated kit (mW)      not read       101.13         101.13
================================== ============== ============== ==============

The cells are counted by sign-off's frozen check. Run 57's ECO figures come from its ECO log and a partial sign-off of its layout, which ran
on a copy of that build because run 57 was stopped in the ECO's sign-off. Of the 65 cells
that the ECO of run 61 adds, 25 are hold buffers, 17 buffers and 23 tie cells that the
routed repair puts beside the partial sum register files' constant pins. Sign-off's frozen
check counts 23 cells removed and 1 moved, where a comparison of the two DEF files finds no
logic cell removed or moved. That difference was not traced further.

Verdicts
--------

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - Run
     - Command
     - Verdict
   * - 57
     - ``make signoff`` on commit e47d6ff
     - ``glb_tile``: SIGNOFF FAIL, 27 passed; failed: goals, only because the power row
       of ``signoff/pending`` no longer failed (100.76 mW against 101.0), which the
       command asks to be removed. Stopped in the ECO's sign-off, whose ECO had missed
       its setup target (``signoff/pending`` was emptied in commit c3ee37d)
   * - 58
     - ``make signoff`` on commit 09d8aef
     - stopped before its sign-off, for the ECO's repair on extracted wires
   * - 60
     - ``make signoff`` on commit fb8ca76
     - ``glb_tile``: SIGNOFF PASS, 28 passed; ``glb_tile-eco``: SIGNOFF PASS, 29 passed.
       Own checks: ``eco_trial`` failed (3 unchanged cells moved, and its count of
       changes read the first repair alone), the rest passed
   * - 61
     - ``make signoff`` on commit 1578da1
     - ``glb_tile``: SIGNOFF PASS, 28 passed; not applicable: frozen, antenna, rebuilt,
       levels, faults, record. ``glb_tile-eco``: SIGNOFF PASS, 29 passed; not
       applicable: antenna, rebuilt, levels, faults, record. Every own check passed
   * - 62
     - ``signoff run signoff/glb_tile.toml --release``
     - SIGNOFF PASS, 29 passed (the record check among them, 17 of 17 against the
       figures of run 61); not applicable: frozen, antenna, rebuilt, levels, faults
   * - 63
     - ``signoff run signoff/glb_tile_eco.toml --release``
     - SIGNOFF PASS, 30 passed (the frozen check, 6 of 6, and the record check, 17 of 17
       against the figures of run 61, among them); not applicable: antenna, rebuilt,
       levels, faults

Own checks of run 61
--------------------

========================== ======================================================================
Check                      Result
========================== ======================================================================
route overflow             0 gcell edges over capacity before detailed routing;
                           ``route_overflow_fails`` fails 3 appended edges
``clock_insertion``        pass at SS, TT and FF (figures above); ``_fails`` fails a 100 ps limit
``clock_insertion_eco``    pass at SS, TT and FF
``hold_count``             805 of 1,685, pass; ``_fails`` fails 3,220 repeated buffers
``hold_count_eco``         828, pass
``scan_flush``             8 chains, 22 lock-up latches, 0 mismatches; ``_fails`` fails chain 3
``reset_x``                RTL, synthesized and routed netlists pass; ``_fails`` fails
``views_read``             66 passed for each build; ``_fails`` fails ``fill_valid`` on the wrong
                           edge
SLVT share, ``eco_cells``  SLVT 2.4% of cells in both builds, no banned cell in the ECO; ``_fails``
                           fails
``eco_trial``              8 of 8 passed; ``eco_trial_fails`` fails 3 of 8
========================== ======================================================================

Not checked
-----------

The DRC deck runs on 59 of the die's 294 windows, as the sign-off command draws them, and
LVS traces metal and vias to the cells' pins without extracting devices. The paths through
the SRAMs and their power rest on typical-only views. Four of the 30 drawn mutants survive.
The ECO's replacement stops on 18 xp33 functions that have no allowed cell of the same
function, and the frozen layout holds none of them.
