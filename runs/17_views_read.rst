Run 26: the hand-off views read as the top reads them
=====================================================

The hand-off views of both builds were written and read back from the layouts of a
clean rebuild of commit bf420a6 (``make signoff``, whose whole sign-off runs gave
SIGNOFF OPEN for ``glb_tile`` and ``glb_tile-eco``, open on the mutant check alone).
The frozen build's views come from ``build/flow/results/asap7/glb_tile/base`` and the
installed kit, and the ECO's from ``build/flow/results/asap7/glb_tile/eco`` and the
updated kit in ``build/kit_update``. ``make views`` and ``make views_eco`` wrote them
in 44 s and 91 s on 4 threads, the new scan shift constraints
(``glb_tile.shift.sdc``) among them. ``make views_read`` and ``make views_read_eco``
then read each build in a few seconds, and both ended with::

    views_read: 66 passed, 0 failed

Pins
----

For both builds the LEF abstract and the pin order file agreed in name, edge, layer,
direction and position on all 370 signal pins, and every signal port of the netlist
was in both. The two builds' LEF abstracts and pin order files are equal.

========== ======= ======= =====================================================
Edge       Layer   Pins    Check
========== ======= ======= =====================================================
north      M5      164     PASS
north      M7      98      PASS
west       M4      66      PASS
west       M6      42      PASS
supplies   M9      2       ``VDD`` and ``VSS``, 28 straps each, PASS
========== ======= ======= =====================================================

Fifteen input ports are used by no cell of either netlist (``ahb_htrans[0]``,
``ahb_hwdata[7:6]`` and ``ahb_hwdata[31:20]``), the same 15 that sign-off lists as
unread, and none of them has an arc in the models. With ``fill_valid`` moved to the
east edge in a copy of the pin order file, ``make views_read_fails`` failed as it
must::

    FAIL pin edge: 1 of 370 pins differ: fill_valid on N in the LEF, E in the pin order file
    views_read: 65 passed, 1 failed

Arcs
----

Each Liberty view of both builds holds the same timing groups. A clock to output arc
stands twice, once for the late and once for the early times.

============= ====== ====== ============ ===== ====== ============================
Pin group     Setup  Hold   Clock to     Width Period Clock tree path, min and max
                            output
============= ====== ====== ============ ===== ====== ============================
link inputs   132    132    0            0     0      0
link outputs  0      0      260          0     0      0
AHB inputs    37     37     0            0     0      0
AHB outputs   0      0      68           0     0      0
scan          8      8      16           0     0      0
resets        4      0      0            0     0      0
clocks        0      0      0            2     2      2 and 2
============= ====== ====== ============ ===== ====== ============================

Every link and AHB port with a budget has its setup and hold arcs or its clock to
output arcs, but for the 15 unused inputs. ``scan_en`` and ``scan_mode`` have none,
because the functional constraints hold them at 0, and each reset pin has setup arcs
to both clocks and no hold arc, as its constraints bound it.

Clock insertion
---------------

The model's clock tree paths, read behind a ``BUFx2_ASAP7_75t_R`` that drives the
clock pin, against ``make clock_insertion`` (earliest to latest arrival at the
registers and memories, behind the same driver) and the mean arrival of the
registers that sign-off measured:

======= ====== ================================ ===================== ============
Build   Corner ``core_clk`` tree paths (middle) ``clock_insertion``   Sign-off mean
======= ====== ================================ ===================== ============
frozen  SS     230.7 to 290.4 ps (260.6)        251.1 to 291.0 ps     250.1 ps
frozen  TT     173.1 to 216.8 ps (194.9)        183.1 to 213.6 ps     185.2 ps
frozen  FF     139.3 to 175.9 ps (157.6)        144.1 to 170.2 ps     149.5 ps
ECO     SS     240.5 to 301.3 ps (270.9)        260.8 to 302.4 ps     260.7 ps
ECO     TT     180.5 to 225.4 ps (203.0)        190.3 to 221.8 ps     193.0 ps
ECO     FF     145.3 to 183.2 ps (164.2)        149.5 to 176.8 ps     155.5 ps
======= ====== ================================ ===================== ============

The latest tree path is within 7 ps of the latest arrival, which is at a memory's
read clock, but the earliest path lies 4 to 20 ps before any register. The middle of
the paths, to which a top's tree balances its own registers, is therefore 8 to 11 ps
after the mean arrival from which the tile's budgets count. For ``fab_clk`` the
middle is 86.2, 62.6 and 49.8 ps for the frozen build and 89.6, 64.8 and 51.5 ps for
the ECO at SS, TT and FF, within 2 ps of sign-off's mean.

Port budgets
------------

Each corner's model was read under a wrapper netlist with ``core_clk`` (943 ps) and
``fab_clk`` (2.5 ns) created at its ports, every input driven by a
``BUFx2_ASAP7_75t_R``, the outputs loaded as in the tile's constraints, 28 ps of
setup and 8 ps of hold uncertainty, and 5% derates on every cell and net. The
router's and the fabric's registers are virtual clocks at the middle of the tile's
tree paths, early by 5% and late by 5%. The figures at the inputs are the worst
setup and hold arcs, before and after the clock at the tile's pin, and the window of
input delays that the tile accepts:

======= ====== ============== ============= ================= ================ ================
Build   Corner Link setup arc Link hold arc Link window       Link slack,      AHB slack,
                                                              setup and hold   setup and hold
======= ====== ============== ============= ================= ================ ================
frozen  SS     198.0 ps       112.2 ps      -110.4 to 457.2   +77.2, +110.4    +593.4, +68.1
frozen  TT     122.3 ps       99.3 ps       -67.3 to 596.9    +216.9, +67.3    +806.8, +39.9
frozen  FF     79.7 ps        93.7 ps       -40.6 to 676.3    +296.3, +40.6    +927.9, +23.5
ECO     SS     210.6 ps       117.8 ps      -113.4 to 435.0   +55.0, +113.4    +568.1, +72.8
ECO     TT     131.2 ps       100.9 ps      -70.4 to 580.4    +200.4, +70.4    +790.9, +42.7
ECO     FF     85.1 ps        96.9 ps       -43.4 to 664.4    +284.4, +43.4    +917.0, +25.4
======= ====== ============== ============= ================= ================ ================

The worst setup arc is at ``drain_ready``, which passes logic before its register,
and the worst hold arc at a ``fill_data`` bit. At the outputs, the clock to output
counts from the clock at the tile's pin, and the slack is against 425 ps and 1.25 ns
of output delay with 0 ps for hold:

======= ====== ================ ================ ================ ================
Build   Corner Drain clock to   Link slack,      AHB clock to     AHB slack,
               output           setup and hold   output           setup and hold
======= ====== ================ ================ ================ ================
frozen  SS     349.6 to 603.2   +112.4, +85.9    228.4 to 702.4   +578.4, +148.8
frozen  TT     253.2 to 420.8   +240.1, +52.3    156.0 to 466.9   +799.6, +94.6
frozen  FF     199.1 to 321.4   +308.3, +34.0    115.3 to 333.5   +925.2, +63.8
ECO     SS     359.9 to 632.3   +91.3, +87.1     233.7 to 717.6   +564.4, +152.5
ECO     TT     260.9 to 439.4   +228.0, +52.5    159.6 to 476.1   +791.3, +97.0
ECO     FF     205.2 to 334.0   +301.1, +33.7    117.7 to 339.5   +920.0, +65.1
======= ====== ================ ================ ================ ================

The latest clock to output is at ``drain_valid``, whose path starts at the core
reset's second synchronizer stage, and at ``ahb_hreadyout``. Every budget is met at
every corner of both builds. The ECO's higher wire capacitance costs the link inputs
22 ps and the link outputs 21 ps of setup slack at SS.

Derates in the model
--------------------

The first read of the frozen build's SS view set no derates and clocked the router
ideally at the middle of the tree paths. Its link outputs came out 48 ps better than
flat timing of the routed tile with its own constraints. The clock to output arc of
``drain_valid`` in the model is 574.5 ps from the clock pin. The flat path from the
same pin is 602.9 ps with the 5% derates and 574.2 ps with them set to 1, so the
model writer leaves the derates off its clock to output arcs. Its setup and hold arcs
keep them: the setup arc of ``drain_ready`` (198.0 ps) equals the flat path's data
delay and setup time less its capture clock with the derates (197.6 ps), and the
hold arc of ``fill_data[82]`` (112.2 ps) equals the flat one (112.6 ps).

The read now derates every cell and net by 5%, the model too, as a top's constraints
do, and gives the router's clock its own 5% either way. Slack at SS for the frozen
build, against flat timing of the routed tile:

====================================== ======== ======== ========= =========
Read                                   Link in  Link in  Link out  Link out
                                       setup    hold     setup     hold
====================================== ======== ======== ========= =========
no derates, ideal router clock         +91.4    +124.7   +155.2    +118.3
5% derates                             +90.2    +123.5   +125.4    +98.9
5% derates, router clock early and     +77.2    +110.4   +112.4    +85.9
late by 5%
flat timing of the routed tile         +79.9    +89.5    +107.0    +103.2
====================================== ======== ======== ========= =========

The integration notes ask the top to derate the tile's instance like every other
cell, and the tool notes record how the model is written.

Views read against flat timing
------------------------------

For comparison, the routed database of each build was timed flat in a session of the
layout tool with the kit (or the updated kit) of one corner, the functional
constraints and the flow's SPEF, as ``flow/write_views.tcl`` reads them, and the
worst path of each port group was found. This was a session of its own for this
record, not a make target. Slack in ps, views read and flat:

======= ====== ============== ============== ============== ==============
Build   Corner Link inputs,   Link outputs,  AHB inputs,    AHB outputs,
               setup, hold    setup, hold    setup, hold    setup, hold
======= ====== ============== ============== ============== ==============
frozen  SS     77.2, 110.4    112.4, 85.9    593.4, 68.1    578.4, 148.8
flat    SS     79.9, 89.5     107.0, 103.2   590.8, 64.2    585.0, 155.6
frozen  FF     296.3, 40.6    308.3, 34.0    927.9, 23.5    925.2, 63.8
flat    FF     301.5, 26.6    303.0, 47.4    929.5, 19.4    926.1, 69.7
ECO     SS     55.0, 113.4    91.3, 87.1     568.1, 72.8    564.4, 152.5
flat    SS     57.7, 92.6     86.8, 105.0    565.2, 69.1    571.4, 159.2
ECO     FF     284.4, 43.4    301.1, 33.7    917.0, 25.4    920.0, 65.1
flat    FF     290.7, 28.3    295.3, 48.6    918.6, 21.2    920.8, 71.3
======= ====== ============== ============== ============== ==============

The two agree within 21 ps. The largest gaps are in hold at the links, where flat
timing launches and captures against the reference register's own branch of the
tile's tree, with the early derate and the fastest slews along it (226.2 ps at SS
for the frozen build, where the read puts the router's early clock at 247.6 ps).
The read is thus 14 to 21 ps optimistic in hold at the link inputs and 13 to 18 ps
pessimistic at the link outputs. The least hold slack at the link inputs is 26.6 ps
in flat timing (frozen build, FF), and the integration notes give the top that
figure.

Not checked
-----------

* The GDS views were copied from the flow and not read back, nor compared with the
  LEF abstracts.
* Of the netlist views only the ports were read. Neither the netlist nor the SPEF
  view was timed, and the flat comparison above read the flow's own results, which
  the views copy.
* The SDC views of both modes were written but not read back by a top session.
* The scan and reset ports were counted in the arcs but held to no budget, because
  their budgets belong to scan shift and to the reset bound.
* The router's and fabric's registers are virtual clocks, not a built tree, so the
  variation and reconvergence of a real top's tree are only approximated.
* The views were read by the layout tool alone, not by another timer.
* Every arc of the models that passes through a memory rests on the memory's
  typical-only view at every corner, and is an estimate. The worst port paths above
  start and end at flops, but the tile's tree reaches the memories' clock pins, and
  the latest insertion figure is at one of them.

On the layouts of run 27
------------------------

``make signoff`` ran both targets again in run 27, on the layouts with the memory clock
buffers sized for their pins, and both ended with ``views_read: 66 passed, 0 failed``.
The LEF and pin order files of the two builds were again equal. Worst slack of the views
over the three corners, setup at SS and hold at FF in every case:

=================== ====================== ======================
Ports               Frozen build           ECO, updated kit
=================== ====================== ======================
Link inputs         +79.8 / +34.7 ps       +66.2 / +36.4 ps
Link outputs        +113.8 / +35.4 ps      +94.9 / +35.0 ps
AHB inputs          +590.8 / +26.8 ps      +563.7 / +28.5 ps
AHB outputs         +573.5 / +63.3 ps      +559.0 / +64.7 ps
=================== ====================== ======================

The model's clock tree paths at SS span 230.4 to 271.5 ps for ``core_clk`` in the frozen
build (middle 250.9 ps) and 240.1 to 282.9 ps in the ECO (middle 261.5 ps). The flat
comparison above was not repeated on these layouts.
