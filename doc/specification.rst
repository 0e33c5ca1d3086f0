Specification
=============

``glb_tile`` is a global buffer of three buffets in 12 SRAM macros, feeding
an array of ``N_COL`` multiply-accumulate columns of four INT8 lanes each. It
runs at 1.06 GHz (943 ps) on ASAP7 and is one flat level. A second speed grade,
``glb_tile_1200``, is the same RTL at 1.2 GHz (833 ps), implemented on the kit's late
update in the same outline and with the same pins, so that the accelerator's faster part
can place it in the same slot (:doc:`integration`). The ports, the data
formats and the registers are in :doc:`interface`. The buffet semantics (fill
at the tail, read at an offset from the head, read+update, shrink) follow the
buffer-management chapter of the reference on efficient processing of deep
neural networks (section 5.8.3, explicit decoupled data orchestration) and the
buffets paper in ASPLOS 2019 that it cites.

Dataflow
--------

A job is a 3x3 convolution with stride 1 of ``C = 4G`` input channels
(``G`` from 1 to 8) onto ``N_COL`` output channels, over ``H`` output rows of
``W`` pixels. Column ``c`` computes output channel ``c``. Lane ``m`` of every
column multiplies input channel ``4g+m`` while channel group ``g`` is
processed. An input line holds the 32 channels of one pixel, group ``g`` in slice
``g``. An L0 input entry is one 32-bit slice of an input line (four channels
of one pixel), and an L0 weight entry is one slice of a weight line (four
weights of one tap for one column). Every global read carries its slice
select and writes exactly one entry into each L0 buffet that it serves, for
one credit, so a read never needs more room than its credit guarantees.

The work of an output row is split into ``3G`` passes, one for each channel
group ``g`` and filter row ``r`` (``p = 3g + r``). In a pass the columns step
through the ``W`` pixels of the row, and for each pixel through the three taps
``s`` of the filter row, one tap a cycle. Each cycle a column reads one L0
input entry and one L0 weight entry, forms four products and adds their sum
into its accumulator. After the third tap the column adds its accumulator into
the pixel's partial sum with a read+update of the partial-sum buffet.

A pass therefore reads ``W+2`` input entries (pixels 0 to ``W+1`` of input
row ``y+r``, slice ``g``) and 3 weight entries (taps ``s`` = 0, 1, 2 of
filter row ``r`` in group ``g``). The L0 input buffet holds a window of three
entries per pixel (offsets 0, 1 and 2) that slides by one entry after each
pixel. The L0 weight buffet holds the same three entries for the whole pass.

One weight line carries one tap for 8 columns, so one global read fans out
to 32 multipliers (each column takes its own slice). One partial-sum line
carries the sums of 8 columns at one pixel, and partial-sum bank ``b`` holds
the sums of columns ``2b`` and ``2b+1`` of that line. With ``N_COL`` = 10 a tap
and a pixel take ``L`` = 2 lines: line ``j`` serves the column group of
columns ``8j`` to ``8j+7`` (group 1 holds columns 8 and 9).

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - Unit
     - Module
     - Content
   * - Fill
     - ``glb_fill``
     - link register, tag decode, half-line pairing, hand-off to the target buffet, back-pressure
   * - Global buffet (x3)
     - ``glb_buffet``
     - four banks, head, occupancy, fill and read ports, read register, and its scoreboard
   * - Scoreboard
     - ``glb_scoreboard``
     - the one-cycle hazard check of each command
   * - SRAM wrappers
     - ``sram_sp_256x64``, ``sram_1r1w_128x64``
     - the only modules that instance ``fakeram_256x64`` and ``fakeregfile_128x64``
   * - Column (x ``N_COL``)
     - ``pe_column``
     - L0 input and L0 weight buffets, four multipliers, the reduction, the INT32 accumulator, its slice of the partial-sum staging and update adder
   * - L0 buffet (x 2 per column)
     - ``l0_buffet``
     - 8 entries of 32 bits
   * - Sequencer
     - ``glb_sequencer``
     - core registers, the loop nests of the four command streams, L0 and destination counters
   * - Drain
     - ``glb_drain``
     - three-line buffer, line to two beats, link register
   * - AHB slave
     - ``glb_ahb``
     - AHB-Lite protocol and ``ID`` in the fabric domain
   * - Crossing
     - ``glb_cdc``
     - asynchronous command FIFO and response handshake
   * - Primitives
     - ``clock_gate``, ``sync_2ff``, ``reset_sync``
     - ICG cell, synchronizer flops, reset synchronizer

Buffets and scoreboard
----------------------

Each global buffet is a circular buffer of lines with a head pointer and an
occupancy count. Entry ``(head + o) mod capacity`` is at offset ``o``. The
input and weight buffets have 256 lines in four single-port ``fakeram_256x64``
banks, the partial-sum buffet has 128 lines in four 1R1W
``fakeregfile_128x64`` banks. Bank ``b`` holds bits ``64b+63:64b`` of every
line.

The scoreboard of a buffet takes one command a cycle from the buffet's command
stream, in order. A command that can't issue holds its stream. The rules:

* A fill half waits while the occupancy equals the capacity. The low half is
  written at the tail entry, and the line is counted at the edge that loads
  its high half into the bank's write register, one edge before the bank
  write. Counting it at the bank write lets the next line's low half take the
  same tail entry.
* A read of offset ``o`` waits while ``o`` >= occupancy, while entry
  ``head+o`` has an outstanding update, or while its destination has no
  credit.
* A read+update also waits while the update table is full. It enters the
  entry into the table, which has 8 slots.
* A shrink of ``n`` waits while ``n`` > occupancy, or while an outstanding
  update lies in the ``n`` entries it frees. It never waits on updates of
  entries that stay.
* An update writes the line at the oldest table entry and frees its slot.
  Updates arrive in the order of their read+updates.

Each destination has a credit counter, which holds its free entries minus the
reads in flight to it. A read takes a credit when it issues, and the
destination returns credits when it frees entries. The read pipeline
therefore never stalls, and no destination is written while full.

=================== ============ ======= ====================================
Destination         Buffet       Credits Returned when
=================== ============ ======= ====================================
L0 input buffets    input        8       a column command shrinks them
L0 weight buffets   weight       8       a column command shrinks them
Partial-sum staging partial sum  4       the update of that line is written
Drain line buffer   partial sum  3       the line's second beat moves into
                                         the link register
=================== ============ ======= ====================================

The columns run in lockstep, so one counter serves all L0 input buffets, and
one counter for each column group serves its L0 weight buffets and its
staging.

The check reads only registered state (occupancy, head, table, credits) and
the registered command, and its decision is registered, so it costs exactly
one cycle and reads and read+updates can issue back to back. A shrink is
checked in the cycle before it issues, and the command after a shrink is
checked again in its own cycle. A read that issues in cycle 0 and is followed
by a shrink and another read therefore lets the shrink issue in cycle 2 and
the read in cycle 4, so each shrink costs two cycles more than a command that
issues back to back. A fill half and a read can't
use a single-port bank in the same cycle: the read goes first and the fill
waits. On the partial-sum banks, update writes go before fill writes on the
write port.

The ordering rules were model-checked before the RTL was written. The models
and their results are in :doc:`scoreboard_model`. They also give the capacity
that the fill order needs: the partial-sum buffet must hold two output rows
(``2WL <= 128``), the input buffet three input rows (``3(W+2) <= 256``), and
the weight buffet all weights of a job (``9GL <= 256``). The SHAPE limit
``WL <= 32`` meets all three.

Command streams
---------------

The sequencer runs four command streams from the job's shape. Each is a loop
nest with its own output register, and each stalls on its own.

Input stream (input buffet)::

    for y, for g, for r: for x in 0 .. W+1: read  r(W+2) + x, slice g -> L0 input
                         (after the last pass of row y) shrink W+2, or 3(W+2) after row H-1

Weight stream (weight buffet)::

    for y, for g, for r: for s in 0 .. 2, for j in 0 .. L-1:
        read  (3(3g + r) + s)L + j -> L0 weight of group j
    (after the last row) shrink 9GL

Partial-sum stream (partial-sum buffet)::

    for y, for p in 0 .. 3G-1, for x in 0 .. W-1, for j in 0 .. L-1:
        p = 0 and y > 0:  read+update (W + x)L + j, then read xL + j -> drain
        otherwise:        read+update xL + j -> staging of group j
        (after pass 0 of a row y > 0) shrink WL
    (after the last row) for x, for j: read xL + j -> drain, then shrink WL

Column stream (all columns)::

    for y, for g, for r, for x in 0 .. W-1, for s in 0 .. 2:
        input offset s, weight offset s, first = (s = 0), last = (s = 2)
        input shrink  = 1 after s = 2, or 3 when x = W-1
        weight shrink = 3 after s = 2 when x = W-1

A column command issues when its input and weight offsets are below the
number of entries written into the L0 buffets of every group (counted by the
sequencer) and, for a last tap, when a read+update has been issued in every
group for a line that no earlier last tap has claimed. That line reaches the
staging 4 cycles after its read+update issues (5 cycles in the second column
group), before the last tap's
accumulator needs it, and counting from the issue shortens the staging credit
loop from 12 to 9 cycles. The updates of a pixel's
``L`` lines reach the partial-sum buffet in consecutive cycles, line 0 first,
because the buffet writes one line a cycle. The shrink takes effect after the read, so the sliding window
costs no cycle, and an L0 buffet accepts one command and one fill in the same
cycle.

The drain reads of row ``y-1`` run during pass 0 of row ``y``, between the
read+updates of the new row, so the drain overlaps the computation. The lines
of row ``y`` sit at offsets ``W`` to ``2W-1`` until row ``y-1`` is shrunk.

The job ends when every stream has finished, the update table is empty and
the last drain beat has left.

Pipelines
---------

Global read to the L0 buffets, with no bank conflict:

===== ===========================================================
Cycle Step
===== ===========================================================
0     hazard check and issue (registered)
1     bank address and enable from flops beside the bank
2     SRAM access (218 ps typical, 240 ps with the 10% derate) into
      the read register beside the bank
3     slice select into the distribution register beside the columns
4     written into the L0 buffets
===== ===========================================================

That is 5 cycles against the required 7, which leaves 2 cycles for a second
distribution stage if placement needs one. Weight and partial-sum reads for
columns 0 to 7 skip step 3 and arrive in 4 cycles, because each of these
columns takes its slice straight from the read register of the bank beneath
or above it. Reads for the second column group take their slices from bank 0
at the west end of the array, so they pass through a distribution register of
their own and arrive in 5 cycles. The credit loop (a shrink returns a
credit, the next read issues, its data is written and can be read) is at most
7 cycles with that stage.

Column, for a command in cycle ``t``:

====== ==================================================================
Cycle  Step
====== ==================================================================
t      L0 read into the operand registers, shrink applied
t+1    four 8x8 signed products into the product registers
t+2    4-way reduction into the sum register (18 bits)
t+3    accumulator: the sum on the first tap, else accumulator plus sum
t+4    on the last tap, staged partial sum plus accumulator into the update
       register, staging entry freed
t+5    update valid at the partial-sum buffet, written at the end of t+6
       (the second column group's update is registered once more and is
       written at the end of t+7)
====== ==================================================================

L0 depths
---------

The depths must hide the full 7-cycle credit loop at every pass boundary, so
that a pass switch costs at most 2 cycles.

Input. Inside a pass the window slides by one entry every 3 cycles, so the
buffet must hold the 3 entries of the window plus the entries consumed during
one credit loop, ``3 + ceil(7/3) = 6``. At a pass boundary the last pixel
frees 3 entries at once, and the first pixel of the next pass needs 3 new
entries at once. The entries of the next pass needed before the freed credits
come back as data (cycles 0 to 6 after the boundary, which reach entries
``f0`` to ``f4``) must already be resident, which gives ``3 + 5 = 8``.

Weight. A pass holds its 3 entries to the end and frees them together, so the
next pass's 3 entries must be resident before the boundary, which gives 6. The
credit loop then refills the following pass well within one pass for
``W >= 3``. The depth is 8, so the L0 pointers wrap in binary.

With both depths at 8 a pass switch costs no cycle once the streams are
running.

Throughput
----------

Peak is ``4 N_COL`` multiply-accumulates per cycle, 40 for ``N_COL`` = 10.
One output row takes ``3G x 3W`` column cycles at peak, whatever ``N_COL``
is: with ``G`` = 8 and ``W`` = 16, 8 x 3 x 16 x 3 = 1152 cycles. Seven eighths
of peak allows 165 cycles of loss per row. The losses are:

* pass 0 of every row after the first, in which the partial-sum read port
  carries ``2L`` reads per pixel (read+update and drain) in 3 cycles. With
  ``L`` = 2 that is 4 reads in 3 cycles, so pass 0 takes ``4W`` cycles
  instead of ``3W``, 16 cycles a row. The drain line buffer holds three
  lines, because a drain read keeps its credit for 6 cycles and two lines
  would hold each pixel of pass 0 to 6 cycles,
* the start of the job, until the first weight, input and partial-sum lines
  are in (about 300 fill beats with ``L`` = 2, under 2% of the workload),
* the end of the job, the last updates and the drain of the last row (about
  80 cycles),
* pass switches, which cost nothing with the depths above,
* fill-link gaps, which the buffets hide, because per output row the fill link
  carries 36 input beats and ``32L`` partial-sum beats and the drain link
  ``32L`` beats, under 12% of either link.

The size was set by the first synthesis (:doc:`../runs/README`): 37,147 cells
with ``N_COL`` = 8 and 30,694 with 6, about 3,230 cells a column, so
``N_COL`` = 10 comes nearest the planned 50,000.

The testbench's workload (``G`` = 8, ``H`` = ``W`` = 16, an input of 18 x 18
pixels, larger than the input buffet) therefore expects about 96% of peak
against the specification's 87.5%.

Clocking and reset
------------------

``core_clk`` (943 ps, 833 ps in the 1.2 GHz grade) drives everything but the AHB slave and the fabric side
of the crossing, which run on ``fab_clk`` (2.5 ns). Clock gates
(``clock_gate``, an ICG cell with its test enable on ``scan_en``) gate the L0
storage of each column, the pipeline registers of each column while idle, and
the sequencer while idle.

Each reset pin goes through exactly one ``reset_sync`` in each clock domain.
Its two flops retime both edges, the assertion as well as the release, and the
logic uses the output as a synchronous reset, because no ASAP7 scan flop has
an asynchronous reset. Retiming the assertion keeps an asynchronous edge off
live logic. A pin that falls just before an edge would otherwise reach some
flops of a running pipeline, or of the router through ``fill_ready``, in that
cycle and others in the next. ``scan_mode`` bypasses the synchronizers. Every
clock-gate enable is ORed with its domain's reset, so gated registers see
clock edges while in reset. ``fill_ready`` and ``drain_valid`` are ANDed after
their last flop with the synchronized core reset, so that they are low at the
edge at which the logic behind them is reset. The AHB outputs are forced to
idle by the synchronized fabric reset in the same way.

Every reset of a domain is formed from the outputs of those two
synchronizers. The core logic and the AHB slave take their own pin's output,
and each side of the crossing takes the AND of both outputs in its domain. A
reset of either domain alone therefore resets both sides of the crossing, and
the fabric side answers ERROR for core registers while its crossing reset is
asserted. Because a pin reaches one flop in each domain, every reset that it
forms in that domain is released at the same edge. Two synchronizers of one
pin in one domain can take a release that falls in their setup and hold
window one edge apart, and the AHB slave would then leave reset a cycle
before the crossing and answer ERROR to a legal access. The
core side enters reset within 3 ``core_clk`` edges (2.8 ns) and the fabric
side within 3 ``fab_clk`` edges (7.5 ns), and both leave it 2 to 3 edges after
the release. The minimum reset width of 4 ``fab_clk`` cycles therefore puts
the fabric side in reset before the core side leaves it, so the core side
restarts against a write pointer already at 0 and never reads a stale FIFO
entry as a register access. A read response flag that the core side's reset
clears can reach the fabric side as a response, but never before the edge at
which the fabric side sees its own crossing reset, so the waiting read ends
with ERROR.

Crossing
--------

AHB accesses to core registers pass through a 4-entry asynchronous FIFO
(Gray-coded pointers, two-flop synchronizers) that carries writes and reads
alike, so a read never overtakes a write. The core side executes one entry a
cycle. For a read it puts the data into a response register and toggles a
flag, which the fabric side synchronizes and then takes the data from the
held register. The AHB slave waits for that response before it completes the
read. The FIFO words and the response data are held stable while their
qualifying synchronized signal changes, so only the pointers and the flag
cross through synchronizers. Their paths are bounded by one core period
(943 ps, and 833 ps in the 1.2 GHz grade) in the constraints.

Test
----

Full scan with 8 chains, balanced to within 1% in length. Flops are swapped to
scan flops after the floorplan and stitched after global placement, grouped by
the clock gate that drives them and by location within each group. A chain
passes from one clock, or from one gate's flops to another's, through a
lock-up latch, because the gates' branches of the tree reach their flops up to
26 ps apart at FF. No chain ends on the first stage of a synchronizer. In shift mode both clocks
run at 100 MHz with ``scan_en`` and ``scan_mode`` at 1.

Floorplan
---------

The outline is a 3:2 rectangle with the long side north, sized for 52%
starting utilization (standard cells after scan insertion and macros, over
the core). The floorplan script derives it from the synthesized netlist, each
flop counted as its scan twin. With ``N_COL`` = 10 (run 3 in ``runs/``):

============================================ ==================
Quantity                                     Value
============================================ ==================
standard cells as scan flops                 7,480 um2
8 ``fakeram_256x64`` (16.72 x 42 um)         5,618 um2
4 ``fakeregfile_128x64`` (8.36 x 33.6 um)    1,124 um2
core at 52% (cells and macros / 0.52)        27,377 um2
core                                         203.2 x 134.7 um
die, with a 1.08 um margin                   205.4 x 136.9 um
============================================ ==================

The south row needs 8 x 16.72 um of macros plus four 8 um pin channels and
the halos, about 170 um, which leaves the west band about 30 um at that
width.

============= ===============================================================
Region        Content
============= ===============================================================
South row     the 8 ``fakeram_256x64`` in 4 face-to-face pairs, input bank
              ``b`` mirrored beside weight bank ``b``, pins facing a shared
              channel, pair ``b`` under columns ``2b`` and ``2b+1``
Middle band   the columns side by side from west to east, L0 buffets at the
              foot of each column
North band    the 4 ``fakeregfile_128x64``, partial-sum bank ``b`` above
              columns ``2b`` and ``2b+1``, the fill register under the west
              half of the north edge and the drain register under the east
              half
West band     AHB slave, crossing, sequencer, scan ports
============= ===============================================================

The core clock enters at the southwest corner. Fill and drain pins are on the
north edge, AHB and scan pins on the west edge. Signals route on M1 to M7, and
M8 and M9 carry the accelerator's power.

The register files' pins are 0.024 um squares of M4 at their west edge. Each
register file is placed so that its pin column lies midway between two M5
tracks and at least 1.5 um east of the nearest M5 strap pair. With an M5
track over the pins the router drops a via on every pin and the stubs collide
on that track (run 4 in ``runs/``).

Spare cells
-----------

The 1.2 GHz grade carries spare cells in its base layers, so that a later change of
its logic needs new masks for the metal layers only. They stand in islands of 15
cells on two rows, each island 2.5 um wide, which fits the 4 um pin channels between
the memories. The islands are placed after the first global placement, fixed, and
the rest of the logic is placed around them.

============ ==================== ===== =================================================
Function     Cell                 Count Use in a metal fix
============ ==================== ===== =================================================
inverter     INVx1                2     polarity, and AND or OR from NAND or NOR
buffer       BUFx2                1     drive of a new long net
NAND2        NAND2xp5             2     AND and OR terms
NOR2         NOR2xp67             2     AND and OR terms
AOI21        AOI21xp5             1     a product and a sum in one stage
OAI21        OAI21xp5             1     a sum and a product in one stage
XOR2         XOR2xp5              1     compare and parity
multiplexer  AO22x1               1     a 2:1 multiplexer, with the inverter for the select
scan flop    SDFHx1               1     a new state bit, clocked and on a scan chain
delay        HB1xp67              1     hold on a path from a port
tie cells    TIELOx1, TIEHIx1     2     constants, and the low level of the spare inputs
============ ==================== ===== =================================================

Every spare is RVT, as most of the layout is, because a metal change cannot alter a
cell's threshold. None of them is among the cells that the kit update bans. The
gate inputs are tied to the island's own TIELO and the outputs are left open, and
the gates are ``dont_touch``. The flop is clocked from the core clock pin before the
tree is built, so that the tree builder takes it as a sink, has its D input tied low
and ``scan_en`` on its SE input, and is stitched into the scan chains with the other
core flops. A flop that a fix later uses is tested by the chains like any other.

Every point of the rows must lie within 20 um of a whole island, so that a fix
needs at most a few tens of microns of new wire. On a square grid of pitch ``p``
the farthest point from the grid points is ``p / sqrt(2)`` away, which gives
``p`` of at most 28.3 um. The grid is set at 26 um, because islands that fall on a
memory are moved to the nearest row with room. The core then takes 8 by 5 grid
islands. Five more stand at the centre of the sequencer, of the register block (the
AHB slave and the crossing) and of each of the three scoreboards, and more along
the fill and drain link registers, 2 um below the north band at half the grid's
pitch over the span of their flops, because a fix at a router link has only the link's budget to work in.
Where a row is still out of reach, an island is added at its first uncovered
point.

================================================ ======
Quantity                                         Value
================================================ ======
grid islands (8 x 5 at 26 um)                    40
islands at the control logic                     5
islands at the link registers (3 fill, 7 drain)  10
islands in gaps (run 86)                         1
islands                                          56
spare cells                                      840
share of the placed cells (run 86)               1.6%
================================================ ======

Clock tree
----------

The pin drives an LVT trunk buffer at the southwest corner, whose net runs on
M6 and M7 under a rule of minimum width and double spacing to a second trunk
buffer near the centre of the sinks. Below it the tree builder balances every
sink, the clock gates' branches included. Its leaves hold at most 48 sinks,
which a BUFx12f drives within the builder's slew aim (``runs/23``). Each
memory clock pin (25 fF) is taken off the tree before it is built and gets a
BUFx8 of its own afterwards. The buffer is fed from the tree level, among its
bank's register leaf and the two above it, whose arrival comes nearest 15 ps
ahead of the registers that launch into the memory. The memories ask 50 ps of hold at
every corner, and their input paths have over 450 ps of setup slack, so
clocking them early saves most of the hold buffers at their inputs. In the 1.2 GHz grade
the input paths keep over 270 ps and the output paths over 390 ps, so the 15 ps aim
stands, and a memory clock that the routed wires put more than 40 ps ahead is hung one
level lower after detailed routing, which keeps the skew of all sinks within 60 ps
(``runs/25_speed_grade_1200.rst``). Timing repair after the tree works on the
functional and the shift mode together, so that hold between the two clocks
in shift is repaired too.

Power grid
----------

Rails run on M1 and M2, straps on M5 and M6 over the core, M7 straps, and the
accelerator's M8 and M9 straps of 2.0 um at 7.2 um for each rail, with the
supply pins on M9. The register files get a grid of their own, M5 straps of
0.12 um at 1.35 um for each rail joined to their M4 stripes and the core's M6
straps, because 7.4 mW each must reach M6 over 8.36 um of width. Sign-off's
power on the workload is 101 mW at TT, 70 mW of it in the memories (with the
specification's 2.0 and 1.6 mW a macro added). Of the 3% drop limit, 0.5% is
left to the accelerator's grid above the bumps and 2.5% is the tile's own
share, which the grid meets with 1.84% on VDD and 1.50% on VSS (run 9).

Wide derivative
---------------

``glb_tile_wide`` is glb_tile with two single-port ``fakeram_256x128`` banks in
each of the input and weight buffets in place of four ``fakeram_256x64``. The
partial-sum buffet keeps its four ``fakeregfile_128x64``, so the tile has 8
memories in place of 12. Its ports, registers and ``ID`` (``0x474C01nn``) are
glb_tile's, because software sees no difference. It is built from synthesis on
the updated kit at 943 ps, as the 1.2 GHz grade is at 833 ps, and it keeps
glb_tile's outline, pins and pin order, so that the top can place it in the
same slot.

Banks
~~~~~

Bank ``b`` of two holds bits ``128b+127:128b`` of every 256-bit line, which are
banks ``2b`` and ``2b+1`` of four. The buffet works out its bank enables for
four banks as before, and the wrapper of the 256x128 bank
(``sram_sp_256x128``) takes the OR of the two enables of its pair. The
package ``glb_banks_pkg`` selects the organization. glb_tile reads
``rtl/glb_banks_pkg.sv`` and the derivative ``rtl/glb_banks_wide_pkg.sv``,
so glb_tile's elaboration and its names are unchanged.

=============================== ========================= ============================
Access                          Banks of four             Banks of two
=============================== ========================= ============================
input read of slice ``g``       ``g/2``                   ``g/4``
fill, low half (slices 0 to 3)  0 and 1                   0
fill, high half (slices 4 to 7) 2 and 3                   1
weight read, first group        0 to 3                    0 and 1
weight read, second group       0                         0
=============================== ========================= ============================

A fill half always takes both banks of one pair, so a read conflicts with a
fill half in exactly the cycles in which it did with four banks, and the
hazard check stays a one-cycle decision on the same signals. The scoreboard
issues at most one command a cycle for each buffet, so two reads never meet
in one wide bank. Three cases show
this:

- In the first cycle of a high fill half, an input read of slice 7 needs bank 3
  of four, which the half takes, so the read waits. With two banks it needs
  bank 1, which the half takes too. A read of slice 2 needs bank 1 of four or
  bank 0 of two, neither of which the half takes, so it issues in the same
  cycle as the fill's write in either organization.
- A first-group weight read needs every bank and conflicts with either half.
- A second-group weight read needs bank 0 in both organizations, so it waits
  for a low half and passes a high half.

A wide bank reads 128 bits where a bank of four read 64. The read register
beside the bank captures all 128, and the slice select and the column
wiring take only the slices that they took before. The two halves of a wide
bank's read data are the read data of the two banks of four, so every line
that reaches an L0 buffet or the drain is unchanged.

Pipeline
~~~~~~~~

The derivative adds no pipeline stage. A read reaches its L0 buffet in 5
cycles, against the bound of 7, and each hazard check decides in one cycle.
The longer banks put the read data pins of a bank up to 84 um from those of
its neighbour. The read registers stay beside the pins, and the one cycle
from a read register to the distribution register or an L0 buffet
(943 ps less 28 ps of uncertainty) covers about 150 um of buffered wire on
the slow corner, which is more than the longest of these paths. A
distribution stage is left in reserve within the 7 cycles.

Floorplan
~~~~~~~~~

The die is glb_tile's, 205.362 x 136.890 um, with the core at a 1.08 um
margin (203.2 x 134.7 um). The memory and cell areas are those of glb_tile,
so the utilization is the same.

============================================ ==================
Quantity                                     Value
============================================ ==================
4 ``fakeram_256x128`` (16.72 x 84 um)        5,618 um2
4 ``fakeregfile_128x64`` (8.36 x 33.6 um)    1,124 um2
standard cells, synthesized (run 93)         6,534 um2
core                                         27,373 um2
============================================ ==================

An 84 um bank takes 62% of the core's height, so four of them under the
columns would leave the columns only the 9 um between the south row and the
register files. The south row therefore holds two pairs. The column band is
split into four pitches of 45.44 um from x = 22.52 um, as in glb_tile, and
pair ``b`` (input bank ``b`` mirrored beside weight bank ``b``, pins facing a
shared 8 um channel) stands centred under pitches ``2b`` and ``2b+1``. These
are the four columns whose slices the pair holds, and the partial-sum banks
``2b`` and ``2b+1`` stand above them in the north row, as in glb_tile.

The banks are flipped north to south. The read data pins of a
``fakeram_256x128`` fill the bottom 37 um of its pin edge, the write data the
next 37 um, and the address, enable and clock pins the top 6 um. Flipped, the
read data pins face the columns, the write data pins lie 8 to 45 um above the
row, and the clock pins stand at the south edge, near the clock entry. Upright,
the global placement took 221 fewer buffers and 2.8% less wire (run 94), but
the clock pins at the north end came out up to 14 ps behind the registers
that launch into the banks, and the routed layout took 1,866 hold buffers
against 867 (runs 93 and 95).

============= ===============================================================
Region        Content
============= ===============================================================
South row     pair 0 from x = 47.2 to 88.7 um, pair 1 from 138.1 to 179.6 um,
              each 84 um high
Columns       the columns between and beside the pairs (x = 22 to 45, 91 to
              136 and 182 to 204 um), and across the band above them
North band    the 4 ``fakeregfile_128x64`` as in glb_tile, the fill register
              under the west half of the north edge and the drain register
              under the east half
West band     AHB slave, crossing, sequencer, scan ports
============= ===============================================================

The pins, the register files' M5 strap rule, the clock entry at the
southwest corner and the routing layers are glb_tile's. No bank is rotated.
The pins of a bank are M4 at its west or east edge, and a rotated bank would
put them on a north or south edge, off the M4 tracks.

Clock and power
~~~~~~~~~~~~~~~

The clock tree is glb_tile's. The derivative has 12 memory clock pins (one on
each 256x128 bank, two on each register file) in place of 16, each on a BUFx8
of its own fed ahead of its launching registers, with the tree's aim of 15 ps.
On the routed layout a memory clock pin too far ahead of its launching
registers is hung one tree level lower, as in the 1.2 GHz grade, but the bound
is derived again for the 84 um banks. It keeps the skew of all sinks within
its 60 ps target: the latest register stands 8.6 ps after the launching
registers of the latest bank, so a memory may run up to 51 ps ahead, and the
bound is 50 ps (the grade's is 40 ps). One tree level at a 256x128 bank's clock
pin came out 53 ps, so the grade's bound moved input bank 1 from 42.1 ps ahead
to 11.3 ps behind its registers, which cost 115 hold buffers and set the
insertion (``runs/33_wide_floorplans.rst``, runs 99 and 100). With 50 ps no
memory moves, and the memory clocks run 26.7 to 40.2 ps ahead, 33.5 ps on
average (run 100).

The power grid is glb_tile's. Sign-off adds the specification's full-load
figures, 4.0 mW for each ``fakeram_256x128`` and 1.6 mW for each register file,
22.4 mW in all as in glb_tile, to what the Liberty view gives. Each 256x128
bank therefore draws about 7 mW, and its M4 supply stripes reach the core's M5
straps at 5.4 um over its 16.72 um of width, as the 256x64 banks do.

Every clock edge costs a memory 1.345 pJ in the kit's Liberty view, at
either width, and the memories are clocked every cycle. The workload's
access counts add little, because each data pin costs 0.013 pJ a transition
and run 88 measured 0.004 mW of pin power in each 256x64 bank. The expected
memory power at 1.06 GHz is then:

================================ ============ ============ =============
Term (each memory)               256x64       256x128      register file
================================ ============ ============ =============
clock, 2 x 1.345 pJ a cycle      2.851 mW     2.851 mW     5.703 mW
pins and switching (run 88)      0.005 mW     0.008 mW     0.020 mW
                                               (estimate)
leakage                          0.129 mW     0.129 mW     0.129 mW
full load (limits)               2.0 mW       4.0 mW       1.6 mW
================================ ============ ============ =============

======================== ============= ====================
Build                    Memories      Power of memories
======================== ============= ====================
glb_tile-eco (run 88)    8 + 4         69.7 mW (measured)
glb_tile_wide            4 + 4         57.8 mW (expected)
======================== ============= ====================

The 11.9 mW saved takes the tile from 101.1 mW to about 89 mW on the
workload, if the logic draws what it drew in glb_tile-eco.
