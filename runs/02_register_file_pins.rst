Run 2: detailed routing at the register file pins
=================================================

The clock-tree database of run 1 was routed to see what the later stages face. Global
routing finished with two edges one track over, but detailed routing stopped with router
violations::

    [WARNING DRT-9910] 823 violations are left after 5 rounds; this layout does not close.

Nearly all of them sit in three narrow strips, each at the west edge of a partial-sum
register file (banks 1, 2 and 3, at x = 76.8, 122.3 and 167.7 um, y = 92 to 118 um)::

    violation type: Lef58EolKeepOut
        srcs: net:_10533_ net:VSS
        bbox = (76.8360, 92.5440) - (76.8720, 92.5440) on Layer M4

Cause
-----

Each ``fakeregfile_128x64`` brings 211 pins out on its west edge, 0.144 um apart (three
M4 tracks), and its own VDD and VSS stripes on M4 begin 0.048 um inside that edge. The
router ends the M4 wires into the pins within the end-of-line keep-out of those stripes.
The RAM banks, whose pins are twice as far apart, route clean, and so does register file
bank 0. Why bank 0 routes clean is not yet understood.

Attempt
-------

The halo on the pin edge of the register files was widened from 2 to 5 um, so that the
pin escapes have the edge to themselves. Rows are now cut by the flow's own script, which
allows a halo for each side.

============================== ========== ==========
Figure                         2 um halo  5 um halo
============================== ========== ==========
Router violations              823        895
Metal spacing                  406        417
End-of-line keep-out (Lef)     210        246
Shorts                         192        211
============================== ========== ==========

The wider halo did not help, and routing stays open. The ``route`` target now counts the
router's violations and fails on any, rather than passing the database on. The next
attempts are to put each register file's pins on the M5 track grid, and to compare its
placement and grid with bank 0.
