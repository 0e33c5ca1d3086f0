Tile interface
==============

``glb_tile`` is one tile of the accelerator's mesh. It receives input
activations, weights and partial sums from the mesh router over the fill link,
runs a 3x3 convolution (stride 1) of up to 32 input channels on ``N_COL``
output channels, and returns the updated partial sums over the drain link. You
program a job over the AHB-Lite port. This page gives everything that can be
seen at the ports and registers. The internal design is in
:doc:`specification`.

Ports
-----

============== ===== ===== ======== =============================================
Port           Dir   Width Clock    Function
============== ===== ===== ======== =============================================
core_clk       in    1              core clock, 943 ps
core_rst_n     in    1     async    core reset, active low
fill_valid     in    1     core     fill beat offered
fill_ready     out   1     core     fill beat accepted when both are high
fill_tag       in    2     core     0 input, 1 weight, 2 partial sum, 3 reserved
fill_data      in    128   core     half of a line
drain_valid    out   1     core     drain beat offered
drain_ready    in    1     core     drain beat accepted when both are high
drain_data     out   128   core     half of a partial-sum line
fab_clk        in    1              fabric clock, 2.5 ns
fab_rst_n      in    1     async    fabric reset, active low
ahb_hsel       in    1     fabric   AHB-Lite slave select
ahb_haddr      in    12    fabric   byte address in the 4 KiB window
ahb_htrans     in    2     fabric   transfer type
ahb_hwrite     in    1     fabric   write when high
ahb_hsize      in    3     fabric   transfer size, only 2 (word) is legal
ahb_hwdata     in    32    fabric   write data
ahb_hready     in    1     fabric   previous transfer complete
ahb_hreadyout  out   1     fabric   this slave's transfer complete
ahb_hresp      out   1     fabric   0 OKAY, 1 ERROR
ahb_hrdata     out   32    fabric   read data
scan_en        in    1              scan shift enable, 0 in functional mode
scan_mode      in    1              scan test mode, 0 in functional mode
scan_in        in    8     shift    scan chain inputs
scan_out       out   8     shift    scan chain outputs
============== ===== ===== ======== =============================================

``N_COL`` is a parameter of ``glb_tile``, from 6 to 10. The delivered tile
has ``N_COL`` = 10. A line holds the data of 8 columns, so a weight tap and a
partial-sum pixel take ``L`` lines, where ``L`` = 1 for ``N_COL`` up to 8 and
``L`` = 2 above.

The two clocks are asynchronous to each other. The fabric clock may stop
while the core runs a job, but not while a reset is asserted. ``core_clk`` may
stop while no job runs and neither reset is asserted. A core-register read
then waits until it runs again. Both links are
registered at the pins. A signal named in this page changes only after a
rising edge of its clock, in reset too.

Lines and beats
---------------

The tile stores data in lines of 256 bits. A line travels as two 128-bit
beats on either link, the low half (bits 127:0) first. A line is divided into
eight 32-bit slices, slice ``k`` being bits ``32k+31:32k``. Byte ``j`` of a
slice is bits ``8j+7:8j`` of it. Activations and weights are signed 8-bit
integers, and partial sums are signed 32-bit integers in two's complement.

The job computes, for every output pixel ``(y, x)`` with ``0 <= y < H`` and
``0 <= x < W`` and every column ``c < N_COL``::

    out[y][x][c] = psum[y][x][c]
                 + sum over g < G, m < 4, r < 3, s < 3 of
                   in[y+r][x+s][4g+m] * wt[c][4g+m][r][s]

modulo 2^32. The input image has ``H+2`` rows of ``W+2`` pixels (the host
pads it), and ``C = 4G`` channels.

================= ===================================== =====================================
Line              Order on the fill link                Content of slice ``k``
================= ===================================== =====================================
Weight (tag 1)    tap ``t = 3(3g + r) + s`` for g, r,   bytes ``m`` = ``wt[8j+k][4g+m][r][s]``
                  s, and line ``j < L`` of each tap
Input (tag 0)     input row by row, pixel by pixel      bytes ``m`` = ``in[row][col][4k+m]``,
                                                        for ``k < G``
Partial sum       output row by row, pixel by pixel,    ``psum[y][x][8j+k]``
(tag 2)           and line ``j < L`` of each pixel
================= ===================================== =====================================

Slices of weight lines for columns ``8j+k >= N_COL``, and slices
``k >= G`` of an input line, are ignored. Slices of partial-sum lines for
columns ``8j+k >= N_COL`` are returned on the drain link as they were
filled.

Fill link
---------

A beat is accepted at a rising edge of ``core_clk`` at which ``fill_valid``
and ``fill_ready`` are both high. ``fill_ready`` does not depend on
``fill_valid`` in the same cycle. Once offered, a beat need not be held: the
router may withdraw it or change it while ``fill_ready`` is low.

The beats of each tag pair up into lines by themselves: the first beat with a
tag after reset is a low half, the next beat with that tag is the high half
of the same line, and so on. Beats of different tags may therefore
interleave. A line becomes available to the tile when its high half is
accepted.

A beat with tag 3 is accepted, discarded, and sets ``STATUS.TAG_ERROR``. It
does not change the pairing of the other tags.

The three buffets hold 256 input lines, 256 weight lines and 128 partial-sum
lines. A beat whose buffet has no free line waits in the fill link's two
registers, so the tile accepts at most two beats beyond its free lines, and it
holds every beat behind it, because the link is one ordered stream.
``fill_ready`` can also be low for a few cycles while a buffet's banks are
busy with reads, so the link may hold before the buffet is full, but every
line that fits is taken in the end. To avoid a deadlock the router must send
the lines of a job in this order:

#. the ``9GL`` weight lines,
#. the partial-sum lines of output row 0, then input rows 0, 1 and 2,
#. for each output row ``y`` from 1 to ``H-1``: the partial-sum lines of row
   ``y``, then input row ``y+2``.

Input row ``y+2`` may also come before the partial-sum lines of row ``y``.
Where beats of different tags interleave, the lines must still begin, and end,
in this order.

A job may be filled before it is started, in whole or in part, and the lines
of the next job may follow the lines of the current one in the same order.
With ``WL <= 32`` the order never needs more than four input rows and three
partial-sum rows in the buffets at once, which the capacities allow.

Drain link
----------

``drain_valid`` and ``drain_data`` are registered. A beat is transferred at a
rising edge of ``core_clk`` at which ``drain_valid`` and ``drain_ready`` are
both high. While ``drain_valid`` is high and ``drain_ready`` is low, the beat
is held unchanged. ``drain_data`` is not defined while ``drain_valid`` is low.

The tile returns ``out[y][x]`` as ``L`` lines for each output pixel (line
``j`` holding columns ``8j`` to ``8j+7`` in the layout of a partial-sum line),
row by row and pixel by pixel, in ``2HWL`` beats. The router may hold ``drain_ready`` low
for any time. The tile then stops and resumes without loss.

Link timing
-----------

The router needs only the order of the lines, and most cycle counts on the
links are left to the implementation. The tile does fix two of them, which
follow from the read pipeline, the credits and the shrink rule in
:doc:`specification`: the cycles that weight reads take from the fill link at
the start of a job, and the cycle at which room freed in a full partial-sum
buffet reaches the fill link, measured against the drain link.

A weight read issues in the cycle after the edge at which its line is counted
(the edge that moves the line's high half from the fill link's registers into
the bank, one edge after the pins take it), as long as its column group has an
L0 credit. In that cycle it takes the banks of its column group (all four for
group 0, bank 0 for group 1), and the low half of the next line, which is due
in the same cycle, waits one cycle (see Where requests meet below). If you
write START while the tile is idle and holds no line of another job, and, once
a STATUS read shows BUSY, offer the job's weight beats in every cycle,
``fill_ready`` is low in exactly ``8L`` cycles between the first and the last
weight beat, or 7 for ``G`` = 1 with ``L`` = 1. That is one cycle
for each of the first ``8L`` lines, which the 8 L0 credits of each column group
allow. No credit returns in that time, because the columns wait for the input
lines, which follow the weights.

The partial-sum stream frees the ``WL`` lines of output row ``y`` with one
shrink, right after the drain read of the row's last line (line ``L-1`` of
pixel ``W-1``) in pass 0 of row ``y+1``. Counted in ``core_clk`` cycles from
that read:

===== ============================================ ==========================================
Cycle Partial-sum buffet and fill link             Drain path
===== ============================================ ==========================================
0                                                  drain read of the row's last line issues
1     shrink checked                               bank address and enable
2     shrink issues                                SRAM access into the read register
3     a partial-sum half that waits for room is    line written into the drain line buffer
      taken
4     ``fill_ready`` high                          low half loaded into the link register
5                                                  ``drain_valid`` shows the low half
===== ============================================ ==========================================

An update write can delay the waiting half, and ``fill_ready``, by up to
``L`` cycles, and older lines in the drain line buffer can delay the drain
beat. So if the partial-sum buffet is full when the
drain read of a row's last line issues, and the link holds at a partial-sum
beat, ``fill_ready`` stays low at least until the cycle before ``drain_valid``
first shows the low half of that line. This holds for rows 0 to ``H-2`` whenever ``drain_valid`` was low
in the cycle before the row's first beat and ``drain_ready`` has been high
since, because each drain read of pass 0 follows a read+update, so no two
come in consecutive cycles and no older line waits in the line buffer. The
drain reads of the last row come back to back, and its lines queue there.

Registers
---------

The registers are 32 bits wide. ``ID`` is in the fabric domain, and the
others are in the core domain. Every field not listed reads 0, and writes to
it are ignored.

======= ============ ====== ==================================================
Offset  Name         Access Content
======= ============ ====== ==================================================
0x000   ID           RO     ``0x474Crrnn``, where ``rr`` is the revision and
                            ``nn`` is ``N_COL`` in binary
0x004   CTRL         WO     bit 0 START. Reads return 0.
0x008   STATUS       RO/W1C bit 0 BUSY (RO), bit 1 DONE, bit 2 TAG_ERROR,
                            bit 3 SHAPE_ERROR, bit 4 DRAIN_STALL (revision 2
                            only)
0x00C   SHAPE        RW     bits 5:0 ``W`` (1 to ``32/L``), bits 15:8 ``H``
                            (1 to 255), bits 19:16 ``G`` (1 to 8)
0x010   CYCLES       RO     core cycles for which BUSY was set in the last job
0x014   MAC_CYCLES   RO     core cycles of the last job in which the columns
                            started a multiply-accumulate
======= ============ ====== ==================================================

Writing 1 to ``CTRL.START`` while BUSY is clear and SHAPE is legal starts a
job: BUSY is set, DONE is cleared, CYCLES and MAC_CYCLES restart from 0, and
the job takes its shape from SHAPE at that moment. With an illegal SHAPE (any
field out of its range) the write sets SHAPE_ERROR and starts nothing. While
BUSY is set, START is ignored and SHAPE is not checked. CYCLES and MAC_CYCLES
count while the job runs and can be read at any time. TAG_ERROR is set within
12 ``core_clk`` cycles of the tag-3 beat's acceptance. BUSY clears and DONE is set in the cycle after
the last drain beat of the job has been transferred. At that point the job has
freed every line it used in the three buffets.

DONE, TAG_ERROR and SHAPE_ERROR are cleared by writing 1 to them. All core
registers reset to 0.

DRAIN_STALL records that the router held a drain beat back. It is set by every
rising edge of ``core_clk`` at which ``drain_valid`` is high and ``drain_ready``
is low, and a beat that is taken at the edge where it is first offered never
sets it. It is set within 2 ``core_clk`` cycles of that edge, so a STATUS read
that the core executes 2 or more cycles later returns it set, unless a write of
1 has cleared it since. Writing 1 to it clears it, and the core reset clears it
as well. A fabric reset and a START leave it unchanged, so it gathers the stalls
of every job since it was last cleared. While the router keeps ``drain_ready``
low under a waiting beat, every edge sets the bit again, so a clearing write
takes effect only once the beat has been taken.

Revisions
---------

Bits 15:8 of ``ID`` give the part's revision. Revision 2 adds
``STATUS.DRAIN_STALL`` and changes nothing else at the ports.

========================= ============== ========= ==================================
Part                      ``ID``         Revision  ``STATUS`` bits
========================= ============== ========= ==================================
``glb_tile``              ``0x474C01nn`` 1         3:0
``glb_tile``, kit update  ``0x474C01nn`` 1         3:0
``glb_tile_1200``         ``0x474C01nn`` 1         3:0
``glb_tile_1200`` rev. 2  ``0x474C02nn`` 2         4:0, bit 4 DRAIN_STALL
``glb_tile_wide``         ``0x474C01nn`` 1         3:0
========================= ============== ========= ==================================

``glb_tile_wide`` is a derivative of revision 1 for the accelerator's next part, with
two 256x128 memories in each of the input and weight buffets in place of four 256x64
(:doc:`specification`, Wide derivative). Its ports, pins, registers, reset values,
``ID`` and port budgets are those of ``glb_tile``, and every page of this
document applies to it unchanged. Software sees no difference and cannot tell it from
``glb_tile`` by any register, so ``ID`` stays ``0x474C01nn``.

Revision 2 of the 1.2 GHz grade is made from revision 1's base layers by a
metal-only change (:doc:`eco`). Its RTL is a patch to a copy of the sources, and
every other part is built from the unchanged sources. Software that needs DRAIN_STALL must read
``ID`` first, because in revision 1 bit 4 of STATUS always reads 0.

AHB-Lite port
-------------

A transfer starts when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are
high at a rising edge of ``fab_clk``. IDLE and BUSY transfer types get a
zero-wait OKAY and have no effect. The response is one of these:

* OKAY with no wait state, for a legal write while the crossing has room (it
  holds four accesses), and for a read of ``ID``.
* OKAY after wait states, for a legal write while the crossing is full, and
  for a read of a core register. A read waits until the core has executed it,
  which takes at most 8 ``fab_clk`` cycles while ``core_clk`` runs.
* ERROR (two cycles, ``ahb_hreadyout`` low then high, ``ahb_hresp`` high in
  both), for ``ahb_hsize`` other than 2, an address with bits 1:0 not zero, an
  offset not in the table above, a write to ``ID``, ``CYCLES`` or
  ``MAC_CYCLES``, and any access to a core register while the core is in
  reset. A write to ``STATUS`` is legal (BUSY ignores it), and so is a read of
  ``CTRL``.

``ahb_hrdata`` is valid in the last cycle of an OKAY read and is 0 otherwise.
When no transfer is in its data phase (``ahb_hsel`` low or an IDLE or BUSY
transfer before it), ``ahb_hreadyout`` is high and ``ahb_hresp`` is OKAY.
The slave does not distinguish SEQ from NONSEQ, so ``ahb_htrans[0]`` is not
read.

Accesses to core registers are executed in the core domain in the order in
which they were issued, writes and reads alike. A read returns the value
after every earlier write has taken effect. A write completes on the bus
before it takes effect in the core, so a read that follows it is the way to
know that it has. While ``core_clk`` runs, the core executes a write within 8
``fab_clk`` cycles of its completion on the bus, and every access leaves the
crossing within 8 ``fab_clk`` cycles of its completion.

Resets
------

Each reset pin is synchronized on both edges, by two flops in every clock
domain that it resets, so the tile acts on a reset only at edges of its own
clocks and no output changes between them. Either reset may be asserted alone,
at any time, also in the middle of traffic on all ports.

A reset must stay low for at least 4 ``fab_clk`` cycles (10 ns), and both
clocks must run while either reset is low. Both sides of the crossing are
reset by either pin, and the fabric side must have entered reset before the
core side leaves it, or the two sides could disagree on the FIFO pointers.

Edges below are counted in the clock of the port. Edge 1 is the first rising
edge that samples the pin low (or high, at the release). When the pin changes
within 50 ps of an edge, in the synchronizer's setup and hold window, edge 1
can be the edge after it.

================ ======================================== ========================================
Port or state    ``core_rst_n`` low                       ``fab_rst_n`` low
================ ======================================== ========================================
fill_ready       low from edge 2 of ``core_clk`` to the   unchanged
                 release, high again within 4 cycles of
                 the release
drain_valid      low from edge 2 of ``core_clk`` to the   unchanged
                 release
fill and drain   reset at edge 3, buffets emptied,        unchanged, a job in progress continues
state            half-lines discarded, the job ends
                 without DONE
core registers   reset to 0 at edge 3                     unchanged
crossing         flushed, accesses not yet executed are   flushed, accesses not yet executed are
                 lost                                     lost
AHB port         ERROR for core registers from edge 3 of  idle from edge 2 of ``fab_clk``
                 ``fab_clk`` at the latest (either        (``ahb_hreadyout`` high, ``ahb_hresp``
                 response at edges 1 and 2) until the     OKAY, ``ahb_hrdata`` 0), transfers
                 release has crossed, at most 4           ignored until 2 to 3 ``fab_clk`` cycles
                 ``fab_clk`` cycles after the release. A  after the release
                 transfer in progress ends with ERROR.
                 ``ID`` reads OKAY.
================ ======================================== ========================================

A fill beat taken at edge 1 or 2 of a core reset is discarded with the rest of
the buffets' contents, and a drain beat transferred there belongs to the job
that the reset ends. No beat is taken or offered at edge 3 or later until the
release. A transfer whose address phase falls in the 2 to 3 ``fab_clk`` cycles
after the fabric release gets a zero-wait OKAY with ``ahb_hrdata`` 0 and has
no effect. ``scan_out`` carries no function outside scan shift. After a core
reset the router must start again with the first beat of a line for every
tag.

With ``scan_mode`` high the synchronizers are bypassed, and each reset pin
acts on its domain directly, at its assertion and at its release.

Where requests meet
-------------------

================================================ =============================================
Requests                                         Outcome
================================================ =============================================
A fill and a read of the same single-port bank   The read goes first. The fill waits, and
in one cycle                                     ``fill_ready`` may drop.
A fill of a partial-sum line and an update       The update goes first.
write in one cycle
A read of a line that has an outstanding         The read waits until the update is written,
update                                           then returns the updated line.
A shrink that frees a line with an outstanding   The shrink waits until the update is written.
update
A shrink and updates of lines that stay          Neither waits for the other.
A read of an offset beyond the filled lines      The read waits for the fill.
A fill of a full buffet                          The fill waits for a shrink.
AHB write, then read of the same register        The read returns the written value.
START written while a job runs                   Ignored.
A STATUS bit set in the cycle in which a write   The bit stays set.
of 1 clears it
Two accesses in flight from AHB                  Executed in issue order.
================================================ =============================================

The order in which lines of different buffets are filled, read or drained,
beyond what the fill order above requires, is free.
