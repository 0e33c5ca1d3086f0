Run 4: register file pins between the M5 tracks
================================================

Run 2 left detailed routing open with 823 to 895 violations at the west pin edge of
partial-sum banks 1 to 3, while bank 0 routed clean. This run found the cause, moved the
register files accordingly and took the ten-column tile through detailed routing, metal
fill and GDS.

Cause
-----

The four register files of run 2 differed in one respect only: where the vertical M5 tracks
cross their pin column. Each pin of ``fakeregfile_128x64`` is a 0.024 um square of M4 at the
west edge, inside the macro's M3 obstruction, and the M5 tracks are 0.048 um apart
(origin 0.012 um). Orientation, halo, rows and the M4 track alignment were the same for
all four.

============ ========== ====================================== ==============
Bank (run 2) x (um)     M5 track from the pin column's centre  Router result
============ ========== ====================================== ==============
0            31.374     18 nm either side, none over the pin   clean
1            76.788     12 nm, at the pin's east edge          failed
2            122.256    0 nm, through the centre               failed
3            167.670    6 nm, over the pin                     failed
============ ========== ====================================== ==============

Where a track crosses the pin, the router drops a V4 via onto every pin of the bank, so
that 211 M5 stubs and their V5 cuts stand on one track 0.144 um apart. A first attempt in
this run put every bank's pins on a track centre, and all four banks then failed with
1,339 violations (295 M4 shorts, 192 M4 end-of-line keep-outs, V5 cut shorts on the pin
track)::

    violation type: Cut Short
        srcs: net:_012857_ net:_012859_
        bbox = (86.5440, 103.9360) - (86.5680, 103.9680) on Layer V5

Fix
---

The macro script now reads the M5 track grid and the pin geometry from the database and
moves each register file east by less than one track pitch, so that its pin column lies
midway between two M5 tracks. Each pin is then reached on its own M4 track from the west,
and its via to M5 stands in the halo. A second build with the pins 18 nm from a track, as
bank 0 of run 2 had them, also routed clean. The floorplan check in CI holds the
register files to the midway position, and its known bad layout breaks that rule.

==================================== ================ ================ =================
Figure                               Run 2 (N_COL 8)  Pins on a track  Pins midway
==================================== ================ ================ =================
Router violations                    895              1,339            0
Global route, edges over capacity    1                6                2
Antenna violations                   not run          not run          0
==================================== ================ ================ =================

Global routing ended with two gcell edges over their adjusted capacity, both with free
tracks, and the tightest area at 96% of what detailed routing can fill. The clock tree of
this run gave 263.4 to 281.4 ps of insertion and 18.0 ps of skew with placement
parasitics. Repair inserted 2,616 hold buffers after the tree and 1,301 after global
routing.

Not checked
-----------

ASAP7 has no antenna rules, so the antenna check passing shows only that none apply. The
platform has no metal fill rules, so the fill step copies the routed database. Timing,
power and drop on this layout are in the later records.
