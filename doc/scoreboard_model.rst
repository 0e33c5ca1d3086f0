Buffet scoreboard model checks
==============================

The ordering rules of the three global buffets (input, weight and psum) and the
one-cycle hazard check of their scoreboard are model-checked with Murphi before
the RTL is written. Two models in ``model/`` do this:

* ``buffet_messages.m`` models the tile's buffet traffic as messages between the
  command streams, the scoreboards, the banks, the fill link, the destinations
  and the columns, in any order that the rules allow.
* ``buffet_pipeline.m`` models one buffet's scoreboard cycle by cycle, with its
  registers and only the stalls and bypasses of the specification.

Both run the tile's own command programs for the 3x3 convolution, scaled down,
and leave every timing choice (router, columns, drain link) free. Rumur turns
each model into a C checker that explores every reachable state.

Running the checks
------------------

``make model`` runs ``model/run.sh``. It needs ``rumur`` (Debian package
``rumur``) and a C compiler, and writes everything into ``build/model/``. For
each check the runner copies the model, sets its size and switch constants,
generates the checker with 4 threads, compiles it with ``-O2 -mcx16``, runs it
for at most 300 s and prints the state count, the time and the result. The
summary goes to ``build/model/summary.txt``.

The runner exits non-zero when a model reports an error, a deadlock, a liveness
failure or a cover that was never hit, when a broken variant does not fail with
the error it is expected to give, or when a check can't be generated, compiled
or finished within the time limit.

To run one model by hand:

.. code-block:: sh

   rumur --threads 4 --deadlock-detection stuck -o build/model/m.c model/buffet_messages.m
   cc -O2 -mcx16 -o build/model/m build/model/m.c -lpthread
   build/model/m

Use ``--deadlock-detection off`` for ``buffet_pipeline.m``. Its clock rule can
always fire, so it checks deadlock as a liveness property instead.

Scaled workload
---------------

The models keep the stream programs of the specification with small sizes.

* A row has ``W`` output pixels, and each line holds one pixel.
* Pass ``p`` of output row ``y`` reads input row ``y + p``, so the passes stand
  for the filter rows and an input row is ``W`` lines.
* The input stream reads the lines of every pass to the L0 input buffets, then
  shrinks one input row. After the last output row it shrinks the rows that
  are left.
* The weight stream reads the weight line of every pass to the L0 weight
  buffets and shrinks all weight lines at the end of the job.
* The psum stream issues ``READ_UPDATE(x)`` for every pass and pixel. In pass 0
  of row ``y > 0`` it follows each ``READ_UPDATE(W + x)`` with ``READ(x)`` of
  row ``y-1`` to the drain (or, with ``DRAIN_FIRST``, precedes it) and then
  issues ``SHRINK(W)``, so the later passes use offset ``x`` again. After the
  last row it drains that row and shrinks it.
* The fill link sends the weights, psum row 0 and input rows 0 to
  ``PASSES-1``, then for each row ``y >= 1`` the psum lines of row ``y`` and
  input row ``y + PASSES - 1``. A beat for a full buffet holds the link.

Each line carries a tag. Input and weight lines carry their line number, and
psum lines carry their output row and the number of passes already added. A
read is checked against the tag that its command expects, so a read of the
wrong line, of a line without its latest update, or of a line with halves from
two different lines is an error.

Message model
-------------

The message model contains the three buffets with their banks, head,
occupancy and command stream, the psum update table, a credit counter for each
destination, the columns as one consumer in lockstep, and the drain link.
Every rule is one message taking effect.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Message
     - From, to
     - Checked when it arrives
   * - Fill half
     - fill link, buffet
     - the tail entry holds no line, a high half follows its own low half
   * - Read, read+update, shrink
     - stream, scoreboard
     - waits as the specification states, and the line read carries the
       expected tag
   * - Read data
     - bank, destination
     - the destination is not full
   * - Pixel step
     - destinations, columns
     - the staged psum line belongs to the pixel being finished
   * - Update
     - columns, psum buffet
     - the entry still holds the line that its read+update read, and a slot is
       outstanding for it
   * - Credit return
     - destination, scoreboard
     - the counter has a credit out
   * - Drain line
     - drain line buffer, drain link
     - none

A read is applied to the bank when it issues. The bank takes reads, fill
writes and update writes in the order the scoreboard lets them go, and the
pipeline model checks the timing behind that order.

The invariants are that occupancy never exceeds capacity, that every
destination's credit plus its reads in flight, its held entries and its credits
on the way back equal its depth, that every outstanding update lies in an
occupied entry, and that a finished job leaves every buffet empty. Deadlock
detection flags a state in which no rule can fire before the job is complete,
and the liveness property requires that the job can complete from every
reachable state. Every rule moves the job on, and no rule only toggles a
ready signal, so a stuck job can't hide behind a router or drain link that
keeps changing state. Covers show that reads wait for outstanding updates and for credits, that a
read+update waits for a free slot, that a shrink leaves updates to the staying
entries behind, and that the fill link holds a beat for a full buffet.

Pipeline model
--------------

The pipeline model takes one buffet at a time. The psum configuration has the
1R1W banks, the update table, the psum staging and the drain line buffer. The
input configuration has single-port banks and the L0 input buffets. One rule
firing is one core clock edge, and its parameters choose whether the router
offers the next beat, whether the columns finish the oldest staged pixel (or
free an L0 entry), and whether the drain link takes a line.

.. list-table::
   :header-rows: 1
   :widths: 28 22 50

   * - Register
     - Valid in cycle
     - Content
   * - Command register
     - 0
     - command at the head of the stream
   * - Head, occupancy, credits, update table
     - every cycle
     - scoreboard state that the check reads
   * - Decision and bank address
     - 1
     - issued read, its entry, destination and expected tag
   * - SRAM output
     - 2
     - line read at the end of cycle 1
   * - Bank register
     - 3
     - line beside the bank
   * - Distribution register
     - 4
     - line written into the destination at the end of cycle 4
   * - Credit return
     - 1 after a free
     - one credit per destination and cycle
   * - Update write
     - ``u + 1``
     - entry and updated line, written at the end of ``u + 1``
   * - Fill link register
     - any
     - the beat that waits for the bank
   * - Fill write
     - ``t + 1``
     - half line and tail entry, written at the end of ``t + 1``

In each cycle the check decides the command in the command register from the
registered state only. An update is registered when the columns have its sum,
and its slot frees at that edge. A fill half is loaded into the fill write
register while occupancy is below capacity, unless a read issues in the same
cycle (single-port banks) or an update is registered in the same cycle (1R1W
banks). The bank is sampled for the read in the decision register before the
writes of the same edge take effect.

The model checks the data tags at the bank sample, that a fill never writes
over a line, that an update lands on the line it read, that no destination is
written while full (a free in the same cycle does not count), that no credit
goes below zero or above the depth, that the single-port bank and the 1R1W
write port are never used twice in one cycle, the invariants of the message
model, and that the job can complete from every reachable state. Covers show
that the following occur: a read issuing the cycle after the update of its
entry releases the slot, a command stalled one cycle behind the read+update of
its entry, a read+update waiting for a free slot, a shrink freeing the entry
read in the cycle before, a low half loaded the cycle after the high half of
the line before, a read issuing the cycle after its line was counted, a fill
half waiting for the bank, and a command waiting for a credit.

Results
-------

The checks were run with Rumur 2025.02.02 and 4 threads on the shared 15-core
machine. Passing checks explore the whole state space, so their state counts
repeat exactly. A failing check stops at the first error that one of the
threads finds, so its count changes from run to run. Every check runs well
under the 300 s limit, so no model was cut down.

.. list-table::
   :header-rows: 1
   :widths: 26 38 10 8 18

   * - Check
     - Size
     - States
     - Time (s)
     - Result
   * - messages
     - W = 3, 3 rows, 2 passes, input 6, weight 2, psum 6 lines, 2 slots,
       depths L0 input 2, L0 weight 1, staging 1, drain 1
     - 156,546
     - 12.7
     - pass
   * - messages_input_first
     - as above, input row sent before the psum lines
     - 62,450
     - 5.2
     - pass
   * - messages_drain_first
     - as above, drain read before the read+update
     - 184,142
     - 14.3
     - pass
   * - pipeline_psum_w1
     - psum, W = 1, 3 rows, 2 passes, 2 lines, 2 slots, staging 2, drain 1
     - 502
     - 0.1
     - pass
   * - pipeline_psum_w1_drain_first
     - as above, drain read before the read+update
     - 529
     - 0.1
     - pass
   * - pipeline_psum_w3
     - psum, W = 3, 6 lines, 2 slots, staging 3, drain 2
     - 13,429
     - 3.0
     - pass
   * - pipeline_input
     - input, W = 2, 2 passes, 4 lines, L0 2
     - 2,217
     - 0.2
     - pass
   * - pipeline_input_one_pass
     - input, W = 2, 1 pass, 3 lines, L0 2
     - 930
     - 0.1
     - pass
   * - messages_no_update_wait
     - ``BROKEN = 1``, reads ignore outstanding updates
     - 151,895
     - 3.8
     - fails: read returns a stale or torn line
   * - messages_psum_cap_short
     - psum 5 lines (below 2W)
     - 14,266
     - 0.2
     - fails: deadlock
   * - messages_input_cap_short
     - input 5 lines (below 2 rows)
     - 2,745
     - 0.1
     - fails: deadlock
   * - messages_weight_cap_short
     - weight 1 line (below 2)
     - 5
     - 0.0
     - fails: deadlock
   * - pipeline_count_at_write
     - ``BROKEN = 1``, line counted at its high-half bank write
     - 16
     - 0.0
     - fails: fill overwrites a line
   * - pipeline_late_state
     - ``BROKEN = 2``, issue changes the state one cycle late
     - 20
     - 0.0
     - fails: read returns a stale or torn line
   * - pipeline_late_state_input
     - ``BROKEN = 2``, input configuration
     - 420
     - 0.0
     - fails: credit below zero
   * - pipeline_late_update_write
     - ``BROKEN = 3``, update written one cycle after its slot frees
     - 62
     - 0.0
     - fails: read returns a stale or torn line

The slot count is 2 instead of 8. W = 3 is the smallest row at which a
read+update can wait for a free slot without also waiting for an update of its
own line, and W = 1 is the row at which commands on one line follow each other
in consecutive cycles.

Counterexamples
---------------

Fill line counted at its bank write
  The rule that a line becomes visible when its high half is written fails
  when the next line follows at full link rate. A half write is decided in
  cycle ``t``, loaded into the fill write register at the end of ``t`` and
  written into the bank at the end of ``t + 1``. The model found this trace
  (``pipeline_count_at_write``, psum buffet, two lines):

  ========  ====================================================================
  Cycle     Event
  ========  ====================================================================
  1         low half of line A loaded for entry 0 (tail = head + occ = 0)
  2         high half of A loaded for entry 0
  3         high half of A written at the end of the cycle, occupancy becomes 1
            there, and the low half of line B is loaded in the same cycle with
            tail = head + 0 = entry 0
  4         the low half of B is written over the low half of A
  ========  ====================================================================

  A read of A then returns the low half of B with the high half of A. When A
  takes the last free entry, the same lag also lets the low half of B pass the
  ``occ < C`` check of a full buffet.

  The fix is to count the line (occupancy + 1) at the edge that loads its high
  half into the fill write register, one edge before the bank write. A read
  that sees the line can issue in the next cycle at the earliest, and it
  samples the bank one edge after the write. The models check the fixed rule,
  and the cover "read issues the cycle after its line was counted" shows that
  this tightest case occurs.

Send order without the capacity condition
  The send order is free of head-of-line deadlock only when each buffet can
  hold what its stream keeps while the next line arrives. With the psum buffet
  one line short (``messages_psum_cap_short``, W = 3, 5 lines) the model
  reaches this state. The psum buffet holds the three lines of row 0 (two of
  them drained) and two lines of row 1. The third line of row 1 holds the fill
  link for want of room, and input row 2 waits behind it. The psum stream waits
  with ``READ_UPDATE(5)`` of pass 0 for exactly that line, and the
  ``SHRINK(3)`` of row 0 that would make room comes only after pass 0. The
  input and weight buffets give the same deadlock when they are one line
  short.

  The fix is to hold every job to the capacity condition below. The shape
  limit ``W <= 32/L`` of the ``SHAPE`` register in :doc:`interface` does this
  with margin, because a wider shape sets ``SHAPE_ERROR`` and starts nothing.
  The exact limit that the condition allows would be ``W * L <= 64``.

Decisions for the specification
-------------------------------

The rules left these points open, and the models check them as written here.

* Occupancy counts a filled line at the edge that loads its high half into the
  fill write register (see above).
* An issued command changes head, occupancy, credits and the update table at
  the same edge that registers its decision. The next command's check then
  sees the change, with no bypass. With the change one edge later
  (``BROKEN = 2``) a ``READ_UPDATE`` of pass 1 issues one cycle behind the
  ``READ_UPDATE`` of pass 0 on the same line and reads it without the first
  update, and in the input buffet two reads take one credit or a read uses the
  head from before a shrink.
* The update table holds entry addresses (head + offset at issue), because a
  shrink of other entries moves the head while updates are outstanding. Slots
  free in the order of issue.
* An update's slot frees at the edge that loads its write register, and the
  write lands at the next edge with no register in between. One extra cycle
  (``BROKEN = 3``) lets the next read of the entry sample the bank at the edge
  of the write and return the old line.
* On single-port banks the fill half takes the bank only in a cycle in which
  no read issues, so the fill arbiter uses the check's decision of the same
  cycle. On the 1R1W psum banks the fill half waits in a cycle in which an
  update is registered.
* Reads in flight need no tracking by a shrink. A read samples its bank at the
  end of cycle 1, and a fill into an entry that a shrink in cycle 1 frees is
  written at the end of cycle 3 at the earliest.
* A credit returns after the destination frees the entry, one cycle later in
  the model. Any longer delay costs throughput only.
* After the last output row the input stream shrinks every input row it
  still holds (three rows for the 3x3 filter), so the next job starts on an
  empty buffet.
* The drain read of a pixel may go before or after the read+update of the
  pixel of the new row. Both orders pass.
* In the tile's programs the drain reads already wait for the last update of
  every psum line, so the shrink's own wait for updates never holds the psum
  stream. The scoreboard keeps it for other programs.

Send order and capacity condition
---------------------------------

The stated send order is free of deadlock when these three conditions hold for
the job. The model also passes with input row ``y + 2`` sent before the psum
lines of row ``y``.

* The psum buffet must hold two output rows, because pass 0 of row ``y``
  reads row ``y`` at offsets ``W`` to ``2W - 1`` while row ``y - 1`` is
  shrunk only after pass 0. So ``2 * W * L <= 128``, with
  ``L = ceil(N_COL / 8)`` lines a pixel.
* The input buffet must hold three input rows, because output row ``y`` reads
  rows ``y`` to ``y + 2`` before it shrinks row ``y``. So
  ``3 * (W + 2) <= 256``.
* The weight buffet must hold every weight line of the job, because the
  weights are shrunk only at its end. So ``9 * G * L <= 256``.

For the bench workload (W = 16, G = 8, ``N_COL`` = 8) the job needs 32
psum, 54 input and 72 weight lines. The widest legal shape (``W = 32/L``,
G = 8) needs at most 64 psum, 102 input and 144 weight lines, so it meets all
three conditions.

Tests for the testbench
-----------------------

Each counterexample and each broken variant is reproduced at the ports by one
of these tests.

.. list-table::
   :header-rows: 1
   :widths: 20 20 40 20

   * - Test
     - Reproduces
     - Scenario at the ports
     - Expected
   * - Back-to-back fill lines
     - fill line counted at its bank write (``pipeline_count_at_write``)
     - Keep ``fill_valid`` high through every beat of a job, so that the low
       half of each line follows the high half of the line before in the next
       cycle, and give every half a distinct pattern. With ``N_COL`` above 8
       and G = 8, also send the next job's weight lines right behind the
       current job, so that the weight buffet runs full (2 x 144 lines) while
       the current job runs.
     - Every drained pixel equals the reference, and no half of one line
       appears in another.
   * - Capacity limit
     - send order without the capacity condition (``messages_*_cap_short``)
     - Run the widest legal job (``W = 32/L``, G = 8) with both links always
       ready, and again with long ``drain_ready`` low periods. Then write
       ``SHAPE`` with ``W = 32/L + 1`` and set ``START``.
     - The legal job completes with results equal to the reference in both
       runs. The wider shape sets ``SHAPE_ERROR`` and BUSY stays clear.
   * - One-pixel rows
     - ``pipeline_late_state``, ``pipeline_late_update_write``,
       ``messages_no_update_wait``
     - Run a job with one-pixel output rows (W = 1, which gives 3G passes a
       row), so that the ``READ_UPDATE`` of each pass follows the update of the pass
       before on the same line, and the drain ``READ`` follows the last
       ``READ_UPDATE`` of its line as closely as the pipeline allows. Keep
       ``drain_ready`` high in one run and toggle it at random in another.
     - Every drained pixel contains the contributions of all passes, and the
       drain gives each pixel exactly once.
   * - Stalled columns
     - ``pipeline_late_state_input``
     - Hold ``drain_ready`` low long enough that the psum stream, the columns
       and then the input and weight reads stall with their credits at zero,
       then release it. Repeat with the release at each cycle across a row
       boundary (a shrink followed by the first read of the next row).
     - Results equal the reference, and an assertion that no L0 buffet, psum
       staging entry or drain line buffer entry is written while full never
       fires.

What the models leave out
-------------------------

* Jobs after the first. The lines of the next job follow every line of the
  current one, so the current job never waits for them.
* More than one channel group and more than one line a pixel (``L = 1``).
* Command sequences other than the tile's programs. The sequencer issues only
  these, so a shrink over an outstanding update, for example, never occurs in
  the tile.
* The L0 buffets and their read-with-shrink, which appear only as credit
  counters with a depth. The columns are one consumer that takes its L0
  entries and its staged psum line in one step.
* The input halo (an input row is ``W`` lines), the split of a drain line into two beats, the AHB programming, reset, and the
  tag-3 fill beats.
* In the pipeline model, the other buffets on the fill link. The router may
  offer the next beat of the modelled buffet in any cycle, so the send order
  is checked only in the message model.
* Sizes above those in the results table, in particular 8 update slots and
  buffets of 128 and 256 lines.
