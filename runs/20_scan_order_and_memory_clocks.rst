Scan order, memory clocks and setup margin
==========================================

Release 1.1 takes the scan chains stitched by clock gate (``runs/16_hold_buffers.rst``,
trial run 30) into the frozen build. Before it went in, the clock tree and the worst paths
of run 30 were read against those of run 27 (release 1.0) to find why the skew rose from
16.4 to 27.8 ps and the setup slack fell from +42.5 to +32.1 ps. This record gives those
causes, the fixes in the flow's scripts, and runs 31 to 35, which led to the layout of
release 1.1. The RTL is that of release 1.0.

Why the skew rose in run 30
---------------------------

Every core clock pin of both routed layouts was timed at SS without derates, as
``scripts/clock_insertion.tcl`` times them, and grouped by its clock gate. Arrivals in ps:

================================ ========================= =========================
Sinks                            Run 27 (min / mean / max) Run 30 (min / mean / max)
================================ ========================= =========================
Flops under the 21 clock gates   250.8 / 259.3 / 265.4     247.7 / 254.0 / 260.7
Ungated flops (3,458)            250.5 / 258.3 / 266.9     241.3 / 252.0 / 262.8
Memory clock pins (16)           254.8 / 258.6 / 263.0     255.3 / 260.9 / 269.1
================================ ========================= =========================

The skew of run 30 is set at both ends by two local effects, not by the scan order itself:

* The latest sinks are the two clock pins of ``u_psum`` bank 1 (269.1 ps). Each memory
  clock pin has its own ``BUFx12f`` hung on the net above its bank's register leaf. In run 30
  that net was driven by a ``BUFx6f``, which the added buffer and its wire slowed, and the
  tree builder never saw that load.
* The earliest sinks are five ungated flops of ``u_weight`` and ``u_psum`` bank 3 at
  241.3 ps, at the end of a branch of seven levels built of ``BUFx8``, ``BUFx6f`` and
  ``BUFx6f``. The next sinks follow at 243.1 ps.

The new stitching changed the placement, and the tree builder clustered the ungated flops
differently (185 buffers on the main tree where run 27 had 106, most of them ``BUFx6f``).

Why the setup slack fell in run 30
----------------------------------

Both worst paths run inside one column's pipeline gate, so the scan order does not reach
them:

=============================== ============================== ==============================
Figure at SS                    Run 27                         Run 30
=============================== ============================== ==============================
Path                            ``gen_col[8]`` products to sum ``gen_col[9]`` operand to product
Launch clock                    270.5 ps                       267.3 ps
Capture clock less CRPR         261.2 ps                       257.1 ps
Data path                       825.0 ps                       840.4 ps
Library setup                   38.2 ps                        32.3 ps
Slack                           +42.5 ps                       +32.1 ps
=============================== ============================== ==============================

The clocks cost both paths about 9 to 10 ps, so the 10 ps lost lie in the data path, a
different multiplier path that the placement made 15 ps longer. The repair after global
routing stops as soon as its own estimate crosses zero (run 31 ended it at +12.6 ps), so the
slack at sign-off is whatever the multiplier columns' placement leaves above that, and it
moved between +21 and +42 ps across the builds of ``runs/12_clock_tree_drift.rst``.

Fixes
-----

``flow/scan_stitch.tcl``
    Flops are grouped by the gate that drives their clock net, the groups are taken from west
    to east, and each is stitched along the strips as before. A lockup latch (``DLLx1``,
    clocked by the launching flop's clock) follows the last flop of every group. The gates'
    subtrees reached their flops up to 26 ps apart at FF in release 1.0, more than the 23 ps
    that an SI hop's 40 ps of clock to output leaves under the hold margin, and which pairs
    of gates differ that much is known only after the tree is built. A latch costs no more
    than the hold buffer that most of these hops took.
``flow/cts_repair.tcl``
    The memory clock buffers are no longer placed blind. Each is timed on the feed of its
    bank's register leaf and up to two tree levels higher, and keeps the feed whose slow
    corner arrival comes nearest ``FLOW_MEMORY_CLOCK_ADVANCE_PS`` (25 ps, placement
    estimate) ahead of the mean arrival at the registers that launch into its memory. Hung
    higher, the buffer stands beside the tree buffer that feeds it and drives the long wire
    itself. This ends the late memory pins of run 30 and clocks the memories early on
    purpose, which the memory inputs need (below).
``flow/config.mk``
    ``SETUP_SLACK_MARGIN`` is 30 ps: the ECO's own target on the updated kit is +20 ps, and
    the kit update costs the frozen layout about 7 ps (``doc/eco.rst``). ``HOLD_SLACK_MARGIN``
    is 12 ps, since the routed layout of run 33 read 0.8 ps less hold at sign-off than the
    repair's 10 ps.

Memory inputs
-------------

``make hold_breakdown`` of run 30 put 1,204 of its 1,904 hold buffers on memory inputs. Their
mean path at FF, the scene that needs them all:

========================= ======== ====================================
Term                      ps       Set by
========================= ======== ====================================
Hold of the memory pin    50.0     the memory's typical view, every corner
Capture less launch clock 27.1     memory clock 27 ps after its launchers
Uncertainty less CRPR     -9.3     constraints
Data path                 64.7     clock to QN (about 41 ps) and wire
Slack without buffers     -3.2
========================= ======== ====================================

The memory's hold requirement is the largest term, and no layout change removes it. The
clock arrival is the term that the layout sets: at 27 ps late it asks for 13 ps of delay on
top of every path. The wire is short, since the launching registers sit beside their
memory. The paths into the memories had 478 ps or more of setup slack at SS in run 30, and
their outputs leave the memory 218 ps after its clock, so clocking the memories earlier
costs nothing that is timed. That is the fix above. In run 33 the memories were clocked
9.2 ps after their launchers on the mean path at FF, and the memory input buffers fell to
456.

Runs
----

All runs are on the layout flow with 8 threads (6 in runs 44 and 45) and the RTL of
release 1.0. Hold buffers are counted as ``scripts/hold_count.py`` counts them. Setup and
hold are the flow's final report (extracted, slow and fast corner) unless marked "so",
sign-off's figures from ``signoff run --only placement,slack,power,goals``.

=== ============================================== ======= ============= ======== ======== =========
Run Change                                         Hold    Insertion /   Setup    Hold FF  Power
                                                   buffers skew SS (ps)  (ps)     (ps)     (mW)
=== ============================================== ======= ============= ======== ======== =========
27  release 1.0                                    3,370   266.9 / 16.4  +42.5 so +11.2 so 101.05 so
30  stitched by gate (trial)                       1,904   269.1 / 27.8  +32.1 so +11.4 so 101.13 so
31  latches between gates, memory buffers moved    1,130   294.3 / 66.2  +12.4    not read not run
    up the tree beside their memories
32  moved buffers stand by their tree buffer,      1,217   273.5 / 83.5  +48.2    not read not run
    setup margin 30 ps
33  feed chosen by arrival, 25 ps ahead            1,223   273.8 / 49.3  +61.0 so +9.2 so  101.12 so
34  hold margin 12 ps, power recovery after the    1,174   272.4 / 48.3  +59.1 so +10.0 so 101.11 so
    tree
35  tree leaves of up to 48 sinks                  1,466   278.8 / 80.3  +42.0    +10.4    not run
36  run 34 without the power recovery              1,168   273.2 / 48.5  +57.5 so +10.2 so 101.12 so
37  ``make signoff`` of commit 947b894             1,168   273.2 / 48.5  +57.5 so +10.2 so 101.12 so
38  setup margin from the tree on                  1,732   284.3 / 66.2  +55.8    +12.1    not run
43  38 with the hold repair of                     1,079   283.6 / 65.7  +53.1 so +11.9 so 101.58 so
    ``runs/21_hold_repair.rst``, flops to RVT
44  43 with the memories 15 ps ahead, the tree's   1,406   278.4 / 53.1  +37.1 so +12.8 so 101.39 so
    repair padding as before
45  43 with the memories 15 ps ahead               1,161   279.6 / 54.2  +44.9 so +11.1 so 101.69 so
46  45 with SLVT and LVT logic to RVT as well      stopped not made      not run  not run  not run
47  46 with 5 ps kept above the margin             1,161   279.6 / 54.2  +40.6 so +11.1 so 101.45 so
=== ============================================== ======= ============= ======== ======== =========

Run 31 cut the memory input buffers from 1,204 to 343, but every register became 10 to
15 ps later. Its memory buffers, moved up one or two levels and left beside their
memories, hung long wires on the upper tree, which the tree builder had balanced without
them. Run 32 moved those buffers to the tree buffers that feed them, which brought the
insertion back to 273.5 ps, but a memory fed two levels higher arrived at 189.9 ps, 84 ps
ahead of the latest register. Run 33 tries every feed and keeps the one nearest the target,
which held the skew at 49.3 ps, within the design's 60 ps.

Run 33 missed two goals at sign-off: hold at FF of +9.2 ps in both modes (an SI hop in
``gen_col[0]``), and power of 101.12 mW. Run 34 raised the hold margin, which gave +10.0 ps,
and called ``repair_timing -recover_power`` with the setup margin after the tree's repair.
That call changed no cell, and power stayed at 101.11 mW.

The ECO of run 37 replaced 15,457 banned xp33 cells, where release 1.0 had none. The
repair at the floorplan, which runs before any wire or tree exists and before the flow's
list of barred cells is applied, had taken the setup margin of 30 ps and resized 22,896
cells, 16,712 of them into xp33 cells and 278 flops into SLVT x2 scan flops. From run 38
on, ``flow/modes.tcl`` sets the 30 ps margin for the repairs after the tree only, and the
floorplan's repair aims at zero as in release 1.0. Runs 38 to 46 hold no xp33 cell. The
netlist at the floorplan changed with it, and so did the tree: run 38 has 555 clock
buffers and, with the memories 25 ps ahead, a skew of 66.2 ps. With 15 ps (runs 44 to 46)
the skew is 53 to 54 ps.

Runs 43 to 46 take the hold repair of ``runs/21_hold_repair.rst``, which pads hold only
where an end misses the margin and mends the rest on extracted wires after detailed
routing. Run 45 also stops the clock tree stage's repair from padding ends that meet the
margin. ``flow/threshold_recovery.tcl`` then runs on the routed layout before the rows are
filled: it times the extracted layout, swaps each LVT or SLVT scan flop to its RVT twin
where every path through it has 50 ps or more and keeps 30 ps after the swap, and checks
that hold at its data pins does not fall below the flow's margin. Run 46 does the same
for SLVT and then LVT logic outside the clock tree. Its final check found the worst setup
slack at 28.8 ps, under the 30 ps margin, and stopped the flow: a swap also loads the
cell's drivers differently, which the check of its own paths does not see. Each swap now
keeps 5 ps above the margin, and run 47, ``make signoff`` of release 1.1, ended the stage
at 30.5 ps in the flow's timing (+40.6 ps at sign-off). It swapped 387 scan flops, 2,230
SLVT and 2,364 LVT logic cells, and kept 1,292 and 909 where the slack was short.

Power
-----

Sign-off's power by instance (TT, workload), in mW, with the number of cells where it
helps:

=================== ============= ============= ============= ============= =============
Group               Run 27        Run 36        Run 43        Run 45        Run 47
=================== ============= ============= ============= ============= =============
Clock tree          6.84 (345)    7.17 (468)    7.31 (555)    7.31 (555)    7.31 (555)
Flops and latches   17.79         18.00         17.80         17.82         17.81
Logic               6.68          6.15          6.68          6.74          6.52
Hold buffers        in logic      0.07          0.07          0.08          0.08
Memories            69.75         69.73         69.73         69.73         69.73
Total               101.05        101.12        101.58        101.69        101.45
=================== ============= ============= ============= ============= =============

Cell leakage is 0.035 mW, and the 1.56 mW of leakage that sign-off reports is the memories'
own, so the threshold swaps save internal and switching power only. The clock tree is the
group that grew. On the placement of the gate-ordered chains the tree builder clusters the
flops into smaller leaves (26.6 sinks a leaf on the main tree and 36.2 under the gates in
run 34, where release 1.0 had 40.9 and 47.0), so the tree switches 123 to 210 more buffers
at the full clock rate. Four attempts missed the 101.0 mW of release 1.0:

#. Fewer hold buffers (runs 31 to 36): the hold buffers take under 0.1 mW, and the logic
   fell by 0.5 mW, but the tree grew by 0.3 mW.
#. ``repair_timing -recover_power`` after the tree's repair, with the setup margin
   (run 34): it changed no cell.
#. Tree leaves bounded to 48 sinks within 60 um (run 35): 67 fewer clock buffers, but a
   skew of 80.3 ps at SS and 292 more hold buffers, so it was not timed for power.
#. Cells back to RVT on the routed layout (run 47): 0.22 mW less logic than run 45, where
   the SLVT flops alone had cost 0.45 mW in run 36. The SLVT logic cells that the setup
   repair chose lie on the busy multiplier paths, so swapping them saves less than their
   count suggests.

Run 36 had the lowest power, 101.12 mW, with the 16,712 xp33 cells that the floorplan's
repair had put in. That layout cannot serve the ECO.

Not checked
-----------

The tree's arrivals at the memory pins are chosen on placement estimates at the slow
corner, and only the routed figures above show how far ahead the memories end up. Runs 31,
32 and 35 were not timed by sign-off. The memory figures rest on typical-only views.
