Reset synchronizers, one per pin and domain
===========================================

``glb_tile`` synchronized ``fab_rst_n`` twice in ``fab_clk``: ``u_fab_reset`` reset the AHB
slave, and ``u_cdc_fab_reset`` took ``core_rst_n & fab_rst_n`` for the crossing's fabric side
and the slave's ``core_ready``. Two first-stage flops that sample one asynchronous edge can
take a release inside their setup and hold window one edge apart. The slave then left reset
with ``core_ready`` still low and answered ERROR to a legal core-register access in the first
address phase after the release. ``core_rst_n`` had the same pair in ``core_clk``.

Commit cb555ba gives each pin exactly one ``reset_sync`` in each domain (``u_core_reset`` and
``u_fab_reset_core`` in ``core_clk``, ``u_fab_reset`` and ``u_core_reset_fab`` in
``fab_clk``) and resets each side of the crossing with the AND of both outputs in its domain.
With zero delay every edge is the one of before.

The reset skew check
--------------------

``make reset_skew`` (``doc/own_checks.rst``) delays each flop that ``fab_rst_n`` reaches by
30 ps in turn and releases the pin 45 to 5 ps before a fabric edge, with a ``STATUS`` read in
every address phase. It was run on the synthesized netlist of the previous commit, d33a0f3,
and of cb555ba, in the project's work tree:

.. code-block:: text

   d33a0f3: reset skew: fab_rst_n reaches 3 flops, each delayed by 30 ps in turn
            reset skew: u_cdc_fab_reset.first_stage$_SDFF_PP0_ (clock fab_clk) delayed
            reset skew: 2345.000 ns: STATUS read answered ERROR (hreadyout 0, hresp 1)
            reset skew: 2347.500 ns: STATUS read answered ERROR (hreadyout 1, hresp 1)
            reset skew: 143 reads, 60 served, 6 answered ERROR, 6 failures
   cb555ba: reset skew: fab_rst_n reaches 2 flops, each delayed by 30 ps in turn
            reset skew: 108 reads, 45 served, 0 answered ERROR, 0 failures
            reset skew: PASS

On d33a0f3 the read fails exactly as the case that was reported: with the crossing's fabric
synchronizer late and the release 25, 15 or 5 ps before an edge, ERROR_FIRST and then
ERROR_LAST. The testbench passes all nine runs in both simulators on cb555ba.

Run 107: make signoff of a31fb9a
--------------------------------

The first ``make signoff`` of the new RTL, in a clean clone, took 55 minutes and ended with
status 2:

============================ ===============================================================
Build                        Verdict
============================ ===============================================================
``glb_tile``                 SIGNOFF PASS (27 passed), every own check passed
``glb_tile-eco``             SIGNOFF PASS (28 passed)
``glb_tile_1200``            SIGNOFF FAIL (26 passed; failed: mutants); ``same_slot`` failed
``glb_tile_wide``            SIGNOFF FAIL (25 passed; failed: mutants, goals); ``same_slot``
                             failed
``glb_tile_1200-meco``       not built: the ECO stopped with FLW-0963
============================ ===============================================================

Four causes, each mended before run 108:

* Pins. ``glb_tile`` placed its pins with the pin placer, which follows the logic, and 347
  pin shapes moved (``FAIL pin shapes: 347 differences: ahb_haddr[0]: M6 RECT 0 131.456 ...``).
  The grade and the derivative read release 1.2's pin file, so both failed the same-slot
  check. Commit ce6be77 makes ``glb_tile`` read the same file.
* Mutants. The draw now holds ``u_fab_reset_core.first_stage`` stuck at 1, a core side of the
  crossing that ignores the fabric reset. The testbench's ``fab_reset`` run does not see it,
  and the grade and the derivative, which also lose the ``streams_done`` mutant, fell to 25 of
  30 (83.3%, against 85%). The locked testbench stays as it is, so commit 3fd55c7 adds an
  extra bench, ``tests/fab_reset/fab_reset_registers_tb.sv``, which fails on that mutant
  (``after 7 writes and a fabric reset, SHAPE read 0 with 00060706, expected 0 with
  00070707``).
* The derivative's hold. Sign-off found 6.9 ps at FF from ``scan_in[3]`` to an input bank's
  data register, against the 10 ps goal, while the flow's routed repair ended at 15.1 ps. The
  routed repair read its constraints before extracting the wires, so the ports' reference
  register, the one nearest the mean clock arrival, was found on global routing's estimates:
  ``spare_17_flop`` at 160.8 ps against 153.5 ps for sign-off's. Read after extraction, the
  flow picks sign-off's register and times that path at 9.8 ps. Commit 414393a extracts first
  (the kit update ECO in f172862 the same way). On run 107's derivative, the routed stage
  again added 94 hold buffers in place of 44, and sign-off's slack check found 12.2 ps.
* Revision 2. The grade's new synthesis renumbered the nets that ``eco/rev2_gates.tcl`` names.
  They were found again in cb555ba's netlist by their function in d33a0f3's, and the new
  ``write_status`` net, kept only inverted, runs on M6, which the ECO holds. Commit 1e752c0
  forms the DRAIN_STALL clear from nets below M6; the ECO then built on run 107's grade, and
  its equivalence check passed.

Run 108: make signoff of 3fd55c7
--------------------------------

With those four mends, ``glb_tile``, its ECO, the grade and revision 2 passed, and the
derivative was OPEN on its listed placed cell goal alone (52,691 cells; its hold at FF was
+12.2 ps). Revision 2 built with 17 spare cells and 33 rerouted nets. One own check failed:
``make eco_trial`` found four unchanged cells moved (``FAIL changes: 4 unchanged cells moved
(first rebuffer2375)``). The ECO's repair legalizes as it works and had pushed them aside for
resized neighbours, on the real ECO as well as on the trial. The same trial on the old
``flow/eco.tcl`` failed alike, so the new layout, not the extraction of f172862, caused it.
Commit e035b87 puts every unchanged cell back after the repair. Locking every cell during
the repair was tried first on the trial; the repair then resized nothing and added 417
buffers, so that was not taken. The derivative's insertion was 299.3 ps at SS, within its
300 ps target, so its pending row for insertion was dropped (d586075).

Run 109: make signoff of d586075
--------------------------------

``make signoff`` of d586075 in a clean clone took 69 minutes and ended with status 0. Every
own check passed, among them ``reset_skew`` on the synthesized and routed netlists of
``glb_tile``, the grade, the derivative and revision 2, ``reset_skew_fails``, ``eco_trial``
(``PASS changes: 24 planted, 6 added, 66 resized, 0 buffers removed, none moved otherwise``),
and the grade's and the derivative's ``same_slot`` (``Same slot: 0 failures``).

.. code-block:: text

   SIGNOFF PASS glb_tile: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS glb_tile-eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS glb_tile_1200: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN glb_tile_wide (not signed off): 26 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS glb_tile_1200-meco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

Before (run 101, release 1.5) and after (run 109):

=========================== =============== =============== =============== =============== ===============
Figure                      ``glb_tile``    ``-eco``        ``_1200``       ``-meco``       ``_wide``
=========================== =============== =============== =============== =============== ===============
Setup at SS (ps)            +38.7 / +35.5   +31.0 / +33.4   +14.5 / +35.0   +14.5 / +35.4   +35.0 / +41.0
Hold at FF (ps)             +12.1 / +12.2   +12.3 / +13.5   +11.8 / +11.8   +11.8 / +11.8   +13.4 / +12.2
Power (mW)                  100.76 / 100.99 101.13 / 101.36 115.25 / 115.04 115.25 / 115.05 90.01 / 90.55
Placed cells                49,763 / 50,344 49,805 / 50,349 52,550 / 53,112 52,550 / 53,112 52,031 / 52,691
Hold buffers                805 / 1,277     828 / 1,277     1,070 / 1,441   1,070 / 1,441   797 / 1,203
Insertion at SS (ps)        269.7 / 267.1   282.1 / 279.4   275.2 / 285.4   275.2 / 285.4   307.8 / 299.3
Skew at SS (ps)             54.4 / 54.6     56.6 / 57.3     37.7 / 27.7     37.7 / 27.7     51.8 / 59.0
Static IR drop              1.68% / 1.70%   1.68% / 1.72%   1.87% / 2.37%   1.87% / 2.37%   1.66% / 1.67%
=========================== =============== =============== =============== =============== ===============

The synthesized netlists grew by about 300 standard cells with the new reset structure
(45,666 to 45,972 in the grade), and the inputs' hold buffers, which the routed repair now places
against sign-off's reference register, account for most of the rest. Revision 2 uses 17
spare cells in four islands and reroutes 33 nets (``runs/meco_table.rst``).

Release runs 110 to 114
-----------------------

``signoff run --release`` on run 109's layouts, one at a time in the clean clone, 7 to 9
minutes each:

.. code-block:: text

   SIGNOFF PASS glb_tile: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS glb_tile-eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS glb_tile_1200: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS glb_tile_1200-meco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF FAIL glb_tile_wide (not signed off): 26 passed; failed: mutants, goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults

A release run leaves the extra bench out, so ``u_fab_reset_core.first_stage`` stuck at 1
survives in every build there. The grade's testbench caught the ``streams_done`` mutant in
run 112 (26 of 30) but not in run 109 (25 of 30); the derivative's missed it in both runs 109
and 114 (``fail all: 83.333 % (at least 85), 25 of 30 caught``), and its placed cell goal
fails as well, since a release allows nothing open.

Not run: ``make hold_breakdown`` on these layouts, and the comparison of flat timing with
the views.
