Runs 5 to 9: power grid sized for the drop
==========================================

The grid of the floorplan was drawn before any power figure existed. This record sizes it
from sign-off's own power and drop checks, with the grid fed as the accelerator feeds the
tile, and takes the layout through sign-off.

Feed points and the share of the limit
--------------------------------------

The accelerator's bumps stand over the tile on a 43.2 x 34.2 um checkerboard, with rows
alternating between VDD and VSS, so each rail has a bump every 43.2 um along a row and
every 68.4 um between its rows. Each bump feeds the M9 straps of its rail under a 15 um
pad, at three points along each strap (``[power]`` in ``signoff/glb_tile.toml``, 60 points
for VDD and 54 for VSS).

The specification's limit of 3% per rail covers the whole supply path on the die. The
tile's analysis already holds the accelerator's M8 and M9 straps drawn over it, from the
bumps down. The drop above the feed points, in the accelerator's own grid between the tiles
and over the router band, is budgeted at 0.5%, so the tile must stay within 2.5% per rail.

Power
-----

Sign-off's power check ran the workload on the final netlist at the typical corner and
added the specification's 2.0 mW for each ``fakeram_256x64`` and 1.6 mW for each
``fakeregfile_128x64`` to their Liberty power:

=============================== ============
Figure                          Run 8
=============================== ============
Total power                     101.0 mW
Macros                          69.7 mW
Sequential                      17.8 mW
Clock                           6.8 mW
Combinational                   6.7 mW
Leakage                         1.6 mW
=============================== ============

That is about 3.6 W/mm2 over the die, and about 26 W/mm2 under each register file
(7.4 mW over 8.36 x 33.6 um).

First grid
----------

The first grid had 1.6 um straps on M8 and M9 at 21.6 um for each rail. On the layout of
run 4 the drop missed the limit::

    fail drop/VDD: 5.1341 % (at most 3), 35.9 mV at u_psum.gen_two_port.gen_bank[2].u_bank.u_macro (136.156, 115.2)
    fail drop/VSS: 4.7054 % (at most 3), 32.9 mV at rebuffer2507 (135.054, 6.48)

Cells right under a bump already dropped 5 to 17 mV (13.5 mV on average), and the drop
grew with the distance from the nearest bump up to 36 mV, so most of it lay in the thin M8
and M9 mesh (0.4 ohm a square on M9) between the bumps. The register files were the worst
points, because their 7.4 mW reach M6 through only one or two M5 straps of each rail.

Sizing
------

M8 and M9 now carry straps of 2.0 um, the widest the kit allows, at 7.2 um for each rail,
which lowers the mesh's resistance about four times. Two further steps were tried and
dropped, because each left the router violations at the pin edge of register file bank 2:

=================================================== ====================== ====
Grid                                                Router violations      Run
=================================================== ====================== ====
M8, M9 2.0 um at 7.2 um; M5 at 2.7 um, M7 at 5.4 um 3 (bank 2, M4 short)   5
As run 5, M7 back at 10.8 um                        3 (bank 2, M4 short)   6
As run 6, M5 back at 5.4 um                         6 (bank 2, M4 short)   7
As run 7, bank 2 clear of the M5 straps             0                      8
=================================================== ====================== ====

The violations of runs 5 to 7 were shorts of a signal's M4 end to the macro's own VDD
stripe, at pins in line with that stripe::

    violation type: Short
        srcs: net:_012889_ net:VDD
        bbox = (132.0240, 99.4560) - (132.0600, 99.4800) on Layer M4

Bank 2 was the only register file with an M5 strap pair within 1 um west of its pins
(0.8 um), and the strap's vias to M6 sat beside the pins. The other banks had at least
1.57 um. The macro script now moves a register file east by whole M5 tracks until the
nearest strap pair west of its pins is 1.5 um away (``FLOW_REGFILE_STRAP_CLEARANCE``), and
reads the strap pattern from the same settings as the grid script. The CI floorplan check
holds the layout to it.

Result
------

=============================== =================== ===================
Figure                          Run 4 (first grid)  Run 8
=============================== =================== ===================
Drop on VDD                     5.13% (35.9 mV)     2.35% (16.5 mV)
Drop on VSS                     4.71% (32.9 mV)     1.83% (12.8 mV)
Worst point                     register file 2     register file 0
=============================== =================== ===================

Both rails were within the tile's 2.5% share, but the worst points were still the register
files, with 0.15% to spare on VDD.

Register file grid
------------------

Run 9 gives the register files a macro grid of their own: M5 straps of 0.12 um at 1.35 um
for each rail over the macro, joined to the macro's M4 stripes and to the core's M6 straps.
The core's M5 straps stop at the register files' 2 um halo. Each register file then
reaches M6 through 42 vias of each rail, where the core straps gave it 7 to 14. The layout
routed clean, with the same pins and strap clearance as run 8.

=============================== =================== =================== ===================
Figure                          Run 4 (first grid)  Run 8               Run 9
=============================== =================== =================== ===================
Drop on VDD                     5.13% (35.9 mV)     2.35% (16.5 mV)     1.84% (12.9 mV)
Drop on VSS                     4.71% (32.9 mV)     1.83% (12.8 mV)     1.50% (10.5 mV)
Worst point                     register file 2     register file 0     memory clock buffer
=============================== =================== =================== ===================

The worst VDD point of run 9 is ``clkbuf_memory_5`` beside register file 1, and the worst
VSS point a clock buffer in the south row, so the register files no longer set the drop.
Both rails keep at least 0.66% of the tile's 2.5% share in hand.

Not checked
-----------

The drop is static. The memories' power is what their Liberty views and the specification
state, so power and drop are estimates. Current density is not judged, because the ASAP7
technology LEF has no current limits.
