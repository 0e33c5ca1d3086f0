Integration notes
=================

The tile is delivered as one hardened block for the accelerator top, which
places 16 copies of it in a mesh, each with the mesh router against its north
edge.

Which build to integrate
------------------------

There are three builds of revision 1 of the RTL and one of revision 2
(:doc:`interface`, Revisions):

=================== ============ ================================ =====================================
Build               Core clock   Kit                              For
=================== ============ ================================ =====================================
``glb_tile``        1.06 GHz     as installed                     the accelerator at 1.06 GHz on the
                                                                  kit as installed
``glb_tile-eco``    1.06 GHz     late update, by ECO on the       the accelerator at 1.06 GHz once the
                                 frozen layout (:doc:`eco`)       top uses the updated kit
``glb_tile_1200``   1.2 GHz      late update, from synthesis on   the accelerator's faster part, on the
                                                                  updated kit
``glb_tile_1200``   1.2 GHz      late update, by a metal-only     the faster part at revision 2, with
revision 2                       ECO of the grade (:doc:`eco`)    ``STATUS.DRAIN_STALL``
(``-meco``)
``glb_tile_wide``   1.06 GHz     late update, from synthesis on   the accelerator's next part, with two
                                 the updated kit                  256x128 memories in each of the input
                                                                  and weight buffets
=================== ============ ================================ =====================================

The frozen build and its ECO differ only in the cells that the ECO resizes and adds, and
in their Liberty views and SPEF, which the updated kit's cells and extraction give. The
1.2 GHz grade is a layout of its own, built from synthesis with the updated kit's cells
and capacitance at every stage. All three have the same outline, ports, pin order file
and LEF abstract, pin for pin, so the top's floorplan serves each of them, and one part
places one grade in every tile slot. ``make same_slot`` compares the grade's LEF abstract
and pin order file with ``glb_tile``'s (:doc:`own_checks`). Inside the outline the grade
differs: a 10 um halo on the register files' pin edge, and its own placement, clock tree
and routing. The power grid and the M8 and M9 straps are the same.

Revision 2 of the grade is built on revision 1's base layers and its M6 to M9 masks.
Only the masks of M1 to M5 and their vias differ, so the two revisions share the
outline, pins, abstract and power grid, and its views serve the same slot
(``make GRADE=1200 same_slot_meco``). A part that mixes the two revisions tells them
apart by ``ID``.

The wide derivative, ``glb_tile_wide``, is revision 1's RTL with other memories
(:doc:`specification`, Wide derivative): 8 memories in place of 12. Its outline, ports,
pins, pin order, LEF abstract, power grid and registers are ``glb_tile``'s, and ``make
GRADE=wide same_slot`` compares its abstract and pin order file with ``glb_tile``'s, so the
next part's top places it in the same slot. Software cannot tell it from ``glb_tile``: its
``ID`` is ``0x474C01nn`` (:doc:`interface`). Inside the outline everything differs: the south
row holds two pairs of 16.72 x 84 um banks, and the placement, tree and routing are its own.

Views
-----

``make views`` writes the frozen build's views to ``build/views/``, ``make
views_eco`` writes the ECO's to ``build/views_eco/`` and ``make GRADE=1200 views``
the 1.2 GHz grade's to ``build/views_1200/``, under the same names. A top at
1.06 GHz takes ``build/views/`` or ``build/views_eco/`` as its kit is, and the faster
part takes ``build/views_1200/``, or ``build/views_1200_meco/`` (``make GRADE=1200 views_meco``)
for revision 2. The next part takes the wide derivative's views, ``build/views_wide/``
(``make GRADE=wide views``), in every tile slot:

=============================== ============================ ========================
Part                            Build                        Views
=============================== ============================ ========================
accelerator at 1.06 GHz         ``glb_tile``                 ``build/views/``
accelerator at 1.06 GHz,        ``glb_tile-eco``             ``build/views_eco/``
updated kit
faster part, 1.2 GHz            ``glb_tile_1200``            ``build/views_1200/``
faster part, revision 2         ``glb_tile_1200-meco``       ``build/views_1200_meco/``
next part, 1.06 GHz             ``glb_tile_wide``            ``build/views_wide/``
=============================== ============================ ========================

Each folder holds the same files:

=================== ================================== ===============================================
View                File                               How the top uses it
=================== ================================== ===============================================
GDS                 ``glb_tile.gds``                   merged into the top's stream
LEF abstract        ``glb_tile.lef``                   placement and routing of the top
Pin order           ``glb_tile.pins``                  the router's and fabric's pins placed to face
                                                       the tile's, edge by edge
Liberty             ``glb_tile_SS.lib``,               timing of the top, one corner a session, and
                    ``glb_tile_TT.lib``,               the tile's insertion delay for the top's tree
                    ``glb_tile_FF.lib``
Netlist             ``glb_tile.v``                     simulation of the top, and flat timing
SPEF                ``glb_tile.spef``                  flat timing, with the netlist
SDC, functional     ``glb_tile.sdc``                   the tile's own constraints in flat timing
SDC, scan shift     ``glb_tile.shift.sdc``             the same for scan shift at 100 MHz
=================== ================================== ===============================================

The ECO's, the grade's and the derivative's Liberty views are characterized with the
updated kit's cells and extraction, and their SPEF is extracted with the updated rules.
The grade's SDC views hold its 833 ps clock, the derivative's 943 ps, and the
derivative's scan shift SDC names its 256x128 memories.

Each Liberty view is written in a session with one corner loaded, from
constraints without the ports' driving cells, so the fast view keeps the fast
clock to output. Its setup and hold arcs include the tile's 5% derates, but
its clock to output arcs do not. Derate the tile's instance by 5% as you
derate every other cell. Arcs through the memories rest on their typical-only
views at every corner and are estimates. The model also leaves out the
tile's exceptions with ``-through`` or ``-to``, which can only make it
tighter.

Both SDC views are written from the routed design, without the driving
cells. Their port budgets refer to registers inside the tile
(``-reference_pin``), so they serve flat timing with the netlist and the
SPEF, and are not meant for timing against the Liberty views.

``make views_read``, ``make views_read_eco``, ``make GRADE=1200 views_read``,
``make GRADE=1200 views_read_meco`` and ``make GRADE=wide views_read`` read the views back as your
top does (run 47, and run 27 in ``runs/17_views_read.rst``). They compare the LEF with the
pin order file and the netlist, and time each corner's Liberty view under a
wrapper against the port budgets below. A port that no cell uses (15 of the
AHB inputs, ``ahb_htrans[0]``, ``ahb_hwdata[7:6]`` and ``ahb_hwdata[31:20]``)
has no arc in the model and needs no timing.

Placement and routing at the top
--------------------------------

The die is 205.362 x 136.890 um. The mesh router abuts the north edge. Every
signal pin is on the north or the west edge:

=============================== ====== ========== ==============================
Pins                            Edge   Layers     Position along the edge (um)
=============================== ====== ========== ==============================
``fill_*`` (131)                north  M5, M7     x 60.9 to 102.7
``drain_*`` (130)               north  M5, M7     x 103.1 to 162.4
``core_clk``, ``core_rst_n``    west   M6, M4     y 1.5 and 3.0
``scan_*`` (18)                 west   M4, M6     y 46.0 to 128.6
``fab_clk``, ``fab_rst_n``      west   M6, M4     y 124.9 and 129.1
``ahb_*`` (85)                  west   M4, M6     y 128.0 to 136.0, and the unused
                                                  ``ahb_hwdata[7]`` at y 0.8
=============================== ====== ========== ==============================

``glb_tile.pins`` gives each pin's direction, edge, layer and position,
clockwise from the southwest corner.

The tile routes its signals on M1 to M7 and its power on M8 and M9. The LEF
abstract obstructs M1 to M9 over the whole outline, so your top places
nothing over the tile and routes no signal across it, and reaches each pin
from outside the outline on the pin's own layer. Keep the west edge's
channel free for the AHB, scan, clock and reset nets. The east and south
edges carry no pin and may abut other blocks. Over the tile, M8 and M9 are
the tile's own straps, which your grid continues.

Clocks and timing
-----------------

``core_clk`` enters at the southwest corner from the accelerator's clock
spine. Deliver it, and every other input, with the slew that a
``BUFx2_ASAP7_75t_R`` gives. The tile's tree reaches its registers and
memories with these delays behind that driver:

.. list-table::
   :header-rows: 1
   :widths: 10 19 19 19 19 14

   * - Corner
     - ``glb_tile``, run 109
     - ``glb_tile-eco``, run 109
     - ``glb_tile_1200``, run 109
     - ``glb_tile_wide``, run 109
     - Specification
   * - SS
     - 212.6 to 267.1 ps (54.6)
     - 222.1 to 279.4 ps (57.3)
     - 257.6 to 285.4 ps (27.7)
     - 240.3 to 299.3 ps (59.0)
     - 350 ps (skew 80)
   * - TT
     - 164.1 to 201.3 ps (37.2)
     - 171.5 to 210.5 ps (39.0)
     - 193.4 to 214.7 ps (21.3)
     - 182.9 to 221.4 ps (38.5)
     - 
   * - FF
     - 137.2 to 166.4 ps (29.2)
     - 143.2 to 174.0 ps (30.8)
     - 154.3 to 177.8 ps (23.6)
     - 151.3 to 178.8 ps (27.5)
     - 

The figures are the earliest to the latest arrival at the registers and
memories, with the skew in parentheses (``make clock_insertion``, ``make
clock_insertion_eco``, ``make GRADE=1200 clock_insertion`` and ``make GRADE=wide
clock_insertion``). The earliest sinks are the memories, which the tile
clocks ahead of the registers that launch into them (a target of 15 ps at SS),
so that their 50 ps of hold needs fewer buffers. The same check reports the
skew of the registers and latches alone, and the advance of each memory clock
pin, which is the mean arrival at the registers that launch into the memory
less the arrival at the pin. On the layouts of run 109 at SS the registers span 16.0 ps on
``glb_tile``, 17.7 ps on the ECO, 19.6 ps on the 1.2 GHz grade and 19.9 ps on the wide
derivative. The memory clock pins run from 1.3 ps behind to 47.4 ps ahead of their registers
(24.2 ps ahead on average) on ``glb_tile``, from 0.8 ps behind to 50.0 ps ahead (25.4 ps) on
the ECO, from 6.0 ps behind to 15.4 ps ahead (7.4 ps) on the grade, where a memory clock more
than 40 ps ahead on the routed layout is hung one tree level lower, and from 8.3 to 47.5 ps
ahead (18.5 ps) on the derivative, whose bound is 50 ps (:doc:`specification`, Wide
derivative).

Each Liberty view also holds the tree
as clock tree paths, which your tree builder reads. At SS they span 204.4 to
273.4 ps for ``glb_tile``, 213.8 to 284.5 ps for the ECO, 248.0 to 287.6 ps for the grade
and 236.7 to 308.2 ps for the wide derivative, behind the same driver (run 109). Balance the
router's and the fabric's registers to the middle of those paths, which is 238.9, 249.1,
267.8 and 272.4 ps for ``core_clk``, and 81.0, 83.7, 76.1 and 70.5 ps for ``fab_clk``. The
mean arrival that sign-off measured at the tile's registers at SS is 251.8, 262.4, 265.8 and
279.4 ps (run 109); the middle of the paths lies before it because the memories, clocked
early, widen the span of the paths.

The budgets at the ports count from the mean arrival of the clock at the
tile's registers:

.. list-table::
   :header-rows: 1
   :widths: 14 10 14 15 15 16 16

   * - Ports
     - Clock
     - Delay outside the tile
     - Worst slack, ``glb_tile``
     - Worst slack, ECO
     - Worst slack, 1.2 GHz grade
     - Worst slack, wide derivative
   * - ``fill_*``, ``drain_ready``
     - core_clk
     - 380 ps input, 0 ps hold
     - +60.2 ps setup (SS), +25.2 ps hold (FF)
     - +55.4 ps setup (SS), +27.5 ps hold (FF)
     - +38.8 ps setup (SS), +27.6 ps hold (FF)
     - +62.9 ps setup (SS), +22.1 ps hold (FF)
   * - ``drain_*``, ``fill_ready``
     - core_clk
     - 425 ps output, 0 ps hold
     - +36.0 ps setup (SS), +38.7 ps hold (FF)
     - +53.3 ps setup (SS), +38.1 ps hold (FF)
     - +43.4 ps setup (SS), +30.6 ps hold (FF)
     - +191.6 ps setup (SS), +37.0 ps hold (FF)
   * - ``ahb_*`` inputs
     - fab_clk
     - 1.25 ns input
     - +707.0 ps setup (SS), +29.6 ps hold (FF)
     - +691.4 ps setup (SS), +31.6 ps hold (FF)
     - +589.0 ps setup (SS), +21.0 ps hold (FF)
     - +667.3 ps setup (SS), +20.7 ps hold (FF)
   * - ``ahb_*`` outputs
     - fab_clk
     - 1.25 ns output
     - +676.6 ps setup (SS), +60.3 ps hold (FF)
     - +668.9 ps setup (SS), +61.2 ps hold (FF)
     - +582.3 ps setup (SS), +67.1 ps hold (FF)
     - +627.3 ps setup (SS), +57.8 ps hold (FF)

The slacks are those of the Liberty views read as your top reads them, with
28 ps of setup and 8 ps of hold uncertainty and your registers clocked at the
middle of the tile's insertion (run 109), at each build's own period: 943 ps for the 1.06 GHz
builds and 833 ps for the grade. The views clock your registers at the middle of the tile's
insertion, which the early memories pull down, so clock the link's capturing registers no
earlier than that middle. Revision 2's views give +38.0 ps of setup at the link inputs,
+33.6 ps at the link outputs and +496.7 ps at the AHB inputs, and the grade's figures
elsewhere to within 0.1 ps. On the layouts of run 18, flat
timing of the routed tile with its own constraints differed from the views
by up to 21 ps, and gave less hold slack at the link inputs than the views
did, so keep that margin, or time the ports flat with the netlist, SPEF and
SDC views (``runs/17_views_read.rst``). That comparison was not repeated on
later layouts, run 109's among them.

The tile is one flat level, so its sign-off timing is already flat timing of
the whole tile: every path from a port to a register, and between registers,
is timed on the extracted layout at every corner, and no timing across a
hierarchy is left out.

Resets
------

``core_rst_n`` and ``fab_rst_n`` may change at any phase of either clock,
because the tile retimes both of their edges in every domain that they
reset. Each must stay low for at least 4 ``fab_clk`` cycles (10 ns), with
both clocks running, and the tile acts on it from the second edge of each
clock (:doc:`interface`, Resets). In the tile's constraints each pin has a
zero input delay on its own clock and a maximum delay of one core period to
the first flops of the synchronizers, and no hold check. With ``scan_mode``
high the pins act on the logic directly.

Power
-----

The supply pins are ``VDD`` and ``VSS`` on M9: 28 straps each, 2 um wide,
running north to south over the whole core, ``VSS`` from x = 2.08 um and
``VDD`` from x = 5.68 um, each at a pitch of 7.2 um. The M8 straps under them
have the same width and pitch. Your grid continues the M9 straps across the
tile's edges, and the bumps feed them.

The static IR drop limit of 3% is shared between the tile and the top,
because their drops add. The tile takes 2.5% and leaves 0.5% to the
accelerator's grid above the bumps. The tile's analysis holds the M8 and M9
straps drawn over it and is fed at the bumps, 60 points for VDD and 54 for
VSS on a 43.2 x 34.2 um checkerboard. The 1.2 GHz grade's analysis takes the
macros' full-load power scaled by 1200/1060 (2.27 mW for each RAM and 1.82 mW
for each register file), and the wide derivative's 4.0 mW for each 256x128 bank and
1.6 mW for each register file:

.. list-table::
   :header-rows: 1
   :widths: 10 22 22 22 24

   * - Rail
     - ``glb_tile``, run 109
     - ECO, run 109
     - 1.2 GHz grade, run 109
     - Wide derivative, run 109
   * - VDD
     - 1.67% (11.7 mV)
     - 1.68% (11.7 mV)
     - 1.87% (13.1 mV)
     - 1.67% (11.7 mV)
   * - VSS
     - 1.70% (11.9 mV)
     - 1.72% (12.0 mV)
     - 2.37% (16.6 mV)
     - 1.06% (7.5 mV)

The drop of the accelerator's grid from its supply to the bumps must stay
within the 0.5% that is left.
