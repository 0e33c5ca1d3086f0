Clock tree power and route overflow
===================================

Release 1.1 (run 47) put 555 clock buffers into the tree where release 1.0 (run 27) had
345, and its clock tree took 7.36 mW on the sign-off workload against 6.89 mW. That left
both builds 0.45 mW over their power goals. This record reads both trees, gives the cause,
and covers runs 51 to 56, which fix it in the flow's scripts. It also reads the global
route overflow of the same layouts and removes it. The RTL and the outline are those of
release 1.0.

Reading the trees
-----------------

``make clock_tree`` dumps the tree from the database after the clock tree stage
(``scripts/clock_tree_dump.tcl``) and counts it by level, leaf and clock gate
(``scripts/clock_tree_stats.py``). It ran on the saved databases of runs 27 and 47, after
placement and after the tree. The databases of runs 30 and 38 were not kept, so only their
records' figures are used (run 30 had 185 buffers on the main tree).

Clock buffers by tree and level (level 1 is the trunk buffer at the pin):

============================== ================================ ================================
Tree                           Run 27                           Run 47
============================== ================================ ================================
Main tree, levels 1 to 5       BUFx16f 2, BUFx12f 17, BUFx8 4,  BUFx16f 2, BUFx12f 9, BUFx8 7,
                               BUFx6f 1, BUFx4 3                BUFx6f 9, BUFx4 6
Main tree, leaves (6 and 7)    BUFx12f 67, BUFx6f 7, BUFx4 4,   BUFx12f 99, BUFx6f 13, BUFx4 4
                               BUFx8 1
Under the 21 clock gates       BUFx16f 21, BUFx12f 193,         BUFx16f 21, BUFx12f 46,
                               BUFx6f 1                         BUFx8 142, BUFx6f 154, BUFx4 19
Memory clock buffers           BUFx12f 16                       BUFx12f 16
Fabric clock                   8                                8
Total                          345                              555
============================== ================================ ================================

Leaves, with their sinks and spans (x plus y of the sinks' box):

=================================== ===================== =====================
Figure                              Run 27                Run 47
=================================== ===================== =====================
Main tree leaves, mean sinks        79 of 43.8            97 of 35.7
Gated leaves, mean sinks            194 of 47.0           353 of 25.9
Gated leaf span, median             16.8 um               11.2 um
Gate to its registers' centre       20.9 um mean,         25.2 um mean,
                                    50.3 um worst         77.0 um worst
Same, after the tree                2.3 um mean           3.4 um mean
Span of a gate's registers, mean    85.1 um               79.3 um
Same gate's registers within 10 um  142.0                 151.4
Ungated registers, the same         122.7                 119.3
=================================== ===================== =====================

Between the two placements the ungated registers moved 14.6 um on average (median 9.0 um)
and the gated registers 36.7 um (median 32.4 um). The storage registers of columns 3 and 5
moved 92 and 82 um, because the placer swapped the columns' places.

Which input sets the leaf count
-------------------------------

The tree stage alone was run again on the saved placements, with the flow of commit
e6c0467 and one change at a time (run 51). Hold buffers are those that the repair after the
tree inserted.

================================ ======= ============ ============ ============= ==== ======
Placement and tree setting       Clock   Main leaves  Gated leaves Latency (ps)  Skew Hold
                                 buffers                                               buffers
================================ ======= ============ ============ ============= ==== ======
Run 27                           345     79 x 43.8    194 x 47.0   268.6 - 284.6 16.0 1,964
Run 47                           555     97 x 35.7    353 x 25.9   278.4 - 292.7 14.2 955
Run 47, scan inputs cut          555     97 x 35.7    353 x 25.9   278.4 - 292.7 14.2 n/a
Run 47, scan enable held at 0    555     97 x 35.7    353 x 25.9   278.4 - 292.7 14.2 955
Run 47, built without timing     437     112 x 30.9   224 x 40.8   333.1 - 344.9 11.8 1,216
Run 47, leaves up to 48 sinks    419     113 x 30.6   232 x 39.4   268.6 - 282.3 13.7 873
Run 47, up to 48 within 20 um    470     125 x 27.7   272 x 33.6   262.9 - 280.3 17.4 1,063
Run 47, up to 48 within 40 um    422     102 x 33.9   238 x 38.4   285.7 - 304.9 19.2 961
Run 47, slew aim 45 ps           526     109 x 31.7   343 x 26.6   267.7 - 289.6 21.9 793
================================ ======= ============ ============ ============= ==== ======

The placement sets the leaf count. The same flow builds run 27's tree on run 27's placement
and run 47's on run 47's. Cutting the scan inputs or holding the scan enable before the tree
changes nothing, so the chains act on the tree only through the placement. The gates'
positions set nothing either, because the tree builder moves every gate to within a few
microns of the centre of its registers. The memory clock buffers are hung on the tree after
it is built, so they do not change its leaves.

Release 1.1 stitches the chains by clock gate before the main global placement. The chain
nets pull each gate's registers together: a gated register has 151 registers of its own gate
within 10 um, against 142 in run 27. The tree builder fills a leaf up to 64 sinks by default
and aims at 37.8 ps of slew at the registers::

    [INFO LPN-0154] Where the rows have room, leaves of the tree aim at a slew of 37.8 ps at
    the registers (the libraries' pace and -load_ratio; -max_slew sets another) and drive 64
    pin(s) at most (the most that a leaf drives).

In the denser groups a leaf filled to 64 misses that aim, and the builder splits it in two.
Run 47's gated leaves hold 26 sinks on ``BUFx8`` and ``BUFx6f`` cells, half of what a
``BUFx12f`` drove in run 27. Built without timing, the tree keeps leaves of 41 sinks but
comes 50 ps later, and a higher slew aim only splits more.

Chains stitched after the main placement
----------------------------------------

Run 52 stitched the chains after the main global placement, as production flows order them,
so that the chain nets no longer move the functional placement. It was taken to the tree
stage and read in the same way.

================================ ======= ============ ============ ============= ==== ======
Tree setting on run 52           Clock   Main leaves  Gated leaves Latency (ps)  Skew Hold
                                 buffers                                               buffers
================================ ======= ============ ============ ============= ==== ======
As released                      415     113 x 30.6   218 x 41.9   262.4 - 278.7 16.4 1,272
Without timing                   412     113 x 30.6   218 x 41.9   285.0 - 299.9 14.9 1,180
Leaves up to 48 sinks            526     96 x 36.0    354 x 25.8   272.5 - 286.6 14.1 1,150
Leaves up to 56 sinks            440     132 x 26.2   237 x 38.5   264.4 - 277.1 12.7 1,024
Up to 48 within 40 um            429     113 x 30.6   227 x 40.2   265.8 - 283.6 17.8 1,323
Slew aim 45 ps                   468     133 x 26.0   245 x 37.3   266.8 - 277.9 11.1 1,304
================================ ======= ============ ============ ============= ==== ======

The gated registers spread again (145 of their own gate within 10 um), and the gated leaves
came back to 42 sinks. But the chains, ordered on a placement that they no longer shape,
cost 317 more hold buffers at the tree stage than run 47, and the leaves swung between 26
and 42 sinks with the cluster bound. This route was not taken further.

Fix
---

The leaves are filled up to 48 sinks (``-sink_clustering_size 48`` in ``CTS_ARGS``), the
median that a ``BUFx12f`` drove at the slew aim in run 27's gated leaves. The chains stay
stitched by gate before the main placement, and the tree's own balancing keeps the skew. The
flow's estimate of the clock group's power at TT on the tree stage's placement was 7.26 mW
for run 27, 7.73 mW for run 47 and 7.26 mW with this bound.

Each memory clock buffer was a ``BUFx12f``, the size of a full leaf, from the time when it
stood on its bank's leaf. Since release 1.1 its feed is chosen by arrival, and it drives one
25 fF pin and its wire, so a ``BUFx8`` serves (``FLOW_MEMORY_CLOCK_BUFFER``). Its internal
power is 4.1 uW against 6.3 uW for the ``BUFx12f`` at the workload.

Runs 53, 54 and 56 are whole layouts, each judged by a partial sign-off (placement, slack,
power and goals, whose testbench figure a partial run does not measure). Hold buffers come
from ``make hold_count``, insertion and skew at SS from ``make clock_insertion``.

================================== ============== ============== ============== ==============
Figure                             Run 47         Run 53         Run 54         Run 56
================================== ============== ============== ============== ==============
Change                             release 1.1    leaves to 48   BUFx8 memory   M6 reserve
                                                                 clock buffers  10%
Clock buffers                      555            419            419            419
Clock tree power (mW)              7.36           6.90           6.86           6.86
Power on the workload (mW)         101.45         100.81         100.73         100.76
Placed cells                       50,197         50,124         49,721         49,763
Cell area (um2)                    7,998.0        7,953.3        7,914.4        7,917.2
Hold buffers                       1,161          1,114          792            805
Setup, SS (ps)                     +40.6          +39.6          +34.9          +38.7
Hold, FF (ps)                      +11.1          +10.7          +11.2          +12.1
Insertion / skew, SS (ps)          279.6 / 54.2   271.3 / 41.8   268.8 / 54.3   269.7 / 54.4
Register skew, SS (ps)             21.0           18.1           15.6           16.3
Memory advance, SS, min/mean/max   -1.9 / 24.3 /  1.0 / 15.1 /   14.2 / 21.5 /  14.5 / 21.3 /
                                   47.0           35.5           46.6           46.6
Overflow before detailed routing   5 edges        2 edges        1 edge         0
================================== ============== ============== ============== ==============

Run 53 first stopped in the threshold recovery, whose own check found the worst setup slack
at 29.5 ps after the swaps, under the margin of 30 ps. Each swap was checked only on the
swapped cell's own paths, and the loads that it changed on its drivers added up. The step now
also takes back a swap that puts the layout's worst slack under its floor, and run 53 went on
from that step. In run 54 every memory is clocked at least 14 ps ahead of its registers,
where one memory of run 53 was only 1.0 ps ahead, and the hold buffers fell by 322.

The all-sinks skew is that of the memories, which are clocked early on purpose. The
registers alone span 16.3 ps in run 56.

Global route overflow
---------------------

``tools/route_overflow.py`` reads each global route call of the router's log, and the route
stage now stops before detailed routing when the last update of the routes leaves any gcell
edge over capacity (``route_overflow_fails`` shows it failing). Read from the logs:

================== ===================== ======================== ========================
Run                First routes          After the router's       After the last update,
                                         rounds                   before detailed routing
================== ===================== ======================== ========================
27 (release 1.0)   3,541 edges           17 edges                 2 edges
47 (release 1.1)   2,816 edges           5 edges                  5 edges
53                 2,950 edges           17 edges                 2 edges
54                 2,841 edges           27 edges                 1 edge
56                 2,435 edges           0 edges                  0 edges
================== ===================== ======================== ========================

Every edge left over capacity had free tracks, and every one lay on M6 over the partial sum
register files (x 41 to 49 um and 86 to 95 um, y 106 to 122 um). Their pins are all on the
west edge, M1 to M4 are blocked over them, and the read and write data of the logic east of
each register file crosses it on M6. The router ends its rounds once every edge over the
adjusted capacity has free tracks. Global routes of run 53's layout were tried again from
its routed database (run 55):

========================================== =====================================
Global route of run 53's layout            Edges over capacity at the end
========================================== =====================================
100 rounds                                 1
M6 and M7 reserve 15%                      1
No reserve on M6 over the register files   164 (the region setting misfired)
Routes without timing                      1
M6 reserve 10%                             0
No reserve on M6                           0
========================================== =====================================

M6 holds no cell pins, so it needs less of the 25% reserve than the lower layers. With a
10% reserve on M6 (``FLOW_M6_ROUTING_ADJUSTMENT``, set before global routing only, so that
placement is unchanged) run 56 ends global routing without overflow and detailed routing
with no violations. The router's own estimate puts its tightest area, over register file 0,
at 120% of what detailed routing can fill, against 96% before.

Not checked
-----------

The trees of runs 30 and 38 were not read, because their databases were not kept. The
power estimates at the tree stage are the flow's own and were used only to choose between
trials. The 10% reserve on M6 was tried only on this layout.
