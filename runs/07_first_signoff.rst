Runs 8 and 9: whole sign-off
============================

The layout of run 8 (register files between the M5 tracks and clear of the M5 straps,
memory clock buffers, repair in both modes, the sized grid) was the first to go through
the whole of ``signoff run signoff/glb_tile.toml``, both modes at every corner. Run 9 adds
the register file grid of ``06_power_grid.rst`` and was signed off the same way.

========================= ==================================================================
Whole run                 Verdict
========================= ==================================================================
Run 8, first              FAIL: 26 passed; failed: structure; open: mutants
Run 8, second             OPEN: 28 passed; open: mutants
Run 9, first              FAIL: 27 passed; failed: mutants (a pending row under which
                          nothing failed)
Run 9, second             PASS: 29 passed; not applicable: frozen, antenna, rebuilt,
                          levels, faults
========================= ==================================================================

Failures and fixes
------------------

The structure check of run 8 found 14 inputs that the final netlist does not read::

    fail unread_input: 14 unread inputs not listed under [[allow]] what = "unread_input": ahb_hwdata[20], ahb_hwdata[21], ahb_hwdata[22], ahb_hwdata[23], ahb_hwdata[24] and 9 more

They are ``ahb_hwdata`` bits 7:6 and 31:20. No register has a field there, and the register
map ignores writes to such bits, so synthesis keeps no logic for them. They are listed
under ``[[allow]]`` with that reason, as ``ahb_htrans[0]`` was, and the structure check
then passed, alone and in the second whole run.

In run 8 the mutants check stayed open under its pending row (25 of 30 caught, bar 26).
By run 9 the testbench had new scenarios, 26 of 30 mutants were caught over all modules
and 19 of 20 in control logic, and sign-off failed the row itself::

    fail pending/*: nothing fails under the pending row glb_tile:mutants: remove the row

The row was removed from ``signoff/pending``, and the second whole run of run 9 gave
SIGNOFF PASS, with its figures within 2% of ``runs/signoff.csv``, which the first run of
run 9 wrote with ``--record``.

Figures of run 9
----------------

=============================== ================ ================ ================
Figure                          SS               TT               FF
=============================== ================ ================ ================
Setup slack, functional         +34.7 ps         +252.4 ps        +322.5 ps
Hold slack, functional          +27.6 ps         +19.2 ps         +10.0 ps
Setup slack, scan shift         +3,065.5 ps      +3,376.7 ps      +3,547.1 ps
Hold slack, scan shift          +27.6 ps         +19.2 ps         +10.0 ps
Core clock insertion (own)      275.6 ps         204.4 ps         165.3 ps
Core clock skew (own)           23.6 ps          19.6 ps          19.2 ps
=============================== ================ ================ ================

=============================== ==============================================
Figure                          Run 9
=============================== ==============================================
Router violations, DRC, LVS     0, 0 (53,938 stock markers not judged), pass
Antenna                         not applicable, ASAP7 has no antenna rules
Static drop                     1.84% on VDD, 1.50% on VSS
Power at TT                     101.0 mW, of which 69.7 mW in the memories
Clock slew at TT                33.9 ps
Throughput on the workload      96.29% of peak (bar 87.5%)
Placed cells                    51,629, of which 2.9% SLVT
Standard cell area              8,022 um2, 54.5% utilization with macros and taps
Hold buffers                    1,799 after the tree, 1,002 after global routing
=============================== ==============================================

The insertion and skew rows come from ``make clock_insertion`` on the flow's extracted
parasitics, without derates. Hold into the memories at FF is met with 436 buffers on 431
of the 1,168 memory input pins. Run 8 had 39.1 ps of setup slack, 11.0 ps of hold slack,
290.9 ps of insertion and 34.8 ps of skew at SS, and 2.35% of drop on VDD.

Not checked
-----------

Every path through a memory rests on its typical-only view with a 10% derate, and the
memories' power on their Liberty views plus the specification's figures, so those figures
are estimates. The DRC deck ran on 59 of the die's 294 windows, as sign-off draws them.
LVS traced metal and vias to the cells' pins, and extracted no devices.
