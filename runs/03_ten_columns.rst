Run 3: ten columns and the link registers
=========================================

With ``N_COL`` = 10 the netlist grew to 45,076 standard cells and 12,748 flops, and the
outline to 203.2 x 134.7 um of core (205.4 x 136.9 um of die) at 52.0% utilization.
The first pass through global placement failed the floorplan check on the router links::

    FAIL link registers: 269 first and last flops of the router links within 10.0 um of
    their pins; 9 farther, such as drain_data[64] to u_drain.drain_data\[64\]$_DFFE_PP_ 12.3 um

Cause and fix
-------------

The link registers are held in a band under the north edge, so their distance to the
pins comes mostly from the side. The pins are placed once, after the first global
placement without pins, and the second global placement then moves the registers along
the band by up to 12 um. Narrowing the band from 10 to 4 um had already brought the
eight-column tile within 10 um, but not the wider one.

After global placement the flow now places the pins again over the settled registers and
moves each link register under its own pin, two rows below the north edge, where detailed
placement settles it.

===================================== ============ ============
Figure                                Before       After
===================================== ============ ============
Link registers checked                278          269
Farther than 10 um from their pin     9            0
===================================== ============ ============

Placement and clock tree
------------------------

Setup was met at placement with ideal clocks, and after the clock tree::

    worst slack max 17.20        (placement)
    worst slack min -7.02
    [INFO CTS-0901]  Latency 266.0 - 280.5 ps, skew 14.6 ps, largest slew at a register 37.8 ps
    [INFO RSZ-0032] Inserted 2611 hold buffers.
    worst slack max 19.51        (clock tree, after repair)
    worst slack min 9.94

At placement the worst path runs from ``gen_col[1].u_col.products[1][1]`` through the
4-way reduction to ``gen_col[1].u_col.sum[13]`` (+17 ps). After the clock tree it runs
from ``gen_col[5].u_col.weight_operand[25]`` through the 8x8 multiplier to
``gen_col[5].u_col.products[3][14]`` (+20 ps). The insertion delay of 266 to 281 ps and
the skew of 15 ps are within the targets of 300 and 60 ps.

Not checked
-----------

These figures use placement parasitics and the memories' typical views, so they are
estimates. The routed database of this run was not made, because routing is still open
(run 2).
