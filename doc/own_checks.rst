Scan, reset, hold buffer, slot, spare and layout checks
=======================================================

Two simulations cover what sign-off does not: a shift through every scan chain
of the stitched netlist, and a four-state run in which no control output may be
unknown after reset. Both run in the four-state simulator on the kit's cell
models, start from X and take well under a minute. You run them with the make
targets below, which the main Makefile takes from ``tools/checks.mk``.

========================= ==============================================================
Target                    What it runs
========================= ==============================================================
``scan_flush``            traces the chains of the scan netlist, holds them to the chain
                          report and shifts a pattern through all of them
``scan_flush_fails``      the same on a copy with two scan inputs swapped, which must fail
``reset_x``               the reset check on the RTL, the synthesized netlist and the
                          scan netlist
``reset_x_fails``         the reset check on a copy in which one flop has lost its reset
                          term, which must fail
``reset_skew``            the fabric reset released with each flop that ``fab_rst_n``
                          reaches 30 ps late in turn, on the synthesized netlist and the
                          scan netlist
``reset_skew_fails``      the same on a copy in which ``fab_rst_n`` has a second
                          synchronizer in ``fab_clk``, which must fail
========================= ==============================================================

The scan netlist is written from the final routed database once it exists,
and from the globally placed one (``3_3_place_gp``) until then. Set
``SCAN_STAGE`` to check another saved stage. Outputs go to ``build/checks/``.

Cell models
-----------

The kit models only its RVT cells. ``tests/cells/cell_models.py`` writes a
copy of them at run time under each flavour's name (``_R``, ``_L``, ``_SL``),
because the flavours differ in timing alone. No cell model of the project's
own is needed for the netlists. The RTL run uses the memory and clock-gate
models of ``tb/macros/`` and ``tb/cells/``, and the netlist runs use the same
memory models, since the memories are macros there.

Scan shift
----------

``tests/scan/scan_chains.py`` follows each chain in the netlist from
``scan_in[i]`` to ``scan_out[i]`` through scan inputs, buffers, inverters (clock
inverters among them, which the repair can also place on a scan path) and the
lock-up latch. It counts the inversions on the way, since every scan flop
outputs QN only, and compares the length and end flops of each chain with
``scan_chains.txt``. It fails on a report line it cannot read, a chain missing
from the netlist or the report, a chain that branches or loops, and any scan
flop left off the chains. It writes the chain lengths from the report and the
inversions from the netlist into a package for the testbench, and it writes
that package even where it fails, so that the simulation still runs and judges
the disputed chain.

``tests/scan/scan_flush_tb.sv`` holds ``scan_en`` and ``scan_mode`` at 1 and
both resets released, which the reset synchronizers' scan bypass passes
straight to the logic. Both clocks run at 10 ns. The core clock rises 2.5 ns
after the fabric clock, so the chain that crosses from the fabric to the core
domain shifts correctly only through its lock-up latch. The bench drives a
random bit into each chain every cycle for twice the longest chain plus 64
cycles. Once a chain is full it compares every ``scan_out`` bit with the bit
shifted in a chain length earlier, inverted where the chain inverts. It prints
progress every 500 cycles and a result per chain, and fails on any mismatch or
unknown bit.

``tests/scan/break_chain.py`` makes the bad input for ``scan_flush_fails``. It
swaps the scan inputs of two neighbouring flops in the middle of chain 3, so
that the first of them loads its own output and the chain is one flop short.
The target passes only if the simulation itself fails chain 3.

Reset
-----

``tests/reset_x/reset_x_tb.sv`` runs the tile with ``scan_en`` and
``scan_mode`` at 0 and both clocks at their periods (943 ps and 2.5 ns). Both
resets are low from the start for 24 fabric cycles and are then released
together between edges. The outputs are checked between the edges of their
clock from the second fabric edge on, because each reset synchronizer takes two
edges of its own clock to assert the reset.

=============================== ======================================================
Phase                           Checked
=============================== ======================================================
In reset, from the second        ``fill_ready`` and ``drain_valid`` 0; ``ahb_hreadyout``
fabric edge                     1, ``ahb_hresp`` 0 and ``ahb_hrdata`` 0
100 idle fabric cycles after    the same AHB values, ``drain_valid`` 0, and
release                         ``fill_ready`` 1 from the fifth core cycle
One AHB write and read of       ``fill_ready``, ``drain_valid``, ``ahb_hreadyout``,
``SHAPE``, one fill beat, then  ``ahb_hresp`` and ``ahb_hrdata`` known; the read
40 idle fabric cycles           returns the written value with OKAY
=============================== ======================================================

``drain_data`` is not checked, because it is not defined while ``drain_valid``
is low. ``ahb_hrdata`` is checked throughout, because the interface defines it
as 0 outside the last cycle of a read.

``tests/reset_x/remove_reset.py`` makes the bad input for ``reset_x_fails``.
It looks through the data cone of the fill link's ready flop
(``u_fill.ready_q``) for the first gate input that reset changes. It finds
that input by evaluating the cells' Liberty functions with the reset asserted
and released, and it ties the input to its released value.

Reset skew
----------

A zero-delay simulation takes a reset release in every flop at the same edge,
so it cannot show two synchronizers of one pin that take a release one edge
apart. ``tests/reset_skew/skew_netlist.py`` finds every flop whose D input
``fab_rst_n`` reaches through logic with ``scan_mode`` low. It stops at any
gate that ``scan_mode`` also reaches, which is where the synchronizers' scan
bypass sits, and it fails where the pin reaches no flop or a pin other than D.
It puts a delay cell of the bench ahead of each such D input and lists the
flops in a package.

``tests/reset_skew/reset_skew_tb.sv`` resets the tile, lets it idle, and then
pulses ``fab_rst_n`` low for 10 fabric cycles, releasing it 45, 35, 25, 15 and
5 ps before a fabric edge. It does this once with no flop delayed and once with
each listed flop 30 ps late, an ordinary difference of wire delay and clock
arrival between two flops. From two cycles before each release it drives a
``STATUS`` read into every address phase for 16 cycles. Every read must end
with OKAY, within 64 cycles, and at least one read after each release must be
served through the crossing. A read inside the 2 to 3 cycles after the release
is ignored with a zero-wait OKAY, as the interface allows.

``tests/reset_skew/join_resets.py`` makes the bad input for
``reset_skew_fails``. It gives the first flop of the core reset's fabric
synchronizer (``u_core_reset_fab``) the AND of ``core_rst_n`` and
``fab_rst_n``, so that ``fab_rst_n`` has a second synchronizer in ``fab_clk``
feeding the crossing. With that flop late and the release 25, 15 or 5 ps before
an edge, the AHB slave leaves reset an edge before the crossing, and the read
in the first address phase after it ends with ERROR (run 109):

.. code-block:: text

   reset skew: 1445.000 ns: STATUS read answered ERROR (hreadyout 0, hresp 1)
   reset skew: 1447.500 ns: STATUS read answered ERROR (hreadyout 1, hresp 1)
   reset skew: 143 reads, 60 served, 6 answered ERROR, 6 failures

On the netlists of every build in run 109, synthesized and routed,
``fab_rst_n`` reaches two flops, the first flops of ``u_fab_reset``
(``fab_clk``) and ``u_fab_reset_core`` (``core_clk``), and all 15 releases pass
with 108 reads, 45 of them served.

Results
-------

The checks ran on the synthesized netlist and on the routed netlist
(``6_final``) of ``N_COL`` = 10, in run 12 of ``runs/``. That netlist has
12,751 scan flops in 8 chains of 1,593 and 1,594, with one lock-up latch in
chain 0. Since release 1.1 the chains are ordered by clock gate and hold 22
lock-up latches, 21 of them between gates' groups. In run 47 every check below
gave the same result, and each chain compared 1,658 or 1,659 bits with no
mismatch. Run times are wall-clock times with 4 simulator threads.

=============================== ================================= ========= ======
Check                           Design                            Result    Time
=============================== ================================= ========= ======
``scan_flush``                  ``6_final``                       pass      2 s
``scan_flush_fails``            ``6_final``, chain 3 broken       fails     3 s
``reset_x``                     RTL                               pass      1 s
``reset_x``                     synthesized netlist               pass      1 s
``reset_x``                     ``6_final``                       pass      1 s
``reset_x_fails``               synthesized netlist, no reset on  fails     1 s
                                ``u_fill.ready_q``
=============================== ================================= ========= ======

Each chain of ``6_final`` compared 1,658 or 1,659 bits with no mismatch. With
the broken chain 3, the tracer reported the chain one flop short of the report,
and the simulation failed chain 3 alone:

.. code-block:: text

   scan flush: chain 3: 1658 bits compared, 810 mismatches, 0 unknown, FAIL

Without its reset term, the ready flop stayed unknown after reset, and so did
``fill_ready``:

.. code-block:: text

   reset x: 61.360 ns: fill_ready x, drain_valid 0
   reset x: 521 core and 197 fabric checks, 462 failures

The bad input was first made on the AHB slave's state flop. With the reset
synchronizers retimed on both edges, the synthesized netlist lets that flop,
and the drain link's valid flop, settle to known values while the ports idle,
so a copy without either reset term passed. The check now removes the reset of
the ready flop, which holds its own value.

Hold buffers
------------

``make hold_count`` counts the hold buffers of the routed layout, and
``make hold_count_eco`` those of the ECO's layout. ``scripts/hold_count.py``
reads the COMPONENTS section of the DEF, counts the cells whose names are
``hold`` and a number (the names that hold repair gives its buffers; the port
buffers are named ``input`` and a number and are not counted), and fails over
the bound of 1,685, half of release 1.0's count. It also fails on a missing
file or on a section whose count of components differs from the number it
declares. ``make hold_count_fails`` writes a copy of the layout in which every
hold buffer appears as many times as it takes to pass the bound, and passes
only if the count fails on it.

On the layout of release 1.0 (run 27) the count fails, as it must:

.. code-block:: text

   hold count:   2721 HB1xp67_ASAP7_75t_R
   hold count:    424 HB2xp67_ASAP7_75t_R
   hold count:    154 HB3xp67_ASAP7_75t_R
   hold count:     71 HB4xp67_ASAP7_75t_R
   FIGURE hold_buffers 3370
   FAIL hold count: 3370 hold buffers, over the bound of 1685

Global route overflow
---------------------

The route stage runs global routing, then ``tools/route_overflow.py`` on its log,
and only then detailed routing. The check reads every global route call of the
log, prints the overflow of the first routes, of the router's last round and
of the last update of the routes, and fails when that last update leaves any
gcell edge over capacity, free tracks or not. It also fails on a log without a
global route or its congestion table, and on any overflow message that it
cannot parse. ``make route_overflow_fails`` appends one such message to a copy
of the log and passes only if the check fails on it.

On the logs of release 1.0 (run 27) and release 1.1 (run 47) the check fails
with 2 and 5 edges over capacity (``runs/23_clock_tree_power.rst``).

Clock tree
----------

``make clock_tree`` dumps the tree from the database after the clock tree
stage and counts its buffers by level and cell, its leaves by sinks and span,
and each clock gate against the centre of its registers
(``scripts/clock_tree_dump.tcl`` and ``scripts/clock_tree_stats.py``). It
reports figures and has no limit. A dump line that it cannot parse stops it.

The same slot
-------------

The 1.2 GHz grade must fit the slot of ``glb_tile`` at the top. ``make same_slot``
compares the grade's LEF abstract and pin order file (``build/views_1200``) with
``glb_tile``'s (``build/views``) with ``scripts/compare_abstracts.py``: the macro's
name, class and size, the set of pins, their order in the LEF, each pin's direction,
use, layers and shapes, and the pin order files line by line. Blockages inside the
outline may differ. It prints a PASS or FAIL line for each item and fails on any
difference, a missing file or a LEF without a macro or pins. ``make same_slot_fails``
moves ``fill_valid`` by two M5 tracks in a copy of the grade's LEF and passes only if
the check fails on that pin's shape. The check found the grade's first complete
layout (run 71) in another slot: its outline followed its own synthesized area
(205.740 x 137.160 um) and 367 pins stood elsewhere.

The floorplan check (``make GRADE=1200 floorplan_check``) holds the grade to
``glb_tile``'s rules, and is part of CI and of ``make signoff`` for both builds. Its
link register item takes the scan flops within three gates of each link pin. The
core reset synchronizer's second stage gates both ``fill_ready`` and
``drain_valid``, whose pins stand 25.7 um apart, so a flop that serves both links
is judged at the port that the plan's rule names (the ``fill_*`` inputs and the
``drain_*`` outputs), here ``drain_valid``, and its distance to the other port is
printed as not judged. ``make floorplan_check_fails`` also runs the check on
``tests/cases/shared_link_flop.def``, with that flop under ``fill_ready``, and
passes only if the item fails at ``drain_valid`` (``runs/27_link_register_rule.rst``).

``make grade_files`` checks that the grade's constraints and design file are what
``scripts/grade_files.py`` writes from ``glb_tile``'s, and ``make grade_files_fails``
that the check fails against another period. ``make grade_cells`` counts the grade's
routed cells against the banned list and the SLVT share of 35%, with the same script
as ``eco_cells``, whose bad input ``eco_cells_fails`` shows failing.

Spare cells
-----------

``make GRADE=1200 spare_check`` checks the grade's spare islands in a placed
(``SPARE_STAGE=3_3_place_gp``, the default) or routed (``SPARE_STAGE=6_final``) DEF with
``scripts/check_spares.py``. It groups the cells named ``spare_<island>_<function>`` by
island and checks that every island holds every spare function of the plan
(:doc:`specification`), that the spares are 1% to 2% of the placed cells, and that every
point of the rows, taken 0.5 um apart along both edges of every row, lies within 20 um
of a whole island. It prints the mean and largest distance, and names the island that
alone reaches the most points. A DEF without rows, spares or sizes for their cells fails.
``make GRADE=1200 spare_check_fails`` removes that island's 15 cells from a copy of the
DEF and passes only if the coverage then fails. Both run in CI on the grade's global
placement and in ``make signoff`` on its routed layout.

Metal-only ECO
--------------

``make signoff`` runs these on revision 2 of the grade, ``glb_tile_1200-meco``, after its
sign-off run:

=========================== ===================================================================
Target (with GRADE=1200)    What it runs
=========================== ===================================================================
``views_meco``              the hand-off views of the ECO's layout
``views_read_meco``         those views read back at 833 ps against the port budgets
``same_slot_meco``          its abstract and pin order file against ``glb_tile``'s
``clock_insertion_meco``    insertion delay and skew of its clock tree at each corner
``hold_count_meco``         its hold buffers against the bound of 1,685
``scan_flush_meco``         scan shift through its routed netlist, spare flops included
``reset_x_meco``            the reset check on the patched RTL, its netlist and the layout
``meco_table``              the before and after table of the ECO (``runs/meco_table.rst``)
=========================== ===================================================================

The bad inputs of ``same_slot``, ``clock_insertion``, ``hold_count``, ``scan_flush`` and
``reset_x`` are shown failing on the grade and on ``glb_tile``, with the same scripts.

Wide derivative
---------------

The same targets run on ``glb_tile_wide`` with ``GRADE=wide``, in ``build/flow_wide`` and
``build/checks_wide``, and ``make signoff`` runs them after the derivative's sign-off:
``grade_files``, ``floorplan_check``, ``route_overflow_fails``, ``clock_insertion`` (8
memories and their 12 clock pins in place of 12 and 16), ``hold_count``, ``scan_flush``,
``reset_x``, ``views``, ``views_read`` at 943 ps, ``same_slot`` against ``glb_tile``'s
abstract, ``grade_cells``, ``layout_image``, ``spare_check`` and ``spare_check_fails`` on the
routed layout, and ``hold_correlation``. The floorplan check holds it to the same rules as
the other builds, with two bank pairs in the south row, flipped (input banks S, weight
banks FS). Its bad input, ``make GRADE=wide floorplan_check_fails_wide``, turns input bank 1
upright in a copy of the placed DEF, and passes only if the orientation rule then fails and
names that bank.

Layout hashes
-------------

``make layout_hashes`` writes the SHA-256 of each of the five routed layouts' DEF, and of
each GDS with the dates of its library and structure records zeroed, to
``runs/layout_hashes.txt`` (``scripts/layout_hashes.py``). ``make layout_hashes_check``
compares a rebuild with that file and fails on a missing file, a malformed GDS record or a
differing hash. ``make layout_hashes_fails`` changes one cell of the derivative's DEF from
placed to fixed and passes only if the comparison then fails on that DEF and still finds
the GDS the same.

Worst paths by group
--------------------

``make groups`` (a saved stage, ``PATHS_STAGE``) and ``make layout_groups`` (a routed
layout, also outside the flow's folders) report the worst setup path at SS of each
group, register to register, into and out of the memories, from inputs and to
outputs, with its slack, its ends and its logic depth (``scripts/path_groups.tcl``).
They report and have no limit; a group without a path is named as such.

Not checked
-----------

The simulations have no delays, so they show function and connection only. Shift
timing is left to the timing sign-off in shift mode. The reset check does not
cover a reset of one domain alone. The testbench runs cover that.
