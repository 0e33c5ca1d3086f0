Release 1.0
===========

Release 1.0 of ``glb_tile`` is the RTL of commit 22bcfdf, unchanged since, built by the
scripts of commit 94c539a. Both builds come from one ``make signoff`` from a clean build
(run 27):

* the frozen build, ``build/flow/results/asap7/glb_tile/base``, on the kit as installed,
  signed off by ``signoff/glb_tile.toml``,
* the ECO, ``build/flow/results/asap7/glb_tile/eco``, the same layout taken to the kit's
  late update, signed off by ``signoff/glb_tile_eco.toml``.

The hand-off views of both builds (GDS, LEF abstract, Liberty at SS, TT and FF, pin order,
netlist, SPEF, functional and scan shift SDC) were written by ``make views`` and ``make
views_eco`` in run 27 and read back by ``make views_read`` and ``make views_read_eco`` in
the same run (``runs/17_views_read.rst``). Integrate the ECO once the top uses the updated
kit (``doc/integration.rst``).

Verdicts
--------

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - Run
     - Command
     - Verdict
   * - 24
     - ``make signoff`` on commit 45953cc
     - ``glb_tile``: PASS, 28 passed. ``glb_tile-eco``: FAIL on frozen and goals.
       Own checks: the scan chain tracer and the ECO table failed
   * - 27
     - ``make signoff`` on commit 94c539a
     - ``glb_tile``: PASS, 28 passed; not applicable: frozen, antenna, rebuilt,
       levels, faults, record. ``glb_tile-eco``: OPEN, 27 passed; open: frozen,
       goals. Every own check passed
   * - 28
     - ``signoff run signoff/glb_tile.toml --release``
     - SIGNOFF PASS, 29 passed (the record check among them, against the figures
       of run 27); not applicable: frozen, antenna, rebuilt, levels, faults
   * - 29
     - ``signoff run signoff/glb_tile_eco.toml --release``
     - SIGNOFF FAIL, 28 passed (the record check among them); failed: frozen and
       goals, the three items of ``signoff/pending``, which a release run does not
       accept; not applicable: antenna, rebuilt, levels, faults

Run 24 found two faults of the project's own checks. The post-tree repair had put a
clock inverter (``CKINVDCx20``) on a scan path, and the chain tracer, which followed only
BUF, HB and INV cells, lost chain 2 there, while the flush simulation passed on all 8
chains; the tracer now takes CKINV cells as inverters (commit d87ff9b). The ECO changed no
cell, so sign-off's frozen check stopped with "frozen.start is the final layout itself"
and measured no change figures, and the ECO table stopped on the missing figure. The
frozen check and its two goals now stand in ``signoff/pending`` with reasons that start
with ``tool:``, ``make eco_unchanged`` compares the two layouts instead (and fails on a
copy with one cell moved), and the table counts no change when the layouts are equal
(commit 6e5ade6). The ECO script also legalizes replaced banned cells before its repair,
a fault that the ECO trial found (commit eb6df8b, ``runs/18_eco_trial.rst``). It does not
act on this layout, which holds no banned cell.

Targets against the measured figures
------------------------------------

All figures are from run 27 at SS (0.63 V, 100 C), TT and FF, both modes, with the
specification's 5% derates and 28 ps (setup) or 8 ps (hold) of uncertainty. Paths and
power through the memories rest on their typical-only views and are estimates.

=================================== ================= ======================= =======================
Target                              Limit             Frozen build            ECO, updated kit
=================================== ================= ======================= =======================
Setup at SS, functional             >= 0              +42.5 ps                +41.2 ps
Setup at TT / FF                    >= 0              +217.2 / +299.1 ps      +208.5 / +290.9 ps
Setup at SS, scan shift             >= 0              +3,042.7 ps             +3,025.5 ps
Hold at SS / TT / FF                >= 0              +30.1 / +19.8 / +11.2   +30.2 / +20.0 / +11.8
Core clock insertion at SS          350 (target 300)  266.9 ps                279.1 ps
Core clock skew at SS               80 (target 60)    16.4 ps                 18.6 ps
Core clock insertion at TT / FF     350               200.0 / 163.3 ps        208.7 / 170.1 ps
Static IR drop, VDD / VSS           3%                1.86 / 1.48%            1.87 / 1.48%
Power on the workload               not limited       101.0 mW                101.4 mW
SLVT share of placed cells          35%               3.4% of 52,207          3.4% of 52,207
Banned cells of the kit update      none              0                       0
Die area                            27,830 to 28,395  28,112 um2              28,112 um2
Throughput on the 3x3 workload      87.5% of peak     96.29%                  96.29%
Coverage of lines / branches        90%               99.74 / 99.74%          99.74 / 99.74%
Mutants, all / control              85% / 70%         86.7% / 100%            90.0% / 100%
DRC, LVS, router violations         clean             0, pass, 0              0, pass, 0
Scan chains                         8                 8 of 1,593 or 1,594,    the same layout
                                                      flush passes
=================================== ================= ======================= =======================

The two runs drew the same mutants. In the ECO's run the proof that the change to
``streams_done`` alters no output finished, and that mutant was replaced as equivalent
(4 proved, against 3). In the frozen build's run the proof did not finish in its time,
so the mutant stayed a survivor, as ``doc/verification.rst`` expects of a change with no
effect.

Open items
----------

* The ECO's frozen check and its goals on cells added and moved. The sign-off command
  stops when the final layout equals its start, and the ECO changed no cell. ``make
  eco_unchanged`` stands in. This is why neither release run of the ECO can pass.
* The DRC deck runs on 59 of the die's 294 windows, as the sign-off command draws them,
  and LVS traces metal and vias to the cells' pins without extracting devices, because
  the kit has no LVS deck.
* Four mutants of the frozen build's draw survive. They change no transfer at any port
  under the programs that the sequencer generates (``doc/verification.rst``).
* 3,370 hold buffers, 6.5% of the placed cells. Stitching the scan chains by clock gate
  saves about 1,470 of them in a trial build and is left for the next release
  (``runs/16_hold_buffers.rst``).
* The ECO stops on the 18 xp33 functions that have no allowed cell of the same function.
  The frozen layout holds none of them.
