Run 1: first synthesis and placement at eight columns
=====================================================

The first RTL that elaborated was synthesized at ``N_COL`` = 8 and taken through
detailed placement and the clock tree. Its figures set the outline and were the basis
for choosing ``N_COL``.

Synthesis
---------

Synthesis reads the slow corner (0.63 V, 100 C) of all three threshold flavours and
keeps every register under its RTL name. The same RTL was synthesized again at 8 and
at 10 columns once the sequencer and drain had settled.

================================ =========== =========== ===========
Figure                           First RTL   Later RTL   Later RTL
================================ =========== =========== ===========
``N_COL``                        8           8           10
Standard cells                   37,135      38,599      45,076
Cells without buffers and ties   37,125      38,589      45,052
Flops                            10,459      10,782      12,748
Clock gates                      17          17          21
LVT area (um2)                   397         255         379
RVT area (um2)                   4,860       5,169       6,064
SLVT area (um2)                  124         129         111
SLVT share of cells              4.4%        4.0%        2.9%
Standard cell area (um2)         5,382       5,552       6,554
================================ =========== =========== ===========

The estimate of synthesis missed the 943 ps clock by 78 to 107 ps on the
multiplier stage of the columns::

    Note: [FLOW-040] 38611 cells, 10782 of them registers, area 12156.7; the clock of 943 ps
    is missed by 78 ps, at core_clk, by an estimate of the layout ... with their trees the
    slack comes to -6 ps

Placement
---------

The outline came out at 193.5 x 128.3 um of core (195.6 x 130.4 um of die) for 51.9%
utilization with scan flops and macros. At that width the four bank pairs leave only
12.8 um of the south row to the west band, so the macro script shifted the pairs west and
the west band sits above the south row. Placement met setup with ideal clocks::

    worst slack max 34.11
    worst slack min -7.20
    core_clk period_min = 932.21 fmax = 1072.72

The worst path starts at ``gen_col[4].u_col.products[1][1]`` and ends at
``gen_col[4].u_col.sum[16]`` with +34 ps. Between them lies the 4-way reduction of the
column's products into its sum register, a chain of about twenty full adders and majority
cells, 770 ps of the period. The next endpoints are the same stage in other columns and
the multiplier stage before it:

======================================= ========
Endpoint                                Slack
======================================= ========
``gen_col[4].u_col.sum[16]``            +34 ps
``gen_col[4].u_col.sum[17]``            +40 ps
``gen_col[4].u_col.sum[15]``            +45 ps
``gen_col[5].u_col.products[0][14]``    +45 ps
``gen_col[1].u_col.sum[16]``            +45 ps
``gen_col[7].u_col.sum[16]``            +49 ps
======================================= ========

The fabric clock has 600 ps to spare, and the crossings and reset wires use a third of
their 943 ps bound.

Clock tree
----------

The tree was built with LVT buffers, the memory clock pins off the tree and hung on
their bank's register leaf afterwards, and the constraints read again so that port
budgets count from the mean clock arrival::

    [INFO CTS-0901]  Latency 257.8 - 272.6 ps, skew 14.8 ps, largest slew at a register 47.2 ps
    [INFO RSZ-0046] Found 1566 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 2757 hold buffers.

After repair the worst setup slack was +16.8 ps (``gen_col[0].u_col.products[0][0]`` to
``gen_col[0].u_col.sum[16]``) and the worst hold slack +10 ps, the repair margin. These
figures use placement parasitics, and every path into or out of a memory rests on its
typical-only view with the 10% derate, so they are estimates.

Not checked
-----------

Routing, extraction, the power grid's drop and sign-off timing were not run on this
placement.
