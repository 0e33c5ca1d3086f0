Design review
=============

The plan was reviewed before any design work by readers who had no part in
it and were given only the requirements and the plan. Each finding came with
a failing case, worked through by hand. The plan was fixed for every finding,
and the table names the test or run that covers each fix. Test names are the
testbench's ``+test=`` runs (:doc:`verification`).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - With read and shrink as separate L0 commands a pixel takes 4 command
       cycles for 3 MAC cycles, so one output row takes 1536 cycles instead
       of 1152 (75% of peak).
     - serious
     - An L0 command is a read with a shrink count applied after the read,
       and an L0 buffet takes one command and one fill in the same cycle.
     - ``workload`` (``mac_util_pct``), ``limits``
   * - O2
     - After 16 shrinks of 1 in a pass of 18 entries, 2 stale entries remain
       and every sum of the next pass is wrong. The weight L0 was never
       shrunk between passes.
     - moderate
     - The last pixel's third read shrinks 3, and the weight L0 shrinks 3 on
       the last read of a pass.
     - ``workload`` drain comparison, ``limits`` (W = 1 and 2)
   * - O3
     - L0 depths sized for a 5-cycle loop make each pass switch cost about 4
       cycles once a second distribution stage is added (96 cycles a row).
     - moderate
     - Depths derived from the 7-cycle credit loop (8 entries each,
       :doc:`specification`).
     - ``workload`` (``mac_util_pct``)
   * - L1
     - Reads issue without room at their destination. When a column stalls,
       up to 5 L0 entries are overwritten, and the drain buffer loses lines
       under ``drain_ready`` low.
     - serious
     - A credit counter for each destination (L0 input, L0 weight, partial-sum
       staging, drain line buffer), checked in the one-cycle hazard check.
     - ``random`` runs with long ``drain_ready`` low periods and fill gaps,
       RTL assertions on every L0, staging and drain-buffer write
   * - L2
     - The sequencer's clock gate is closed while idle, so a core reset of 20
       cycles leaves the gated status at DONE, and a random power-up state
       behaves alike.
     - serious
     - Every clock-gate enable is ORed with its domain's synchronized reset.
     - ``idle_reset``, gate-level runs from random starts
   * - L3
     - A read through a separate handshake can overtake a posted write
       through the FIFO, so STATUS read after writing START returns the old
       value.
     - moderate
     - Reads pass through the same ordered FIFO as writes.
     - ``ahb`` (write then read at many phase offsets)
   * - L4
     - ``fill_ready`` from a flop with a synchronous reset is still high at
       the edge where ``core_rst_n`` asserts, so the router retires a beat
       that the reset drops.
     - moderate
     - ``fill_ready`` and ``drain_valid`` are ANDed after their last flop
       with the synchronized core reset, which falls one edge before the
       logic behind them is reset (changed by R1 below), and core-register
       accesses get ERROR during core reset.
     - ``core_reset`` (several phases)
   * - B1
     - A double-width trunk rule (0.064 um) is not in the M6 and M7 width
       table, and 0.064 um spacing is under the 0.072 um needed beside a wide
       wire.
     - moderate
     - The trunk uses 0.16 um width with 0.072 um spacing, or minimum width
       with double spacing.
     - first routed run (router violations on clock nets)
   * - B2
     - Rows in an 8 um pin channel are 4 um long, below the 14 um at which
       the stock tap step places taps, so cells there lie beyond the tap
       distance.
     - moderate
     - The floorplan script places taps in every channel row and blocks gaps
       too narrow for them.
     - ``signoff run --early`` on the placed design, CI floorplan check
   * - B3
     - 1,168 SRAM input pins with 50 ps of hold need 2 to 4 buffers each,
       missing from the size estimate.
     - moderate
     - Each bank's address and write registers sit on its clock leaf, the HB
       delay cells are allowed, and 2 buffers a pin are in the estimate.
     - hold at FF in the first routed run, with the hold-buffer count
   * - G1
     - A hand trunk with trees built below it by net list gave 84 ps of skew
       across 72 gated branches, over the 80 ps limit.
     - serious
     - The tree builder balances every sink below the trunk with every gated
       net listed, clock gates beside their registers, LVT clock buffers,
       targets 300 ps insertion and 60 ps skew at SS.
     - clock insertion and skew script on every routed run
   * - G2
     - Sign-off adds 2.0 and 1.6 mW to each macro's own Liberty power, about
       70 mW of macros and 5 W/mm2 in all, three times the grid's first
       figure.
     - moderate
     - The strap pitch is set from a sign-off power figure.
     - ``ir`` check in the first full sign-off run

Second review
-------------

A second reading of the plan against the requirements worked four more
cases through it. Each was run on the design as it then stood, and the table
gives the outcome.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - ``core_rst_n`` alone falls 450 ps before a ``core_clk`` edge while the
       router runs. The synchronizer output cleared at once and took
       ``fill_ready`` low in mid-cycle, so the router's flops could sample
       it on either side of their edge. ``fab_rst_n`` alone reached the core
       side of the crossing at any phase in the same way, so its pointer
       bits could clear on different edges. RTL simulation shows no such
       skew, and the constraints only bounded the pin's path.
     - serious
     - Both edges of every reset are retimed by two flops in each domain
       that it resets, before any logic, clock gate or port gate sees it. A
       reset must last 4 ``fab_clk`` cycles with both clocks running, which
       puts the fabric side of the crossing in reset before the core side
       leaves it. The AHB slave no longer delays the crossing's ready by an
       edge, which with the retimed reset would have let a stale response
       complete a read.
     - bench check that every output changes only at an edge of its clock
       (fails on the previous design in ``core_reset`` and ``fab_reset``),
       the reset runs, and the functional constraints, in which the reset
       pins reach only the four first-stage flops
   * - R2
     - A row starts before its first partial-sum line has arrived. The
       columns run the first pixel's taps from the L0 buffets and could
       finish its sum before the read+update had issued, so the next
       pixel's sum would replace it in the accumulator.
     - serious
     - Already in the design. A last tap issues only when a read+update has
       issued in every column group for a line that no earlier last tap has
       claimed, and the staging holds the returned line until the sum
       arrives.
     - ``scoreboard`` scenarios ``late_psum_rows``,
       ``late_psum_second_line``, ``drain_held`` and
       ``late_psum_drain_held``. With the last tap's condition removed each
       of them fails on a staging assertion, or on drain data with the
       assertions off, and so does every other run but ``ahb``
   * - R3
     - The input buffet holds 2 lines and a shrink of 3 arrives with no
       update outstanding. Checked against updates only, the shrink would
       pass the head beyond the tail and the occupancy would wrap to 511.
     - serious
     - Already in the design. A shrink of ``n`` also waits while ``n`` is
       greater than the occupancy. The tile's sequencer never issues such a
       shrink, so the rule is shown on the buffet alone.
     - ``buffet_rules`` unit test (shrink before its last fill), which fails
       with the occupancy term removed
   * - R4
     - The layout of an input line and the number of L0 entries that a read
       delivers were open. Eight pixels of one group in a line would write
       eight entries for one credit and overflow an L0 buffet with four
       free entries.
     - moderate
     - Already settled in :doc:`interface`. An input line holds the 32
       channels of one pixel, group ``g`` in slice ``g``. Every read carries
       its slice select and writes one entry into each L0 buffet it serves,
       for one credit.
     - ``workload`` (``G`` = 8, every slice), ``random`` (``G`` from 1 to
       8), and the L0 assertion against a write into a full buffet in every
       run

Revision 2
----------

Revision 2 of the 1.2 GHz grade (``STATUS.DRAIN_STALL`` and ``ID`` ``0x474C02nn``) was
reviewed from the specification and the change alone, that is the RTL patch and the
list of spare gates (``eco/rev2_rtl.patch``, ``eco/rev2_gates.tcl``). The review found
one moderate and five minor points, none serious.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - The patch edits the shared RTL with no parameter, so a ``glb_tile`` built from it
       would read ``0x474C020A`` and set bit 4 of STATUS, against the Revisions table.
     - moderate
     - Already in the design. The patch is applied only to a copy of the sources
       (``make meco_sources``), which only ``glb_tile_1200-meco`` is built from. The
       Revisions section now says so.
     - sign-off's ``rtl`` and ``equiv`` checks of each level against its own design
       file, and the ``ahb`` run, which reads ``0x474C01nn`` on revision 1
   * - M2
     - The two ``ID`` gates give an ``ID`` read priority over a read response. A response
       taken in the cycle of an ``ID`` read with bit 8 set would load 0 where an RTL that
       merges the two by OR loads 1.
     - minor
     - None needed. A response is taken only in ``READ_WAIT``, where ``complete`` is
       low, and an ``ID`` read loads only when ``complete`` is high, so the two never
       meet. Synthesis of revision 1 already drops the ``ID`` term from bit 9 for this
       reason. The proposed directed test of a SHAPE read followed by an ``ID`` read in
       the next address phase was not added.
     - sign-off's ``equiv`` and ``rtl`` checks of ``glb_tile_1200-meco``, which compare
       the next state of ``read_data`` for every input, and ``drain_stall`` (``ID``)
   * - M3
     - The comment's next-state formula of the stall flop lacks the reset on the set
       term. With the reset high, ``drain_valid`` high and ``drain_ready`` low the
       formula gives 1 and the RTL 0.
     - minor
     - The comment now says that the ``drain_valid`` port already carries the reset,
       so the case cannot arise.
     - sign-off's ``equiv`` check, and ``stall_core_reset`` (a core reset while a beat
       is held)
   * - M4
     - Three gates name a pin that the same list then takes over. Resolved after the
       takeover, each would close a loop.
     - minor
     - Already in the design: ``flow/meco.tcl`` finds every input before any pin moves.
       The gate list now says so.
     - sign-off's ``equiv`` and ``structure`` checks (no loop)
   * - M5
     - The specification left open that a clearing write can intervene before a read,
       that START leaves the bit, and that a clear cannot take effect while a beat is
       still held.
     - minor
     - Three sentences added to :doc:`interface`.
     - ``drain_stall`` (a beat held through a clearing write), and the reference model
       in every run, which keeps the bit across jobs
   * - M6
     - Revision 1 scan patterns capture 0 in the spare flop, which now captures the
       stall logic, so they fail on revision 2.
     - minor
     - Not done here: the project writes no test patterns. The chains are unchanged
       and flush through the spare flop.
     - ``scan_flush`` on the grade's netlist; patterns from revision 2's netlist are
       left to the test flow

Wide derivative
---------------

The plan of ``glb_tile_wide`` (the Wide derivative section of :doc:`specification`)
was reviewed from the requirements and that plan alone, with the kit's memory views for
sizes and pins. The review worked the conflicts of a fill half, a read of slice 7, the
second column group, the area and pin channels, and the budgets of the longer wires.
It found four points that it rated major, none of which stood against the design once
the layout was timed, and seven minor ones.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - Conflicts in the first cycle of each fill half: slice ``g`` takes bank ``g/2`` of
       four, which is ``2h`` or ``2h+1`` exactly when ``g/4 = h``. A high half stops a
       read of slice 7 and passes slice 2, a first-group weight read waits for either
       half and a second-group read for the low half only.
     - none
     - None needed.
     - every bench run on the derivative's sources, with the wrapper's
       ``one_access_a_cycle`` assertion in each wide bank
   * - W2
     - Two reads of one pair in the same cycle (slices 1 and 2 of different lines)
       would read one line for both.
     - major as raised, none in the design
     - None needed. The scoreboard issues at most one command a cycle for each buffet,
       so two reads never meet in one cycle, and the plan now says so.
     - every bench run, and sign-off's ``rtl`` check of the derivative's netlist
   * - W3
     - Slice 7 is bits 255:224, the upper 32 bits of wide bank 1, which are bits 63:32
       of bank 3 of four, provided the read line is ordered bank 1 over bank 0.
     - none
     - None needed. ``read_line`` is built from the four 64-bit halves in order.
     - every bench run (distinct data in every slice), and the equivalence proof
   * - W4
     - Columns 8 and 9 take slices 0 and 1 from wide bank 0, which holds, but the band
       has no room of its own for them and their distribution register may stand far
       from pair 0.
     - major as raised
     - None needed in the layout: the placer puts columns 8 and 9 beside pair 0's
       columns, and the path closes within the cycle.
     - sign-off's ``slack`` check of the chosen layout (run 101)
   * - W5
     - The column range of the plan overlapped the west band, and about 1,200 um2 above
       each pair holds two columns and a link register.
     - minor
     - The plan's region table now separates the west band.
     - the placement density and the floorplan check
   * - W6
     - 534 pins face each 8 um channel at 0.288 um, with the wrappers' 534 flops.
     - minor
     - None needed: the same pin density as glb_tile's channels.
     - global route with no overflow, and the router's clean result (run 101)
   * - W7
     - Flipped, the write data pins lie 8 to 45 um above the row, not facing the fill
       register.
     - minor
     - The plan now gives the pin positions as they are. The banks stay flipped, because
       upright their clock pins came out late and the layout took twice the hold buffers.
     - the layouts of runs 93 and 95
   * - W8
     - The 150 um reach of one cycle was not derived, and the two pairs' pins are 91 um
       apart.
     - minor
     - The reach is left to the timed layout.
     - sign-off's ``slack`` check at SS
   * - W9
     - The fill register to pair 1's write data spans up to 256 um in one cycle.
     - major as raised
     - None needed: the path meets setup at SS in the timed layout, so no stage is added.
     - sign-off's ``slack`` check at SS, and the groups report of the release table
   * - W10
     - The scoreboard in the west band to the address flops of pair 1 spans up to 195 um
       within the decision cycle.
     - major as raised
     - None needed: the scoreboards are placed near their banks, and the path meets
       setup at SS.
     - sign-off's ``slack`` check at SS
   * - W11
     - 12 memory clock pins; a memory's 50 ps hold takes buffers on its inputs where its
       clock is less than 40 ps ahead.
     - minor
     - None in the tree's aim. The routed layout's bound on a memory clock's advance was
       derived again, 50 ps in place of the grade's 40 ps, after the grade's bound moved
       input bank 1 to 11.3 ps behind its registers and cost 115 hold buffers (runs 99 and
       100).
     - ``make GRADE=wide clock_insertion`` and ``hold_count``, and sign-off's hold at FF
   * - W12
     - The plan's totals include the specification's full-load figures, which sign-off
       adds to each memory, so the memories draw 35.4 mW from Liberty alone against
       47.3 mW in glb_tile.
     - minor
     - The plan now says which figures sign-off adds.
     - sign-off's ``power`` check (``macro_power_mw``)
   * - W13
     - The grid at 4.0 mW for each 256x128 bank loads each M4 stripe as in glb_tile; at
       7 mW it would load it 1.75 times as much.
     - minor
     - None needed: the IR drop check takes the Liberty power and the 4.0 mW together.
     - sign-off's ``ir`` check
