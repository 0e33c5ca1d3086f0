Run 25: the ECO's replacement of banned cells on a planted layout
=================================================================

The frozen layout holds no banned cell, so the first step of ``flow/eco.tcl`` had
never replaced one. ``make eco_trial`` gives it 24. It copies the final database of
the frozen build into the flow variant ``eco_trial`` and swaps these cells to banned
twins with ``tests/eco/plant_banned.tcl`` before the ECO script runs on the updated
kit. The frozen layout was that of the clean rebuild of commit 45953cc by
``make signoff``, whose own ECO found no banned cell and met both margins with
setup at +35.6 ps and hold at +11.8 ps. The figures below come from
``build/flow/reports/asap7/glb_tile/eco_trial`` and the logs beside it, and those of
the failing trial from ``build/flow/reports/asap7/glb_tile/eco_trial_bad``. Every
run used 4 threads.

Planted cells
-------------

==== ======================== ========================= ========================
Set  Original                 Planted                   Replaced by the ECO
==== ======================== ========================= ========================
13   ``INVxp67_ASAP7_75t_R``  ``INVxp33_ASAP7_75t_R``   ``INVxp67_ASAP7_75t_R``
2    ``INVx1_ASAP7_75t_R``    ``INVxp33_ASAP7_75t_R``   ``INVxp67_ASAP7_75t_R``
2    ``OAI22xp5_ASAP7_75t_R`` ``OAI22xp33_ASAP7_75t_R`` ``OAI22xp5_ASAP7_75t_R``
1    ``OAI21xp5_ASAP7_75t_R`` ``OAI21xp33_ASAP7_75t_R`` ``OAI21xp5_ASAP7_75t_R``
1    ``AOI21xp5_ASAP7_75t_R`` ``AOI21xp33_ASAP7_75t_R`` ``AOI21xp5_ASAP7_75t_R``
1    ``NAND2xp5_ASAP7_75t_R`` ``NAND2xp33_ASAP7_75t_R`` ``NAND2xp5_ASAP7_75t_R``
1    ``NOR2xp67_ASAP7_75t_R`` ``NOR2xp33_ASAP7_75t_R``  ``NOR2xp67_ASAP7_75t_R``
1    ``NOR2xp67_ASAP7_75t_L`` ``NOR2xp33_ASAP7_75t_L``  ``NOR2xp67_ASAP7_75t_L``
2    ``SDFHx2_ASAP7_75t_SL``  ``SDFHx1_ASAP7_75t_SL``   ``SDFHx1_ASAP7_75t_L``
==== ======================== ========================= ========================

The 20 cells of the first six rows are the first by name in each of 20 tiles of the
core. The
two NOR2 cells (``_048874_`` and ``_053720_``) are packed against their right-hand
neighbours, so that the 0.324 um NOR2xp67 that replaces the 0.216 um NOR2xp33
overlaps the neighbour by 0.108 um until it is legalized. The two flops are
``sum_first`` of columns 0 and 2.

First trial: an unchanged cell moved
------------------------------------

With the ECO script as it stood, every planted cell was replaced, the router
reported no violation and the slack targets were met, but one cell that neither
the planting nor the repair had changed was moved::

    ECO: banned instances replaced: 24
    ECO: before repair: worst setup 16.2 ps, worst hold 11.8 ps
    ECO: repair: 1 cells new or changed, 65 nets of replaced cells unrouted
    ECO: after repair: worst setup 24.3 ps, worst hold 11.8 ps
    FAIL changes: 1 unchanged cells moved (first _079018_)
    eco_trial: 6 passed, 1 failed

The script noted every cell's master after the replacement, so it locked the
replaced cells together with the unchanged ones, and its legalization after the
repair could not move them. The overlap of ``_048874_`` was instead resolved inside
the timing repair, which legalizes the rows as it works, and it moved the unchanged
``NAND2xp5`` ``_079018_`` from x = 69.174 to 68.742 um, to the other side of the
replacement. The ECO must move no cell beyond the new and changed ones. Had the
repair not moved the neighbour, the replaced cell would have stayed locked over it
through the final legalization.

The fix legalizes the replaced cells right after the global route is opened, with
every other cell locked, and only when a cell was replaced, so that ``make eco`` on
a layout without banned cells runs as before. ``make eco`` with the fix wrote the
same ``eco.txt`` and the same components and nets in its final DEF as the
rebuild's own ECO. The change check then passed.
``_048874_`` went back to its frozen place, 0.108 um to the left, and ``_053720_``
moved one row up from where it was planted. No other cell moved.

Result
------

================= =========================================== ==========================================
Check             ECO script as it stood                      With the fix
================= =========================================== ==========================================
replaced          PASS, 24 of 24                              PASS, 24 of 24
banned            PASS, 0 of 91 banned cells used             PASS, 0 of 91 banned cells used
router            PASS, 0 violations                          PASS, 0 violations
timing            PASS, +24.3 ps setup, +11.8 ps hold         PASS, +24.2 ps setup, +11.8 ps hold
changes           FAIL, ``_079018_`` moved                    PASS, 1 cell resized, none moved
routes            PASS, 67 nets of planted cells with wires   PASS, 67 nets of planted cells with wires
overlaps          PASS, none                                  PASS, none
================= =========================================== ==========================================

The later commit that made the stopped flow step a check of its own (``flow``)
was run on the same layout and gave ``eco_trial: 8 passed, 0 failed``. The planted
replacements took setup from the frozen +35.6 ps to +16.2 ps, under the ECO's
20 ps target, and the repair changed one cell, a full adder (``_056206_``) from
LVT to SLVT, to reach +24.2 ps. The final report, which extracts the layout again
with the updated rules, gave the same +24.24 and +11.80 ps. The whole trial took
88 s: 2 s to plant, 45 s for the ECO script and 27 s for the final report and GDS.
A repeat on the branch rebased onto commit d87ff9b gave the same figures in 110 s,
on a machine shared with a sign-off run.

The failing trial
-----------------

``make eco_trial_fails`` ran the trial in 44 s with a copy of the script whose
replacement loop skips every cell. The ECO then found no banned cell and made no
repair, the final report stopped on open nets, because the planted cells' pins no
longer met their wires, and the target failed as it must::

    FAIL flow: stopped at final report
    FAIL replaced: _047475_ not named; _047509_ not named; _047573_ not named; _047641_ not named; _047767_ not named
    FAIL banned: ... Banned instances: 24: FAIL
    FAIL router: eco_drc.rpt missing; no detailed routing result in the log
    FAIL timing: no slack after repair in the ECO report
    FAIL changes: no count of repaired cells in the ECO report
    eco_trial: 2 passed, 6 failed

Not checked
-----------

The trial's layout was not run through sign-off, so its LVS, DRC deck, antennas and
timing at every corner are unchecked. The routes check only finds nets of planted
cells without wires. That every wire reaches its pins is checked only by the final
report's extraction, which stops on an open net, as the failing trial shows. The
slack figures are the layout tool's, which read about 7 ps worse than sign-off's in
run 15. Eighteen xp33 functions in each flavour (``AOI32xp33`` and ``OAI33xp33``
among them, 54 of the 90 banned xp33 cells) have no allowed cell of the same
function, so the ECO script stops on them (error FLW 951). The frozen layout cannot
hold them, and the trial does not plant them.

Release 1.1
-----------

The layout of release 1.1 keeps no SLVT scan flop, since cells go back to RVT after
routing, and the trial of run 47 stopped at planting::

    [ERROR FLW-0963] Found SLVT x2 scan flops in 0 half of the die, not both.

``tests/eco/plant_banned.tcl`` now takes the first x2 scan flop of any threshold in
each half of the die. On the layout of run 47 those are two RVT flops
(``gen_col[0].u_col.sum_first`` and ``gen_col[2].u_col.sum_first``, both
``SDFHx2_ASAP7_75t_R``), each swapped to ``SDFHx1_ASAP7_75t_SL``. The trial then passed
all 8 checks, with 24 planted cells replaced and 43 cells resized by the ECO's repair, and
``make eco_trial_fails`` failed 3 of them, as it must (``runs/22_release_1_1.rst``).
