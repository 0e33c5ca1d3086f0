Verification
============

The testbench ``glb_tile_tb`` checks ``glb_tile`` at its ports only, against
:doc:`interface`. It drives the fill link, the drain link and the AHB-Lite port
with the two clocks at their stated periods (``core_clk`` 943 ps, ``fab_clk``
2.5 ns), and it compares every drain beat and every register read with a
reference model. The model and the bench were written from the specification,
not from the RTL.

Files
-----

====================== ==========================================================
File                   Content
====================== ==========================================================
tb/glb_ref_pkg.sv      reference model: job data, fill order, expected drain lines,
                       register fields and legal shapes, and a seeded generator
tb/glb_scenario_pkg.sv port-level scenarios of the ``scoreboard`` run
tb/glb_tile_tb.sv      the bench top: clocks, resets, link drivers, AHB master,
                       checkers and the runs
tools/sim.mk           simulator command lines (``make sim``)
====================== ==========================================================

The memory and clock-gate models in ``tb/macros/`` and ``tb/cells/`` are
compiled with the RTL. The bench reads ``N_COL`` from the ``ID`` register and
sets ``L`` (lines a pixel) and the widest legal ``W`` from it. It is written
for ``N_COL`` = 10.

Running the bench
-----------------

Each run is selected with ``+test=NAME`` and ``+seed=N``, and takes the core
clock period from ``+period_ns`` (0.943 by default). Every run starts with both
resets asserted before the first clock edge and reads ``ID`` and the reset
value of every register. It prints a line as each job or step starts and ends,
and its last line is ``BENCH PASS`` or ``BENCH FAIL``. Each error is printed as
``BENCH ERROR`` with the time, and a run stops after 20 errors or at its
watchdog.

From the project root:

* ``make -f tools/sim.mk sim-two-state`` builds the bench in the two-state
  simulator, with the RTL's assertions enabled, and runs every entry of
  ``SIM_RUNS``.
* ``make -f tools/sim.mk sim-four-state`` runs the same entries in the
  four-state simulator.
* ``make -f tools/sim.mk sim`` does both.

The simulators and their command lines are in ``tools/``.

A run passes when the simulator exits 0, reports no failed assertion, and
ends with ``BENCH PASS``. Logs are in ``build/tb/logs/``. To repeat one run,
call the built binary with its plusargs, for example
``build/tb/verilator/Vglb_tile_tb +test=random +seed=4 +period_ns=0.943``.

The plusargs entries for sign-off are::

    +test=workload +seed=1
    +test=limits +seed=2
    +test=random +seed=3
    +test=random +seed=4
    +test=ahb +seed=5
    +test=core_reset +seed=6
    +test=fab_reset +seed=7
    +test=idle_reset +seed=8
    +test=scoreboard +seed=9

Checks in every run
-------------------

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Check
     - Rule in :doc:`interface`
   * - Every drain beat equals the reference, in order, and no beat arrives
       that is not expected.
     - Lines and beats, Drain link
   * - A drain beat is held unchanged while ``drain_valid`` is high and
       ``drain_ready`` low.
     - Drain link
   * - A fill beat is taken only when it is offered with ``fill_ready`` high.
       The bench offers junk (any tag, also 3) while ``fill_valid`` is low or
       ``fill_ready`` is low, and withdraws beats while ``fill_ready`` is
       low.
     - Fill link
   * - ``fill_ready`` and ``drain_valid`` are low at edge 3 and every later
       edge of a core reset until the release. With ``scan_mode`` high they
       must be low 1 ps after ``core_rst_n`` falls.
     - Resets
   * - A fill beat taken at edge 1 or 2 of a core reset is discarded. The
       bench offers the next job's first beat through the reset and sends it
       again after the release, so a beat that the tile kept would appear
       twice in the drain data. A drain beat transferred at edge 1 or 2 must
       be the next beat of the job that the reset ends.
     - Resets
   * - Link outputs change only at a ``core_clk`` edge, and AHB outputs only
       at a ``fab_clk`` edge, in reset too. With ``scan_mode`` high they may
       also change where a reset pin does.
     - Ports, Resets
   * - The AHB port is idle (``ahb_hreadyout`` high, OKAY, ``ahb_hrdata`` 0)
       from edge 2 of a fabric reset until the release. A transfer still in
       its data phase after edge 2 is dropped.
     - Resets
   * - While ``core_rst_n`` is low, an access to a core register that is
       answered after ``fab_clk`` edge 3 of the reset gets ERROR.
     - Resets
   * - Every reset that the bench drives lasts at least 4 ``fab_clk``
       cycles, and ``fab_clk`` does not stop while a reset is asserted. The
       run fails if a step breaks either rule.
     - Resets
   * - No output is unknown once its reset has acted.
     - Ports
   * - ``ahb_hrdata`` is 0 in every cycle but the last cycle of an OKAY read.
     - AHB-Lite port
   * - ERROR takes two cycles (``ahb_hreadyout`` low then high, ``ahb_hresp``
       high in both). An IDLE or BUSY transfer gets a zero-wait OKAY. With no
       transfer in its data phase (also after an address phase with
       ``ahb_hsel`` low), ``ahb_hreadyout`` is high and ``ahb_hresp`` OKAY.
     - AHB-Lite port
   * - A write with an idle crossing, the first four writes of a burst and
       every ``ID`` read take no wait state. A read with an idle crossing
       takes at most 8. No access waits more than 64 cycles.
     - AHB-Lite port
   * - ``STATUS`` has the expected bits wherever they are decided at the
       read: BUSY from the START write to the last drain beat, DONE after it,
       TAG_ERROR from 12 cycles after a tag 3 beat.
     - Registers
   * - ``MAC_CYCLES`` equals ``3G x 3W x H`` after a job. ``CYCLES`` lies
       between the bench's own count from START to the last drain beat and
       that count plus the START write's crossing, and is at least
       ``MAC_CYCLES``.
     - Registers
   * - During a job, ``CYCLES`` lies within 3 cycles of the bench's count from
       START to the read (both taken across their crossing), ``MAC_CYCLES``
       is at most that count and at most ``3G x 3W x H``, and neither goes
       down between two reads of one job.
     - Registers (the counters count live)
   * - ``SHAPE`` reads back bits 19:16, 15:8 and 5:0 only, and ``CTRL`` reads
       0.
     - Registers
   * - Every job ends, with no 6,000 cycles without a transfer while the
       router is ready.
     - Fill link, Drain link
   * - Where the link has held at a partial-sum beat for at least 5 cycles
       before the drain read of a row's last line, ``fill_ready`` stays low
       until the cycle before ``drain_valid`` first shows that line's low half
       (rows 0 to ``H-2``, with ``drain_valid`` low in the cycle before the
       row's first beat and ``drain_ready`` high since). The beat that waits
       is the older of the last two beats that the tile took.
     - Link timing
   * - For a job started while the tile is idle and holds no line of
       another job, whose weight beats are offered in every cycle once a
       STATUS read shows BUSY, ``fill_ready`` is low in exactly ``8L`` cycles
       between the first and the last weight beat, or 7 for ``G`` = 1 with
       ``L`` = 1. A job with a gap or a tag 3 beat among its weight beats is
       only noted.
     - Link timing

A check of ``STATUS`` skips a bit only while the read could have been executed
before or after the event that changes it.

Edges of a reset are counted as in :doc:`interface`, edge 1 being the first
edge after the pin falls, in each clock. A pin that falls less than 50 ps from
an edge falls in that edge's setup and hold window, so either that edge or the
next can be edge 1. The bench then accepts a transfer at every edge
that can be edge 1 or 2, and expects the outputs in reset only from the later
edge 2. Each run prints a line for such a reset.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Run
     - What it drives
     - What it shows
   * - ``workload``
     - ``G`` = 8, ``H`` = ``W`` = 16 (an 18 x 18 input, 324 lines against the
       256-line input buffet), START first, then every beat in the fill order
       with ``fill_valid`` always high and ``drain_ready`` always high.
     - Every drain beat, and the throughput: ``FIGURE mac_util_pct`` is the
       useful multiply-accumulates (``H W N_COL 4G 9``) over
       ``4 N_COL`` times the cycles from the first fill beat to the last drain
       beat, and ``FIGURE cycles`` is that count. The run fails below 87.5%.
       It also gives the activity for power. Covers O1, O2, O3.
   * - ``limits``
     - START before any fill with one beat every 8 to 24 cycles and three tag 3
       beats (one may fall between two halves of a line). Illegal shapes
       (``W`` = 0, ``32/L + 1``, 33, 63, ``H`` = 0, ``G`` = 0, 9, 15) with
       START. A CTRL write without bit 0. The smallest job with every unused
       ``SHAPE`` bit set. The partial-sum buffet filled before START
       (``W = 32/L``, 5 rows, so the sums wrap), then SHAPE and START written
       while BUSY, once with a legal and once with an illegal SHAPE, and both
       counters read while BUSY. Thirteen queued jobs of ``W`` = 1 that fill
       the input buffet (the inputs wrap). ``W`` = 2 with drain stalls. Jobs
       of ``G`` = 8 queued until the weight buffet is full (the weights wrap).
     - Empty and full buffets: the link holds once a buffet is full (no beat
       taken for 300 cycles) and not before every line that fits, and the job
       completes. TAG_ERROR without any effect on the data or on the pairing
       of other tags, SHAPE_ERROR with nothing started, W1C of each bit, and
       START ignored while BUSY (the job keeps its shape, and an illegal SHAPE
       sets no SHAPE_ERROR). ``W`` = 1 and 2 make
       updates and shrinks of the same lines follow each other closely.
   * - ``random`` (seeds 3 and 4)
     - Six jobs of random legal shape (up to about 2,600 column cycles), random
       or extreme data (-128, 127 and sums near the INT32 limits), random gaps
       and pauses of 20 to 300 cycles on ``fill_valid``, delays before the
       lines of one tag, junk and withdrawn beats, high halves sent after the
       next line of the other tag, tag 3 beats, ``drain_ready`` low at random
       and for 100 to 600 cycles at a time, the next job's lines sent before
       the current job ends, random register reads during jobs (also
       ``CYCLES`` and ``MAC_CYCLES``), scan inputs
       toggling, and the fabric clock stopped for 700 core cycles.
     - No line lost, repeated or shifted when the columns stall behind either
       link. Covers L1.
   * - ``ahb``
     - Every register, the ``SHAPE`` fields with all ones and random words,
       each ERROR kind (sizes 0, 1, 3 to 7, unaligned and unmapped addresses,
       writes to ``ID``, ``CYCLES`` and ``MAC_CYCLES``), each W1C bit alone, 48
       write-then-read pairs issued back to back (SHAPE, START then STATUS,
       clear then STATUS) at random phases of ``fab_clk`` against
       ``core_clk``, bursts of 8 and 12 writes and mixed bursts, IDLE, BUSY and
       SEQ transfers, a write with ``ahb_hsel`` low, a transfer held by another
       slave's wait states, ``ahb_hsel`` low between transfers, and the fabric
       clock stopped.
     - Register map, reset values, the two-cycle ERROR with no effect, and
       that a read after a write returns the written value at every phase
       offset (the run prints how the write edges fall in eighths of the core
       period). Covers L3.
   * - ``core_reset``
     - Four core resets in mid-job with ``fill_valid`` and ``drain_ready``
       high, asserted at 0.08, 0.33, 0.58 and 0.83 of the core period. The
       second one lands while a ``STATUS`` read is in progress, the fourth
       during a job of the largest legal shape (``H`` = 255). In reset,
       ``STATUS`` and ``SHAPE`` accesses and an ``ID`` read. The release falls
       at a random point of the fabric cycle, with an AHB access (STATUS or
       SHAPE read, SHAPE write, START) at the first fabric edge after it and
       the next job's first beat offered at the first core edge. The accesses
       in reset start at ``fab_clk`` edge 3.
     - Beats taken or transferred at edges 1 and 2 discarded or belonging to
       the ended job (the run prints how many of each), none from edge 3 on,
       ERROR for accesses to core registers from ``fab_clk`` edge 3 on, a read
       in progress answered ERROR once the reset reaches the crossing (an
       answer before that must show BUSY), ``ID`` still read, ``fill_ready``
       high within 4 cycles of the release, the first access either ERROR or
       OKAY with correct data or effect, every register 0 after the reset,
       then a full job with correct data. Covers L4.
   * - ``fab_reset``
     - A fabric reset in mid-job just after a posted ``SHAPE`` write, with
       transfers during the reset from edge 3 and transfers at the first four
       fabric edges after the release (two writes, then two ``ID`` reads). A
       second one while a read is in progress, followed by the fabric clock
       stopped for 600 core cycles once the reset is released. A third while
       idle, asserted at a ``fab_clk`` edge. Then, for 1 to 8 writes, that
       many ``SHAPE`` writes with distinct values, 10 fabric cycles for the
       core to execute them, a fabric reset, and a ``SHAPE`` write and a
       ``START`` due in the first two address phases after its release.
     - The AHB port is idle (``ahb_hreadyout`` high, OKAY, ``ahb_hrdata`` 0)
       from edge 2, the read in progress either answered before it or
       dropped, transfers in reset and at the first two edges after it get a
       zero-wait OKAY and have no effect, the ``ID`` read at the third edge is
       ignored or answered, the one at the fourth is answered, the posted
       write is either executed or lost, the jobs complete
       with correct data and the core registers keep their values. After
       each of the last eight resets the two writes are ignored, and every
       core register, ``SHAPE`` included, holds the last value written
       before the reset.
   * - ``idle_reset``
     - A job finishes and DONE stays set (the second time also TAG_ERROR and
       SHAPE_ERROR), the core idles for 60 cycles, the core reset is held for
       20 cycles, and ``STATUS`` is read from the first fabric edge after the
       release onward.
     - No read after the release shows DONE, BUSY or any other bit, and every
       register is 0. Covers L2. A last core reset with ``scan_mode`` high,
       where the synchronizers are bypassed, must hold ``fill_ready`` and
       ``drain_valid`` low while ``core_rst_n`` is low and leave the registers
       at 0.
   * - ``scoreboard``
     - The port-level tests of :doc:`scoreboard_model`: lines back to back
       with the next job's weights behind them, the widest legal job with and
       without long drain stalls, one-pixel rows with ``drain_ready`` high and
       toggling, ``drain_ready`` held from START and released at each of 25
       cycles from 4 before the first drain beat, ``W`` = 1 and 2 with drain
       stalls, partial-sum and input lines sent late, and one pixel wider
       than the widest legal job. Then the scenarios of the table below.
     - The counterexamples of the models do not occur at the ports, and the
       columns, the staging and the buffets hold and resume without loss
       wherever the scenarios below make them wait.

The ``scoreboard`` run ends with these scenarios:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Scenario (``G``, ``H``, ``W``)
     - Traffic
     - What waits
   * - ``late_psum_rows`` (8, 3, 16), (1, 4, 16), (1, 8, 1)
     - The router pauses for 1,500, 300 and 200 cycles before the
       partial-sum lines of every row from 1 on.
     - The columns start the row on input rows ``y`` and ``y+1`` and stop at
       the last tap of the first pixel until its read+update has issued in
       both column groups.
   * - ``late_psum_second_line`` (8, 3, 1), (1, 4, 16)
     - The pause of 300 cycles falls between the two lines of the row's first
       pixel.
     - Group 0's read+update issues and group 1's waits, and with it the last
       tap.
   * - ``full_psum_buffet`` (1, 90, 1) twice, (2, 45, 2)
     - Every line is queued before START, which follows once the link has
       held for 100 cycles. ``drain_ready`` high, toggling, or low for 10 to
       60 cycles at a time.
     - Each row shrink is refilled at once from the held link, right behind
       the last drain read of the freed lines, and not before the cycle that
       Link timing in :doc:`interface` gives.
   * - ``weights_ahead_inputs_late`` (8, 2, 2), (8, 2, 1)
     - 40 and 60 idle cycles before every input line.
     - The columns wait for inputs while every weight is in, so the weight
       stream waits on full L0 weight buffets in both groups.
   * - ``late_psum_drain_held`` (1, 6, 16), (8, 3, 16), (1, 8, 1)
     - The router pauses for 300, 1,500 and 200 cycles before the
       partial-sum lines of every row from 1 on, and ``drain_ready`` is held
       low from the first offer of those lines for 150 to 450, 200 to 1,000
       and 100 to 300 cycles.
     - The read+update of the next row's first pixel waits for its own late
       lines and behind the drain reads of the row before, which wait for the
       drain link. The columns stop at its last tap in both cases.
   * - ``drain_held`` (1, 8, 1), (8, 2, 16)
     - ``drain_ready`` low for 100 to 500 cycles at a time.
     - The drain reads, then the partial-sum stream and the staging credits
       of both groups, then the columns.

Adding scenarios
----------------

A scenario of the ``scoreboard`` run is one job and its traffic. To add one,
append it in ``scoreboard_scenarios`` in ``tb/glb_scenario_pkg.sv``: start
from ``scenario(name, G, H, W)`` and set the fields that differ (fill gaps
and pauses, delays before the lines of one tag, ``drain_ready`` low chance and
pauses, split lines, tag 3 beats, a pause before the partial-sum lines of
each row and a ``drain_ready`` hold at its end, START before the fill, after
it or once the link holds,
``queue_next`` to send the next scenario's lines behind this job, or
``hold_sweep`` to release a held ``drain_ready`` at a range of cycles). The
run checks every scenario with the same checkers, so a scenario needs no
expected values of its own. Keep the run under about 3 seconds in the
two-state simulator. To repeat some scenarios alone, add
``+scenario=PREFIX``, which keeps those whose name starts with it, or only
the scenario of that exact name where there is one.

When you extend the bench, drive a port only from a process of the bench
module, never from inside a class method. The two-state simulator does not
re-evaluate continuous assignments after a write made in a class method, which
is why the resets are driven through the events ``core_rst_drive`` and
``fab_rst_drive``. The steps are methods of a class so that each is compiled
once.

Buffet unit test
----------------

The tile's sequencer never shrinks lines that are not yet filled, so the
bench can't show the occupancy part of the shrink rule, and only part of its
update rule. ``tests/buffet/buffet_rules_tb.sv`` therefore drives one input
buffet and one partial-sum buffet (``glb_buffet`` with ``N_COL`` = 10) at
their own ports, from a model of the sequencer's command register, and a
reference model checks the cycle of every command and every line that is
read.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Case
     - What it shows
   * - 1
     - A shrink of 3 into an input buffet that holds 2 lines waits, and so
       does the read behind it, also while only the low half of the third
       line is written. The shrink issues 2 cycles after the third line is
       counted, and the read of offset 0 then waits for the next line and
       returns it, not the old SRAM contents.
   * - 2
     - A shrink equal to the occupancy issues at once. A shrink of one more
       line than the occupancy waits 300 cycles for its last fill.
   * - 3
     - A partial-sum shrink waits for an outstanding update at the first,
       the last and a middle freed offset, at even and odd heads, for a
       shrink of 1 and across the end of the ring. A shrink issues at once
       past an outstanding update just outside the freed range, and a read
       of an entry with an outstanding update waits for it and returns the
       updated line.

Run ``make buffet_rules``. It prints each step and ends with ``UNIT PASS``.
``make buffet_rules_fails`` builds the same test with a copy of
``glb_scoreboard.sv`` whose shrink check ignores the occupancy, and passes
only when case 1 fails. Both run in CI.

Fabric reset and core registers
-------------------------------

A fabric reset alone must leave the core registers unchanged, and it resets
both sides of the crossing. The ``fab_reset`` run ends with eight fabric resets
taken after 1 to 8 executed ``SHAPE`` writes, so that the crossing's pointers
stand at each position when the reset comes. With the core side of the
crossing held out of the fabric reset, the core executes stale FIFO entries
again after the release, and ``SHAPE`` reads an older value. ``make
sim_fab_reset_fails`` builds the bench on a copy of the RTL in which
``u_fab_reset_core`` takes 1 in place of ``fab_rst_n`` and passes only when the
``fab_reset`` run fails there on register ``00c`` (``SHAPE``). It does:

.. code-block:: text

   4124.587 ns BENCH ERROR after 4 writes and a fabric reset: register 00c reads 00080403, expected 00010404 (mask ffffffff)

The second bench ``tests/fab_reset/fab_reset_registers_tb.sv`` writes ``SHAPE``
1 to 9 times in turn, pulses ``fab_rst_n`` alone for 10 fabric cycles after
each group, and reads ``SHAPE`` and ``STATUS``, which must show the last value
written and 0, both with OKAY. The sign-off configurations name it as an extra
bench, so it counts in the bench, coverage and mutant checks of a sign-off run
but not of a release run.

Revision 2
----------

Revision 2 of the 1.2 GHz grade adds ``STATUS.DRAIN_STALL`` and reads
``0x474C02nn`` from ``ID`` (:doc:`interface`). Its testbench is the one above
with ``eco/rev2_tb.patch`` applied. ``make meco_sources`` copies ``rtl/`` and
``tb/`` to ``build/meco/src`` and applies that patch together with the RTL
patch, and ``designs/glb_tile_1200_meco.json`` runs the bench from there. The
patch changes the reference model for every run and adds three runs. The
other runs drive the same traffic as in revision 1.

The bench checks the revision byte of ``ID`` apart from ``N_COL``. A part
that reads revision 1 fails the check in every run, and the run goes on with
the ``N_COL`` that it read, so its ``DRAIN_STALL`` checks report as well.

Every check of ``STATUS`` also checks bit 4. The bench records each
``core_clk`` edge at which ``drain_valid`` is high and ``drain_ready`` low (a
held edge), and each clear of the bit: a write of 1, from its address phase,
and a core reset, at its release. The core executes a read between its
address phase and its answer, and a clear before any read issued after it.
For a read, the last clear issued before it decides:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Condition
     - Bit 4 expected
   * - A held edge lies at least 2 core cycles before the read's address
       phase, and after the answer of a read that followed the clear (or
       after the release, for a reset)
     - set
   * - A beat was held at every edge from 2 cycles before the clear's
       address phase to the read's answer, so the edge at which the clear
       executes also sets the bit
     - set
   * - No edge from 2 cycles before the clear's address phase to the read's
       answer was held
     - clear
   * - Any other case, where the set may fall before or after the read or
       the clear
     - either

The second row assumes that the bit is set the same number of cycles after
every held edge.

The plusargs entries of revision 2 are those of revision 1 and these three::

    +test=drain_stall +seed=10
    +test=stall_core_reset +seed=11
    +test=stall_fab_reset +seed=12

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Run
     - What it drives
     - What it shows
   * - ``drain_stall``
     - An ``ID`` read, then a job with ``drain_ready`` low at random only
       while ``drain_valid`` is low. A job with one beat held for one edge.
       A write of 1 to DONE, TAG_ERROR and SHAPE_ERROR, then a write of 1 to
       DRAIN_STALL with a STATUS read in its data phase. One more held edge
       after the clear. A beat held from 8 cycles before a clearing write
       until after the read that follows it.
     - ``ID`` reads ``0x474C02nn``. A beat taken at the edge where it is
       first offered never sets the bit, also right after ``drain_ready``
       rises. One held edge sets it, writes of 0 to it leave it, and a write
       of 1 clears it. A set in the cycle of the clearing write leaves it
       set, both in the read right after the write and once the beat is
       taken.
   * - ``stall_core_reset``
     - Two core resets in mid-job with the bit set, the next job's lines
       queued and offered through the reset. The first lands with
       ``drain_ready`` low at random, the second while a beat is held, so
       that edges 1 and 2 of the reset are held edges. A STATUS read at the
       first fabric edge after the release and again until one is answered
       OKAY, then a job with every beat taken at once, and a last job with
       one held edge.
     - The core reset clears the bit. The first STATUS read answered after
       the release shows it clear, and an ERROR is allowed only within 4
       fabric cycles of the release. It stays clear through a job without a
       held beat and is set again by one held edge.
   * - ``stall_fab_reset``
     - Three fabric resets, each with a write of 1 to DRAIN_STALL and a
       STATUS read while it is asserted, and on its release a write of 1 to
       DRAIN_STALL and STATUS reads at the first four fabric edges. The first
       falls in mid-job with the bit set and every later beat taken at once,
       the second while idle with the bit clear, and the third while a beat
       is held.
     - The fabric reset leaves the bit as it was. The writes in reset and in
       the first two fabric cycles after it are ignored, the read at the
       third edge is ignored or answered, and the first read that is
       answered shows the bit unchanged. A beat held while the fabric side
       is in reset sets it.

The three runs read STATUS only where the bench knows bit 4, and fail if a
read that they place does not decide it. Each prints the STATUS value and the
count of held edges at every such read.

With the revision 1 RTL every run fails at the ``ID`` check, and the three
runs above also fail at their first read that expects the bit set, for
example::

    919.087 ns BENCH ERROR STATUS after one held edge: register 008 reads 00000001, expected 00000011 (mask ffffffff)

Limits of the revision 2 checks:

* A clear that wins over a set in its own cycle can't be seen at the ports
  when the set takes 1 or 2 cycles. The beat that is still held sets the bit
  again at the next edge, and the bench can't place a single held edge at the
  cycle in which the core executes the clear. The bench checks only that a
  beat held through every cycle in which the clear can execute leaves the bit
  set.
* The 2-cycle bound is checked only as far as the crossing allows. The bench
  knows the cycle of a read only to within its time in the crossing, so a
  set that takes a few cycles longer but reaches STATUS before the read
  executes passes.
* Sign-off's mutant draw of the revision 2 sources holds no mutant in the
  ``DRAIN_STALL`` logic or in ``ID``. It catches 26 of 30, and its survivors are the
  four listed under "Changes that no port-level test can show". Coverage of the
  revision 2 sources is 781 of 783 lines and 386 of 387 branches, the misses being
  those of revision 1.

Wide derivative
---------------

``glb_tile_wide`` builds the input and weight buffets from two single-port
``fakeram_256x128`` banks each, in place of four ``fakeram_256x64``. Bank ``b``
holds bits ``128b+127`` to ``128b`` of every 256-bit line, so a fill half writes
one bank, and a read of any slice reads the whole bank that holds it. The
partial-sum buffet keeps its four ``fakeregfile_128x64``.
``designs/glb_tile_wide.json`` compiles ``rtl/glb_banks_wide_pkg.sv`` in place
of ``rtl/glb_banks_pkg.sv``, which selects the ``gen_wide_port`` banks of
``glb_buffet``. The testbench is the one above without any change, and it
drives the same ports with the same traffic.

The memory model ``tb/macros/fakeram_256x128.sv`` uses the port names of the
kit's LEF and Liberty views. A write replaces the addressed word. ``rd_out``
changes only on a read and keeps the last word read through writes and idle
cycles. The Liberty view defines ``rd_out`` only as a read of ``addr_in`` at
the rising edge of ``clk`` and gives no value for a write or for ``ce_in``
low. ``sram_sp_256x128`` samples ``rd_out`` only in the cycle after a read, so
no result depends on that choice. With a copy of the model that changed
``rd_out`` on every write and idle cycle, every run gave the same port trace.
The kit's Verilog view is not used as a model because its write ORs the new
data into the old word.

Sign-off of the derivative's sources
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

To check the derivative's sources, run from the project root::

    signoff run signoff/glb_tile_wide.toml --only lock,design,bench,coverage,mutants --out build/signoff_wide_ver

The same command on ``signoff/glb_tile.toml`` with ``--out
build/signoff_base_ver`` checks ``glb_tile`` as it now reads
``rtl/glb_banks_pkg.sv``. Both runs ended in ``SIGNOFF PARTIAL`` with the
five checks passed:

.. list-table::
   :header-rows: 1
   :widths: 34 14 26 26

   * - Figure
     - Bar
     - ``glb_tile_wide``
     - ``glb_tile``
   * - Bench runs passed
     - all
     - 9 of 9
     - 9 of 9
   * - Throughput on ``workload`` (``bench_mac_util_pct``)
     - 87.5%
     - 96.29% (19,143 cycles)
     - 96.29% (19,143 cycles)
   * - Lines covered
     - 90%
     - 99.743% (776 of 778)
     - 99.743% (776 of 778)
   * - Branches covered
     - 90%
     - 99.74% (383 of 384)
     - 99.74% (383 of 384)
   * - Mutants caught, all
     - 85%
     - 90% (27 of 30)
     - 90% (27 of 30)
   * - Mutants caught, control
     - 70%
     - 100% (20 of 20)
     - 100% (20 of 20)

The ``glb_tile`` figures equal those of release 1.4. Its mutant figure lies at
the upper end of its range because the equivalence proof of the
``streams_done`` mutant finished in both runs. The lines and the branch that
are not covered are the same in both, at ``rtl/glb_sequencer.sv`` lines 839
and 840. They carry the cycle counters into their upper 16 bits, and no job of
the bench lasts 65,536 cycles.

The two draws differ only where the bank wrappers differ. In the derivative's
draw, a mutant of the reset logic of ``sram_sp_256x128`` was caught in the
overall draw and another in the control draw, and ``data_load`` stuck at 1 in
the same wrapper was set aside and redrawn under sign-off's rule for a RAM's
idle pins. Both draws proved the same four mutants equivalent and left the
same three alive. Each survivor was also written into a copy of the
derivative's RTL and run through the nine entries with ``+trace``. Not one
fill, drain or AHB transfer differed from the unchanged RTL in any cycle, and
the unchanged derivative gave the same trace as ``glb_tile``.

.. list-table::
   :header-rows: 1
   :widths: 8 34 58

   * - No.
     - Change
     - Why the bench does not catch it
   * - 24
     - Bit 0 of a slot's offset inverted in ``slot_freed`` of the partial-sum
       scoreboard (``rtl/glb_scoreboard.sv`` line 224), which decides whether
       a shrink must wait for an outstanding update
     - The sequencer shrinks the partial-sum buffet only by ``WL`` lines, and
       ``L`` = 2 with ``N_COL`` = 10, so the amount is always even. An offset
       and the same offset with bit 0 inverted then lie on the same side of
       the bound, and the shrink waits in the same cycles. A shrink of
       an odd amount, as in case 3 of the buffet unit test, would show it.
   * - 25
     - Group 0's staging credit taken by group 1's read+update instead of
       group 0's own (``rtl/glb_scoreboard.sv`` line 271)
     - The partial-sum stream issues line 0 (group 0) and then line 1
       (group 1) of every pixel, with at most a drain read between them.
       Group 0's credit is therefore taken a few cycles late but always
       before group 0's next read+update checks it. Only a command order that
       the sequencer never issues would show it.
   * - 33
     - Bit 2 of group 0's ``staging_grown`` stuck at 1 in the sequencer
       (``rtl/glb_sequencer.sv`` line 782), so group 0's staging count never
       reads zero and the last tap waits only on group 1's count
     - Group 0's read+update of a pixel always arrives before group 1's, so
       group 1's count never exceeds group 0's, and group 1's check alone
       holds the last tap in the same cycles. The RTL assertion
       ``staging_never_overfilled`` fails in every run of the bench's own
       build (at 447 ns in ``workload``), but the mutant build carries no
       assertions. With one
       column group (``N_COL`` up to 8) the ``late_psum_rows`` scenarios
       would catch it.

All three are equivalent at the tile's ports with ``N_COL`` = 10, but none is
equivalent as a change of its own module, and sign-off's equivalence proof
settled none of them. They are the survivors 24, 25 and 33 of ``glb_tile``'s
draw, listed under "Changes that no port-level test can show". Note that the
bank change does not touch the partial-sum scoreboard or the sequencer.

Not yet run on the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The checks above ran on the RTL only. The bench on the derivative's netlists,
the equivalence proof of its netlist against the RTL and the scan flush
through its chains are run by the layout flow and are to follow. The
four-state simulation was not run on the derivative's sources. The buffet
unit test (``make buffet_rules``) can't be built with
``rtl/glb_banks_wide_pkg.sv``, because its harness preloads the SRAM models
of the four 256x64 banks by their hierarchical paths, so the 256x128 banks
have no unit test of their own.

What is not checked
-------------------

* ``scan_out`` and the scan inputs in shift mode. The bench toggles
  ``scan_in`` with ``scan_en`` and ``scan_mode`` low and checks nothing on
  ``scan_out``, whose value in functional mode is not specified.
* ``drain_data`` while ``drain_valid`` is low, which is not defined.
* The setup and hold window of the reset synchronizers, in the testbench. The
  simulation samples a pin at the first edge after it changes, so a run never
  shows edge 1 one edge late, and the bench only allows for it. The reset skew
  check (:doc:`own_checks`) delays the flops that ``fab_rst_n`` reaches on the
  netlists, one at a time. No check delays those of ``core_rst_n``.
* A fabric reset and a core reset asserted together, other than at power-on.
* A credit returned too many to the drain line buffer's counter. Its 2 bits
  wrap from 3 to 0, which the credit-range assertion can't see. The drain
  reads would then stop, and only the check that every job ends shows it.
* The exact beat at which a full buffet holds the link. The bench checks that
  every line that fits is taken first and that the link then holds.
* Throughput above the specification's 87.5%. A change that slows the
  pipeline but keeps the workload above 87.5% passes every run.
* The number of outstanding updates. Eight at once can't be forced from the
  ports, because the partial-sum staging holds 4 lines.
* The bound of 8 wait states for a read queued behind other accesses.
* Cycle counts other than those of Link timing in :doc:`interface`. The
  specification allows the read paths to the columns a second distribution
  stage, so the bench checks data, order, the 87.5% floor and the link timing,
  which rests on the weight reads, the drain path and the partial-sum shrink
  as built.

Changes that no port-level test can show
----------------------------------------

Sign-off's mutant check has left the following changes alive in one draw or
another. With ``+trace`` the bench prints every fill and drain transfer and
every AHB response with its cycle on lines that begin with ``TRACE``, so two
builds can be compared. The survivors of the present draw were traced again
through every run of the present bench (``runs/13_mutants_trace.rst``). Four
change no transfer at all, and are listed below. The partial-sum shrink
without its check cycle and the credit flag of group 1 changed only the cycle
of fill and drain transfers, and the checks of Link timing in
:doc:`interface` now catch them (``runs/14_mutants_attempt1.rst`` and
``runs/15_mutants_attempt2.rst``). With ``N_COL`` = 10 the present draw then
has 26 of 30 caught over all modules, the bar, and 20 of 20 in control logic.

The mutant build takes ``glb_tile`` from a flat netlist without assertions, so
the RTL's own assertions can't catch a mutant there. In the bench's own build,
``staging_never_overfilled`` fails at once on the change to the last tap's
check below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Change
     - Why the ports can't show it
   * - The last tap's check ignores group 0's count of read+updates, or
       that count never falls below 4
     - With ``L`` = 2 the read+update of line 0 of a pixel always issues before
       that of line 1, and one last tap claims one of each, so group 1's count
       never exceeds group 0's and its own check decides alone. The ports are
       identical cycle for cycle. With ``N_COL`` up to 8 there is one group,
       and the ``late_psum_rows`` scenarios make its check decide.
   * - Group 0's staging credit is taken by group 1's read+update
     - The stream issues group 0's and then group 1's read+update of a pixel,
       with at most a drain read between them, so the credit is taken at most
       a few cycles late and always before the next read+update of group 0 is
       checked. The ports are identical cycle for cycle.
   * - Bit 0 of an outstanding update's offset inverted in the shrink check
     - Every partial-sum shrink frees ``WL`` lines, an even number, from an
       even head, so inverting bit 0 of an offset never moves it across the
       freed range.
   * - BUSY may clear while the weight stream is not idle
     - The change has no effect. While the weight stream's phase is not idle,
       its command register is valid in every cycle but the one after the
       launch, and in that cycle the input stream's phase is not idle either.
   * - The core side of the crossing leaves reset one ``core_clk`` edge early
     - Both sides of the crossing share one reset, and the fabric side leaves
       it two ``fab_clk`` edges (at least 2.5 ns) after the release, later than
       the core side in either case, so no access reaches the core side
       sooner. The ports are identical cycle for cycle. This change is not in
       the present draw and was not traced again.
