Runs 11 to 13: resets retimed on both edges
===========================================

A second review of the plan (finding R1 in ``doc/design_review.rst``) showed that
a reset pin falling between clock edges reached live logic at once: the
synchronizer output was cleared asynchronously, so ``fill_ready``,
``drain_valid``, the AHB outputs and the core side of the crossing changed in
mid-cycle. Each ``reset_sync`` now retimes the assertion as well as the release
(commit 22bcfdf), which changes the RTL after its freeze at 0064973. The
outline, the floorplan and every script of the flow stayed as they were.

Run 11: first layout
--------------------

Global placement stopped on the flow's own constraint check, because the
first-stage flops of the synchronizers now take the reset pins on their data
inputs, and the pins had no input delay::

    Warning: There are 4 unconstrained endpoints.
      u_cdc_core_reset.first_stage$_SDFF_PP0_/D
      u_core_reset.first_stage$_DFF_P_/D
    [ERROR FLW-0921] check_setup found gaps in the constraints.

Each pin got a zero input delay on its own domain's clock, so that the existing
bound of one core period has a start, and the functional constraints then time
exactly those four endpoints from the pins. The layout routed with no violation
and passed the logic, layout, timing and deck checks of sign-off (setup +29.5 ps
at SS, hold +10.7 ps at FF). The netlist had 12,811 registers, 59 more than
before. Synthesis no longer recognized the pins as resets and kept the wrap bits
of the L0 and staging pointers, which only assertions read. Naming the pins as
resets in the synthesis script removed them again.

Run 12: make signoff from a clean build
---------------------------------------

The whole run ended in SIGNOFF FAIL on three checks:

* ``gatesim``: ``idle_reset`` failed on both netlists with ``fill_ready is not
  high while idle with scan_mode high``. The bench set ``scan_mode`` from a
  class method, which the two-state simulator does not propagate through
  continuous assignments, so half of the reset bypass saw the change. The RTL
  hid it. The bench now drives ``scan_mode`` from a module process, as it does
  the resets, and the gate-level runs pass.
* ``mutants``: 25 of 30 caught over all modules, against a bar of 26. The RTL
  changes moved the draw. The five survivors are of the kinds that
  ``doc/verification.rst`` already explains, and a copy with the first of them
  (group 1's weight credit flag) passed every run with the workload one cycle
  shorter. They stand in ``signoff/pending``.
* ``record``: 152 excepted endpoints against 156 recorded, since the reset pins
  now reach four flops instead of the synchronizers' clear pins.

Of the own checks, ``reset_x_fails`` failed: the netlist without the AHB state
flop's reset term passed the four-state check, because that flop and the drain
valid flop settle while the ports idle. The bad input now removes the reset of
``u_fill.ready_q``, and the check fails on it with 462 unknown outputs.

Run 13: whole sign-off, recorded
--------------------------------

On the layout of run 12 with the bench fixed, ``signoff run --record`` gave::

    SIGNOFF OPEN glb_tile (not signed off): 27 passed; open: mutants; not applicable:
    frozen, antenna, rebuilt, levels, faults, record

=================================== ================= =================
Figure                              Run 9             Run 13
=================================== ================= =================
Registers                           12,752            12,751
Placed cells                        51,629            52,275
Standard cell area                  8,022 um2         8,072 um2
Setup, functional, SS               +34.7 ps          +21.4 ps
Setup, functional, TT / FF          +252.4 / +322.5   +225.7 / +303.8
Hold, SS / TT / FF                  +27.6 / +19.2 /   +30.6 / +20.7 /
                                    +10.0 ps          +10.7 ps
Clock insertion and skew, SS        275.6 / 23.6 ps   291.0 / 39.9 ps
Clock insertion and skew, FF        165.3 / 19.2 ps   170.2 / 26.1 ps
IR drop, VDD / VSS                  1.84 / 1.50%      1.68 / 1.48%
Power on the workload               101.0 mW          101.0 mW
SLVT share of cells                 2.9%              4.8%
Mutants, all / control              26 / 19 of 30/20  25 / 19 of 30/20
Coverage, lines and branches        99.74%            99.74%
=================================== ================= =================

The own checks passed on the routed netlist: clock insertion and skew at every
corner, the scan flush of 8 chains of 1,593 and 1,594 flops, the four-state
reset check on the RTL, the synthesized and the routed netlist, and the SLVT
share. Each failed on its bad input.

Not analysed
------------

The worst setup path lost 13 ps and the tree at SS grew by 15 ps with the
same floorplan and scripts. Both stay inside the targets, and their cause in the
repair and tree-building steps was not looked into. The checks left out by
design are those of run 9: typical-only memory views, 59 of 294 DRC windows,
and LVS without device extraction.
