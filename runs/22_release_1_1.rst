Release 1.1
===========

Release 1.1 of ``glb_tile`` keeps the RTL of release 1.0 (commit 22bcfdf) and recovers the
area that release 1.0 spent on hold buffers. Both builds come from one ``make signoff`` from
a clean build of commit 6740bdf (run 47):

* the frozen build, ``build/flow/results/asap7/glb_tile/base``, on the kit as installed,
  judged by ``signoff/glb_tile.toml``,
* the ECO, ``build/flow/results/asap7/glb_tile/eco``, the same layout taken to the kit's
  late update, judged by ``signoff/glb_tile_eco.toml``.

Release 1.0 is commit 7ab2083, and ``make signoff`` at that commit rebuilds it as
``runs/19_release.rst`` records.

Changes
-------

================================= ==================================================================
Script                            Change
================================= ==================================================================
``flow/scan_stitch.tcl``          chains ordered by clock gate, then by place, with a lock-up latch
                                  after each gate's group (22 latches, 21 of them between gates)
``flow/cts_repair.tcl``           each memory clock buffer fed from the tree level that clocks its
                                  memory nearest 15 ps ahead of its launching registers; hold
                                  padded only where an end misses the margin
``flow/global_route_pre.tcl``     the same for the repair after global routing
``tools/route_hold.tcl``          hold mended on extracted wires after detailed routing, to 14 ps
``flow/threshold_recovery.tcl``   LVT and SLVT cells back to RVT on the routed layout where the
                                  extracted slack allows
``flow/modes.tcl``,               setup margin of 30 ps from the tree on, none before; hold margin
``flow/config.mk``                of 12 ps
``flow/eco.tcl``                  the ECO's own hold target of 10 ps
``scripts/hold_count.py``         hold buffer count against the bound of 1,685 (own check)
``signoff/*.toml``                goals on placed cells, cell area, power and hold slack
================================= ==================================================================

The causes and the runs that led to these changes are in
``runs/20_scan_order_and_memory_clocks.rst`` and ``runs/21_hold_repair.rst``.

Before and after
----------------

Release 1.0 is run 27 and release 1.1 run 47, both ``make signoff`` from a clean build.
Hold buffers by class come from ``make hold_breakdown`` on each frozen layout. Timing is
sign-off's, in ps, with the functional and shift modes equal wherever one figure is given
for hold. Insertion and skew come from ``make clock_insertion`` and cover every core clock
pin of the registers and memories.

================================== ============== ============== ============== ==============
Figure                             1.0 frozen     1.1 frozen     1.0 ECO        1.1 ECO
================================== ============== ============== ============== ==============
Cells after synthesis              44,769         44,769         44,769         44,769
Placed cells                       52,207         50,197         52,207         50,197
Standard cell area (um2)           8,100.4        7,998.0        8,100.4        7,997.7
Hold buffers                       3,370          1,161          3,370          1,161
  memory inputs                    997            599
  scan shift (SI, lock-up latch)   1,721          99
  register to register             180            142
  output ports                     0              0
  from input ports                 472            321
Power on the workload (mW)         101.05         101.45         101.42         101.82
  clock tree                       6.89           7.36           7.04           7.51
  flops and latches                17.74          17.76          17.79          17.82
  logic                            6.68           6.60           6.84           6.75
  logic part, without memories     31.30          31.72          31.67          32.08
  leakage, memories' included      1.57           1.56           1.57           1.56
  memories                         69.75          69.73          69.75          69.74
Setup, func, SS / TT / FF          +42.5 / +217.2 +40.6 / +212.7 +41.2 / +208.5 +35.2 / +206.2
                                   / +299.1       / +286.4       / +290.9       / +287.0
Setup, shift, SS                   +3,042.7       +3,023.4       +3,025         +3,010.9
Hold, SS / TT / FF                 +30.1 / +19.8  +45.4 / +26.5  +30.2 / not    +45.6 / not
                                   / +11.2        / +11.1        read / +11.8   read / +11.8
Insertion / skew, SS               266.9 / 16.4   279.6 / 54.2   279.1 / 18.6   291.6 / 55.2
Insertion / skew, TT               200.0 / 18.1   209.9 / 37.1   208.7 / 19.8   218.3 / 38.0
Insertion / skew, FF               163.3 / 20.3   172.3 / 31.2   170.1 / 21.8   179.0 / 31.8
IR drop VDD / VSS (%)              1.86 / 1.48    1.68 / 1.48    1.87 / 1.48    1.69 / 1.48
SLVT share of cells                3.4%           2.6%           3.4%           2.6%
Cells the ECO changes              not an ECO     not an ECO     0              43 resized
================================== ============== ============== ============== ==============

The hold classes of the ECO are those of the frozen layout, since the ECO only resizes
cells. The skew of release 1.1 includes the memories, which are clocked ahead of their
registers on purpose. Sign-off's own ``clock_skew_ns`` of the frozen build is 22.0 ps.

Targets of this release
-----------------------

=========================================== ================ ================ ========
Target                                      Bound            Release 1.1      Result
=========================================== ================ ================ ========
Hold buffers (``make hold_count``)          1,685            1,161            met
Placed cells (goal ``placed_cells``)        50,700           50,197           met
Cell area (goal ``cell_area_um2``)          below 8,100 um2  7,998.0 um2      met
Power (goal ``power_mw``), frozen build     101.0 mW         101.45 mW        missed
Power on the updated kit, ECO               101.4 mW         101.82 mW        missed
Hold at FF, both modes                      +10 ps           +11.1 ps         met
ECO setup at SS on the updated kit          +20 ps           +35.2 ps         met
ECO hold at FF on the updated kit           +10 ps           +11.8 ps         met
Clock insertion at SS, both builds          300 ps           279.6, 291.6 ps  met
Clock skew at SS, both builds               60 ps            54.2, 55.2 ps    met
=========================================== ================ ================ ========

The power goals stand in ``signoff/pending`` with their figures. The logic part grew from
31.30 to 31.72 mW. Of that, the clock tree takes 0.47 mW more than in release 1.0: the tree
builder clusters the flops of the new placement into smaller leaves and uses 555 clock
buffers where release 1.0 had 345. Four attempts to recover it missed, each for a reason
of its own (``runs/20_scan_order_and_memory_clocks.rst``): fewer hold buffers, a power
recovery after the tree that changed no cell, leaves bounded to 48 sinks (skew 80.3 ps),
and cells back to RVT after routing, which saved 0.22 mW of logic.

Verdicts
--------

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - Run
     - Command
     - Verdict
   * - 37
     - ``make signoff`` on commit 947b894
     - ``glb_tile``: OPEN on the power goal. Stopped in the ECO, which had to replace
       15,457 barred xp33 cells that the floorplan's repair had put in
   * - 47
     - ``make signoff`` on commit 6740bdf
     - ``glb_tile``: OPEN, 27 passed; open: goals (power); not applicable: frozen, antenna,
       rebuilt, levels, faults, record. ``glb_tile-eco``: OPEN, 28 passed; open: goals
       (power); not applicable: antenna, rebuilt, levels, faults, record. Own checks:
       ``eco_unchanged``, ``eco_trial`` and ``eco_trial_fails`` failed, the rest passed
   * - 50
     - ``make signoff`` on commit bf9e760
     - The same verdicts and figures as run 47. Every own check passed
   * - 48
     - ``signoff run signoff/glb_tile.toml --release``
     - SIGNOFF FAIL, 28 passed (the record check among them, against the figures of
       run 47); failed: goals, on power alone (101.45 mW against 101.0), an item of
       ``signoff/pending``, which a release run does not accept; not applicable: frozen,
       antenna, rebuilt, levels, faults
   * - 49
     - ``signoff run signoff/glb_tile_eco.toml --release``
     - SIGNOFF FAIL, 29 passed (the frozen check and the record check among them);
       failed: goals, on power alone (101.82 mW against 101.4), an item of
       ``signoff/pending``; not applicable: antenna, rebuilt, levels, faults

In run 47 the ECO resized 43 cells, where release 1.0's changed none, because the cells
given back to RVT leave many paths near the setup margin and the kit update took the
worst to -8.5 ps in the ECO's own timing. Sign-off's frozen check therefore measured the
ECO again (6 of 6 items, no cell added or moved), and ``make eco_unchanged``, which stands
in for that check only while the ECO changes nothing, failed as it should on a changed
layout. ``make signoff`` no longer runs it (commit 88f0b11), and the three ``tool:`` rows of
release 1.0 left ``signoff/pending``. The ECO trial stopped at planting, because it
looked for SLVT x2 scan flops and the layout keeps none. It now plants on the first x2
scan flop of any threshold, and ran again on the layout of run 47 with the script of
commit 88f0b11::

    PASS flow: planting, ECO script, final report and GDS finished
    PASS replaced: all 24 planted instances replaced
    PASS banned: Banned instances: 0, none of the 91 banned cells is used: PASS
    PASS router: 0 violations in eco_drc.rpt and the log
    PASS timing: worst setup 25.5 ps (target 20), worst hold 13.4 ps (target 10)
    PASS changes: 24 planted, 0 added, 43 resized, 0 buffers removed, none moved otherwise
    PASS routes: 0 of 65 nets of planted cells without wires
    PASS overlaps: 0 overlapping cell pairs, 0 with a planted cell
    eco_trial: 8 passed, 0 failed

``make eco_trial_fails``, whose copy of the ECO script skips the replacement, failed 3 of
its 8 checks, as it must. ``make signoff`` of commit bf9e760 (run 50) then rebuilt both
layouts from a clean build with the same figures (``runs/signoff.csv``, the ECO table and
the picture were unchanged), gave the same two verdicts as run 47, and passed every own
check, ``eco_trial`` with 8 of 8 and ``eco_trial_fails`` failing 3.

CI on commit 46783ee passed 8 of its 9 steps and failed the floorplan check, which counted
every lock-up latch on a scan chain as a change of clock. The check now follows each
flop's clock to its port and fails a chain that changes port more than once or without a
latch (commit b5d0b92). With the latch between the fabric and core clocks bypassed in a
copy of the placed design, it fails chain 0 with "changes clock 1 times without a lock-up
latch".

Own checks of run 47
--------------------

========================== ======================================================================
Check                      Result
========================== ======================================================================
``clock_insertion``        pass at SS, TT and FF (figures above); ``_fails`` fails a 100 ps limit
``hold_count``             1,161 of 1,685, pass; ``_fails`` fails 3,483 repeated buffers
``scan_flush``             8 chains of 1,593 and 1,594 flops, 22 lock-up latches, 0 mismatches;
                           ``_fails`` fails the broken chain 3
``reset_x``                RTL, synthesized and routed netlists pass; ``_fails`` fails
``views_read``             66 passed for each build; ``_fails`` fails ``fill_valid`` on the wrong
                           edge
SLVT share, ``eco_cells``  SLVT 2.6% of cells, no banned cell in the ECO; ``_fails`` fails
``hold_count_eco``         1,161, pass
========================== ======================================================================

Not checked
-----------

Release 1.1 was not signed off, because of the power goals. The memory figures rest on
typical-only views. The 288 hold buffers that no scene needs on the extracted layout are
not removed. The DRC deck ran on 59 of 294 windows, and LVS traced metal without device
extraction, as in release 1.0.
