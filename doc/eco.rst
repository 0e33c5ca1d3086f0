ECOs
====

The layouts take two kinds of ECO. The kit update ECO repairs the frozen build's routed
layout for the foundry's late release of the kit, with any cell it needs. The metal-only
ECO of the 1.2 GHz grade makes a functional change, revision 2, on the spare cells of the
grade's base layers and changes the masks of M1 to M5 and their vias alone.

Kit update ECO
--------------

The foundry's late release of the kit came after sign-off of the frozen build.
It bans every xp33 cell in all three threshold flavours and the SLVT x1 scan
flop (``SDFHx1_ASAP7_75t_SL``), and it raises the wire capacitance per unit
length by 10% on M1 to M3 and by 15% on M4 to M7, in the estimates and in
extraction. The DRC and LVS decks are unchanged. The frozen build keeps its
RTL, scripts and database, so that ``make`` rebuilds it as signed off, and the
ECO is a stage of its own on that routed database.

Updated kit
~~~~~~~~~~~

``make kit_update`` runs ``scripts/kit_update.py`` on the installed ASAP7
platform and writes the updated kit to ``build/kit_update/``. Nothing of the
kit is committed.

============================= ===========================================================
File                          Change
============================= ===========================================================
``lib/*.lib*``                every Liberty view under its own name, with the 91 banned
                              cells taken out (277 cell groups in 41 of 106 files)
``banned_cells.txt``          the names of the banned cells
``setRC.tcl``                 layer capacitance of M1 to M3 times 1.10 and of M4 to M7
                              times 1.15; the signal and clock averages, which mix every
                              layer, times 1.15
``rcx_patterns.rules``        coupling and fringe capacitance of every M1 to M7 table row
                              of the extraction rules scaled the same way (2,005 rows)
============================= ===========================================================

Resistance, vias, M8 and M9 are left as they are.

ECO stage
~~~~~~~~~

``make eco`` copies the frozen build's final database into a flow variant of
its own (``build/flow/results/asap7/glb_tile/eco``) and runs
``flow/eco.tcl`` in it with the updated kit's Liberty, layer capacitance and
extraction rules. The script:

#. replaces every instance of a banned cell by the nearest allowed cell of
   the same function (xp33 by xp5, xp67 or x1, the SLVT x1 scan flop by its
   LVT twin),
#. extracts the routed layout with the updated rules and times it in both
   modes at the slow and the fast corner,
#. legalizes the replaced cells with every other cell locked, because a
   replacement can be wider than the banned cell,
#. repairs the paths that miss the ECO's own targets, without touching the
   clock tree, and then legalizes the changed cells with every other cell
   locked and routes the changed nets incrementally,
#. extracts the result and, where a target is still missed, repairs again on
   the extracted wires, rerouting and extracting after each round
   (``tools/eco_routed_repair.tcl``), and fills the rows again,
#. hands the database to the flow's final report and GDS merge, which extract
   it again with the updated rules.

Each step writes its result to ``reports/asap7/glb_tile/eco/eco.txt``.

The ECO's targets are setup slack of at least 20 ps at the slow corner
(``ECO_SETUP_TARGET`` in the Makefile, the frozen build's margin when the
ECO was first run) and hold slack of at least 10 ps (``ECO_HOLD_TARGET``),
the margin that the top's flat timing takes from the block. From release 1.1
the layout flow repairs hold to 12 ps, 2 ps of it for the estimates of the
earlier stages, so the ECO keeps a target of its own. The
repair works on the failing paths alone (``-few_cells``) and pads hold only
where it is missed, because by default it also resizes cells on paths that
already meet and pads every end that meets hold narrowly, which changed 2,595
cells in a first trial. The first repair times the global routes, which can
miss a path whose cells drive long wires. On the layout of run 57 it reached
+25.4 ps of setup by its estimates, and the extracted layout -6.9 ps, so the
second repair works on extracted wires.

Trial on planted banned cells
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The frozen layout holds no banned cell, so ``make eco_trial`` exercises the
replacement on a copy of it in a flow variant of its own (``eco_trial``).
``tests/eco/plant_banned.tcl`` swaps 24 cells, always the same ones, to
banned twins: the first logic cell by name with an xp33 twin in each of 20
tiles of the core, one cell in each half of the die whose replacement is wider
than its twin, packed against its right-hand neighbour as a placer packs an
xp33 cell, and the first x2 scan flop in each half, swapped to
``SDFHx1_ASAP7_75t_SL``. The trial then runs ``flow/eco.tcl``, the final
report and the GDS merge with the updated kit as ``make eco`` does, and
``tests/eco/check_trial.py`` prints a PASS or FAIL line for each check below.
The target fails on any FAIL, a missing file or a line it cannot parse, and
``make eco_trial_fails`` must fail on a copy of the ECO script whose
replacement loop skips every cell. The trial cannot cover the 18 xp33
functions (AOI32xp33 among them) that have no allowed cell of the same
function, because the frozen layout cannot hold them, and the ECO script
stops on such a cell. The results are in ``runs/18_eco_trial.rst``.

========== ================================================================
Check      Passes when
========== ================================================================
flow       planting, the ECO script, the final report and the GDS merge end
           without an error
replaced   ``eco.txt`` names every planted cell as replaced by an allowed
           cell, and counts as many as were planted
banned     ``scripts/cell_mix.py --banned`` finds no banned instance in the
           trial's final DEF
router     ``eco_drc.rpt`` holds no violation and the log ends detailed
           routing with none
timing     the worst setup and hold after the repair reach
           ``ECO_SETUP_TARGET`` and ``ECO_HOLD_TARGET``
changes    against the frozen DEF, only planted cells and the cells that the
           repair counts changed master, only buffers were removed, and no
           other cell moved
routes     every net of a planted cell has wires
overlaps   no two standard cells overlap in a row
========== ================================================================

Sign-off
~~~~~~~~

``signoff/glb_tile_eco.toml`` signs the ECO off at the frozen build's limits.
It includes the same locked limits and the settings that both builds share
(``signoff/glb_tile.common.toml``), and adds:

* the three corners with the updated kit's Liberty and extraction rules,
* a ``[frozen]`` table against the frozen build's final layout, which keeps
  the ports, the pins and their order, the outline, the logic and the clock
  tree,
* the ECO's own targets as goals: at most 500 cells added and 500 moved,
  setup slack of at least 20 ps and hold slack of at least 10 ps.

The project's own checks on the ECO are ``eco_cells`` (no banned instance,
and the SLVT share), ``eco_cells_fails`` (the same count must fail on
``tests/cases/banned_cell.def``, which holds one banned cell),
``clock_insertion_eco`` (insertion, skew, register skew and memory clock
advance with the updated kit),
``eco_trial`` with ``eco_trial_fails`` (above), ``hold_count_eco`` (the hold
buffers against the release's bound) and ``views_eco``. ``make eco_table`` writes
the before and after table below from the two sign-off reports. ``make
signoff`` runs all of them after the frozen build's sign-off.

When the ECO changes nothing, as in release 1.0, its final DEF equals the
frozen DEF, and sign-off's frozen check stops with "frozen.start is the final
layout itself" and measures no change figures. ``signoff/pending`` then lists
that check and its two goals on cells added and moved, with a reason that
starts with ``tool:``, and ``make eco_unchanged`` stands in for them (``make
signoff`` ran it in release 1.0 only): it passes only when the
two DEF files are equal byte for byte, so ports, pins, their order, the
outline, the logic and the clock tree are all kept, and
``eco_unchanged_fails`` shows it failing on a copy with one cell moved by a
site.

Tie nets
~~~~~~~~

The layout tool's setup repair also gives a tie cell that holds several pins or much wire
new tie cells of its own (``RSZ-9912``). In release 1.2 the repair on extracted wires did
that to 23 write mask pins of the partial sum register files (bank 0: 7, bank 1: 9, bank
2: 4, bank 3: 3): 23 new tie cells drove them, and the 23 old ones were left driving
nothing, which sign-off's frozen check counted as 23 cells removed. Its one moved cell was
``rebuffer4577``, resized from ``BUFx6f`` to ``BUFx8`` and shifted 0.108 um by the
legalizer (``runs/25_speed_grade_1200.rst``). A constant has no timing, so no timing repair
has a reason to touch a tie net: ``flow/eco.tcl`` holds every tie net under
``dont_touch`` from before its first repair to the end, and writes the tie cells before and
after into ``eco.txt``. From release 1.3 the ECO keeps all 264 tie cells and their nets.

Results
~~~~~~~

Release 1.3 (runs 77 and 82, the same layout) repairs the same frozen layout with the tie nets held:
64 cells resized, 42 added, 0 removed and
1 moved by sign-off's frozen check, setup +31.0 ps
at SS and hold +12.3 ps at FF, and 101.13 mW on the
workload. The table is that of run 82 (``make eco_table``), equal to run 77's:

.. include:: ../runs/eco_table.rst

The frozen layout of release 1.2 holds no banned cell: layout repair excludes
every xp33 cell, the floorplan's repair works without a setup margin since
it runs before that exclusion, and no SLVT scan flop is left after routing.
The updated kit takes the worst setup path to -26.5 ps in the ECO's own
timing, with hold at +8.5 ps. That path runs through delay cells that drive
long wires, on which the added capacitance weighs most. The repair on the
global routes' estimates changes 69 cells and reaches -6.8 ps as extracted,
and the repair on extracted wires adds and resizes 60 more and reaches
+22.7 ps of setup and +10.2 ps of hold. Sign-off on the updated kit gives
+31.0 ps of setup at SS and +12.3 ps of hold at FF, and its frozen check finds
ports, pins, their order, the outline, the logic and the clock tree unchanged
(run 61 in ``runs/``).

The clock tree is unchanged. Its insertion delay at SS grows from 269.7 to
282.1 ps with the capacitance of M5 to M7, within the design's own target of
300 ps, and the skew from 54.4 to 56.6 ps.

In release 1.1 (run 47) the updated kit took the worst path to -8.5 ps in the
ECO's own timing, and the ECO resized 43 cells in place and reached +35.2 ps
of setup at SS in sign-off.

In release 1.0 (run 27) the frozen layout kept the ECO's own margins on the
updated kit, +35.6 ps of setup and +11.8 ps of hold in the ECO's timing before
any repair, so the ECO changed no cell, and sign-off on the updated kit gave
+41.2 ps of setup at SS.

The layout of run 13, before that change, did not keep the margin: it lost
setup from +21.4 to +18.6 ps at SS on the updated kit, and the ECO changed 18
cells of the 8 paths under its 20 ps target to a faster flavour in place
(runs 15 and 17, ``runs/10_kit_update_eco.rst``). Its insertion delay at SS
reached 302.4 ps on the updated kit.

Metal-only ECO of the 1.2 GHz grade
-----------------------------------

Revision 2 of the grade, ``glb_tile_1200-meco``, reads ``0x474C02nn`` from ``ID`` and adds
``STATUS.DRAIN_STALL`` (:doc:`interface`). It is made from the grade's routed layout
without a new cell: the change is mapped onto the spare cells that the grade carries in
its base layers (:doc:`specification`), and only the masks of M1 to M5 and of the vias
V1 to V4 are redrawn. Revision 1's base layers and its M6 to M9 masks are used as they are.

Change
~~~~~~

The RTL change is a patch, ``eco/rev2_rtl.patch``, and the testbench's is
``eco/rev2_tb.patch``. ``make meco_sources`` copies ``rtl/`` and ``tb/`` to
``build/meco/src`` and applies both, and fails on a hunk that needs fuzz or an offset,
since the patches are made against the frozen sources. Every other build, the grade's
revision 1 among them, is built from the unchanged sources. The change adds one flop to
the sequencer, its clear and its read in STATUS, and changes the ``ID`` constant.

ECO stage
~~~~~~~~~

``make GRADE=1200 meco`` works in a flow variant of its own
(``build/flow_1200/results/asap7/glb_tile/meco``):

#. It synthesizes the patched RTL into ``build/flow_1200/meco/synth``, the reference that
   sign-off proves the layout against (``files.synth``).
#. ``flow/meco.tcl`` loads a copy of the grade's final database and reads the gate list
   ``eco/rev2_gates.tcl``. Each gate names its spare function, its inputs and the pins
   that it takes over, in the nets of synthesis. The list was derived from the RTL change
   by hand, and sign-off's equivalence check is its proof. The script finds the free
   spares by their names and tied inputs, and takes for each gate the nearest free spare
   of its function to the driver of the gate's place net. It taps each input on the
   nearest net that carries the signal with the same polarity, through buffers and
   inverter pairs, and with no wire on the held layers. It moves the used inputs off
   their island's tie cell, moves the pins that the gates take over, removes a net that
   is left with its driver alone, and takes the wires off every changed net.
#. ``flow/meco_route.tcl`` reads the patched layout from DEF in a session of its own. It
   takes every other net out and leaves its wires and vias on M1 to M5 behind as
   obstructions, so that the router can neither move nor cross them, and routes the
   changed nets on M2 to M5. A single router violation stops the stage.
#. ``flow/meco_load.tcl`` writes the routed wires into the patched database, which keeps
   the base layout's order of pins and cells, and the flow's final report and GDS merge
   follow.

Each step writes to ``reports/asap7/glb_tile/meco/meco.txt``. The stage needs no timing
repair of its own. Where a new net ran across the tile, the gate list says where each
gate stands and where a spare buffer or delay cell goes (``runs/29_metal_eco.rst``).

Sign-off
~~~~~~~~

``signoff/glb_tile_1200_meco.toml`` includes the grade's locked limits and names the
patched RTL's design file and netlist. Its ``[frozen]`` table starts from the grade's
routed DEF, keeps the ports, pins, pin order, outline, base layers (the same cells in
the same places, fill included) and clock tree, and holds the wires, vias and fill of M6
to M9 and V5 to V8. Its goals are 0 cells added, removed, resized and moved, 118.0 mW and
10 ps of hold at FF. The grade's release targets apply through its limits.

Results
~~~~~~~

Run 109's ECO (``make signoff``) uses 17 spare cells in four islands and reroutes 33 nets.
Its table is that of ``make meco_table``:

.. include:: ../runs/meco_table.rst
