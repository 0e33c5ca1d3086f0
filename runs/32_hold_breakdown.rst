Hold breakdown with each scene in a session of its own
======================================================

``make hold_breakdown`` sorts the hold buffers of a routed layout by endpoint class, by the
scenes (mode and corner) whose slack without them falls below 10 ps, and by the stage that
added them. Release 1.4 stated that 98 of ``glb_tile``'s 805 hold buffers are needed by no
scene. That figure came from ``scripts/hold_breakdown.tcl`` as it read both modes in one
OpenROAD session, and it was wrong.

Cause
-----

OpenROAD's timer keeps one set of constants, those of the constraints read last. The old
script read the functional constraints first and the shift constraints after them, so the
functional scenes were timed with shift's case analysis. A probe that reads the layout the
same way finds the functional mode with ``scan_mode`` at 1::

  PROBE scan_mode value at _049330_/A2: 1

The script also read each mode's constraints before the parasitics. The port budgets count
from the register nearest the mean clock arrival of the session, which without wires and
over both corners was another register. At FF the input delay of the fill link then started
7.6 ps earlier, and the worst functional hold looked like 8.7 ps, below sign-off's own 12.1
ps. A probe of the functional mode alone shows that the reading order, not shift's
constants, moved the fill link's ends:

=========================================== ======================================= ============ ==========
Functional mode at FF, ``fill_data[78]``    Reference register of ``core_clk``      Input delay  Hold slack
=========================================== ======================================= ============ ==========
both modes, constraints before parasitics   ``gen_col[2].u_col.input_operand[0]``   132.06 ps    8.72 ps
func alone, constraints before parasitics   ``gen_col[2].u_col.input_operand[0]``   132.06 ps    8.72 ps
func at FF alone, parasitics first          ``u_drain.lines[0][185]``               139.68 ps    16.34 ps
=========================================== ======================================= ============ ==========

The stock Liberty stopped the rising clock edge at every clock gate in shift, where
``scan_en`` is 1, so the chains behind the gates went untimed in shift (the "no shift" column,
15 buffers).

Fix
---

The script now starts four sessions side by side, one thread each, for func slow, func fast,
shift slow and shift fast. Each session reads one corner's Liberty, the DEF, the parasitics
and then one mode's constraints, as ``make hold_correlation`` does, and writes its
findings to a file. The Liberty is the run-time copy without the clock gates' arc condition
that ``scripts/hold_correlation.tcl`` also uses. The main session joins the findings, prints
the tables as before, and then reads the layout once more in the scene of the median chain
for the scan hops and the median path, whose slack must come out as its session found it.

A chain on no hold or setup path in any scene whose input is constant in all four is now set
apart as "constant in every scene". Such a chain would otherwise stop the script with a
FAIL. The grade has one, ``hold8139``, which the routed hold repair put on ``scan_en``'s tree while the flow
timed ``scan_en`` as free.

The target moved from the ``Makefile`` to ``scripts/analysis.mk`` and writes under
``ANALYSIS`` alone, with the global route DEF written there too. ``HOLD_RESULTS`` lets you
time another results folder, and ``HOLD_SCAN_EN_FREE=1`` reads the functional mode with
``scan_en`` free, as the flow's repairs read it, in place of sign-off's ``scan_en`` at 0. The
figures below come from ``make hold_breakdown`` with ``HOLD_RESULTS`` set to run 88's kept
results of ``glb_tile``, and the old figures from the previous script on the same files.
The run takes about 3 minutes.

Results
-------

=================================== ================== ==================
805 hold buffers, 10 ps margin      One session (old)  Four sessions
=================================== ================== ==================
worst hold func slow / fast (ps)    38.8 / 8.7         38.8 / 14.3
worst hold shift slow / fast (ps)   45.0 / 14.3        38.8 / 14.3
needed at func slow / fast          161 / 604          154 / 556
needed at shift slow / fast         245 / 649          248 / 659
needed in func alone                58                 0
needed in shift alone               103                103
needed in both modes                546                556
needed in no scene                  98                 146
  memory inputs                     52                 52
  scan shift                        20                 20
  register to register              22                 22
  from input ports                  4                  52
untimed in some scene               20                 7
spare beyond the margin             113                166
=================================== ================== ==================

With ``HOLD_SCAN_EN_FREE=1`` every figure is the same. The timer still checks the scan
inputs of the flops with ``scan_en`` at 0, and the worst functional hold at SS is an SI pin
in both readings. The whole difference in the count lies in the input class, where
``fill_data`` now needs 205 of its 250 buffers (248 before). The other classes keep their
counts. By stage, the buffers needed by no scene are 77 of the tree stage's 630, 36 of the
global route's 84 and 33 of the routed repair's 91. From the new report::

  Hold breakdown: worst hold at func fast 14.3 ps, at u_weight.gen_single_port.gen_bank[0].u_bank.u_macro/wd_in[0]
    needed in no scene                     146     146       9.3    0.29%    18.1%
    Spare in all: 166, so the layout needs about 639 hold buffers at a margin of 10 ps.
  PASS hold breakdown: 805 hold buffers, 56.8 um2, 1.62% of 49763 placed cells, all classified, each scene timed in a session of its own

The count is therefore 146 of 805, not 98. No step removes them from the routed layout.

On the grade's layout of run 88 (``make GRADE=1200 hold_breakdown``) the same count is 327 of
1,070, with a spare count of 395. Its repairs aim at 12 ps before routing and 14 ps after it,
above the 10 ps of the count.

Not checked
-----------

The sessions time the flow's own parasitics. ``make hold_correlation`` found sign-off's up
to 3.25 ps lower at the worst ends, so a chain whose slack without it lies just above the
margin may still be needed at sign-off. The counts of earlier records (runs 16, 20, 21 and
the tables of releases 1.1 and 1.2) came from the one-session script and were not taken
again.
