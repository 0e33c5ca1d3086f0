Integration notes
=================

The tile is delivered as one hardened block for the accelerator top, which
places 16 copies of it in a mesh. This page says what the top must provide
and what it gets.

Views
-----

``make views`` builds the hand-off views of the frozen build from its routed
database, and ``make views_eco`` builds the same files for the ECO on the
updated kit (:doc:`eco`) in ``build/views_eco/``:

============ ===================================== ==========================
View         File                                  Use
============ ===================================== ==========================
GDS          ``build/views/glb_tile.gds``          stream-in at the top
LEF          ``build/views/glb_tile.lef``          abstract for placement
Pin order    ``build/views/glb_tile.pins``         signal pins edge by edge,
                                                   clockwise from the
                                                   southwest corner, with
                                                   layer and position
Liberty      ``build/views/glb_tile_<corner>.lib`` one file for each corner
Netlist      ``build/views/glb_tile.v``            top-level simulation, STA
SPEF         ``build/views/glb_tile.spef``         flat timing
SDC          ``build/views/glb_tile.sdc``          the block's own constraints
============ ===================================== ==========================

The ECO keeps the frozen build's ports, pins and outline, so the top's
floorplan serves both. The ECO's Liberty views are characterized with the
updated kit's cells and extraction, and the top must time against those once
it takes the kit update itself.

Each Liberty view (``SS``, ``TT`` and ``FF``) is written in a session with one
corner loaded, from constraints without the ports' driving cells, so that the
fast view keeps the fast clock-to-output.

The tile is one flat level, so its sign-off timing is already flat timing of
the whole tile: every path from a port to a register, and between registers,
is timed on the extracted layout at every corner, and no timing across a
hierarchy is left out.

Placement at the top
--------------------

The mesh router abuts the north edge, where the fill link sits on the west
half and the drain link on the east half, on M5 and M7. AHB, scan and the
fabric clock are on the west edge, on M4 and M6. ``core_clk`` enters at the
southwest corner from the accelerator's clock spine. The tile uses M1 to M7
for signals. M8 and M9 carry the accelerator's power, and the tile's own M8
and M9 straps line up with the top's, with the supply pins on M9.

Clocks and timing
-----------------

Budgets at the ports count from the mean clock arrival at the tile's
registers. The top must deliver ``core_clk`` with the slew that a
``BUFx2_ASAP7_75t_R`` gives, and must meet these budgets:

============== ======== ==========================================
Ports          Clock    Delay outside the tile
============== ======== ==========================================
fill_*         core_clk 380 ps input delay
drain_*        core_clk 425 ps output delay
ahb_*          fab_clk  1.25 ns input and output delay
============== ======== ==========================================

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

The static IR drop limit of 3% is shared between the tile and the top,
because their drops add. The tile takes 2.5% and leaves 0.5% to the
accelerator's grid above the bumps. The tile's analysis holds the M8 and M9
straps drawn over it and is fed at the bumps, 60 points for VDD and 54 for
VSS on a 43.2 x 34.2 um checkerboard, and run 9 measured 1.84% on VDD and
1.50% on VSS.
