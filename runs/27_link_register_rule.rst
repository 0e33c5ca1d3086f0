Run 81: the link register rule on the grade
===========================================

Run 81 rebuilt the grade, ``glb_tile_1200``, from global placement on commit 6627bd5 and
signed it off in the project's build (``make GRADE=1200 final``, then ``signoff run
signoff/glb_tile_1200.toml`` with its own output folder, and the grade's own checks of
``make signoff``). It follows run 77, whose grade passed sign-off but failed one item of
the project's floorplan check.

The failing item
----------------

``make GRADE=1200 floorplan_check`` on run 77's global placement::

  FAIL link registers: 271 first and last flops of the router links within 10.0 um of
  their pins; 1 farther, such as drain_valid to u_core_reset.second_stage$_DFF_P_ 25.8 um

The plan's rule is that the first flop of every ``fill_*`` input and the last flop of
every ``drain_*`` output sits within 10 um of its pin. The check takes the scan flops
within three gates of each pin, and holds the ready ports of both links (the output
``fill_ready`` and the input ``drain_ready``) to the same rule.

Diagnosis
---------

The core reset's synchronizer gates both links' valid and ready outputs:
``fill_ready = ready_q & rst_n`` (``rtl/glb_fill.sv``) and ``drain_valid = valid_q & rst_n``
(``rtl/glb_drain.sv``), with ``rst_n`` from ``u_core_reset.second_stage``. The two pins,
which the grade takes from ``glb_tile``, stand 25.7 um apart (x = 80.65 and 106.38 um),
so no place for that flop lies within 10 um of both.

In the grade's netlist the flop is within three gates of both ports, and the flow's
``link_registers`` (``flow/link_flops.tcl``) listed it for both:

* ``flow/link_regions.tcl`` added it to the fill link's group and then to the drain
  link's, which kept it: detailed placement put it on the edge of the drain region, at
  x = 102.71 um;
* ``flow/global_place_post.tcl`` moved it under the later of the two pins in the block's
  port order, ``fill_ready``, so that at global placement it stood 25.8 um from
  ``drain_valid`` and 1.4 um from ``fill_ready``.

In ``glb_tile``'s globally placed netlist the reset reaches both ports through more than
three gates, so neither the flow nor the check pairs the flop with either port there, and
the placer left it 4.3 um from ``drain_valid`` and 24.7 um from ``fill_ready``. (Run 77's
record said that the rule paired it with ``drain_valid`` in ``glb_tile``; it pairs it with
neither.)

Fix
---

A flop that serves ports of both links is now judged, grouped and moved at the ports that
the plan's rule names, the ``fill_*`` inputs and the ``drain_*`` outputs, and not at the
other link's ready port:

* ``flow/link_flops.tcl``: ``link_registers`` drops such a flop from the lists of
  ``fill_ready`` and ``drain_ready``, so that the flow groups it with the drain link and
  moves it under ``drain_valid``;
* ``scripts/check_floorplan.py``: the item judges it at ``drain_valid`` and names the
  other distance as not judged;
* ``tests/cases/shared_link_flop.def``: a bad input with the synchronizer's flop under
  ``fill_ready``. ``make floorplan_check_fails`` requires the item to fail on it, at
  ``drain_valid`` 25.8 um away.

The second stage is the only flop that serves both links in either build. Every other link
register, ``ready_q`` of ``fill_ready`` among them, is judged as before.

``glb_tile``'s global placement after the change is byte for byte that of run 77, so its
layout and the ECO's are unchanged. The grade's global placement differs in one line: the
flop at (105.68, 135.27) um in place of (79.95, 135.27) um.

Before and after
----------------

Run 77 is ``make signoff`` of commit 1b3a79d; run 81 is the grade alone, rebuilt from global
placement on 6627bd5 in the project's build. Figures are sign-off's, the clock figures from
``make clock_insertion``, the groups from ``make layout_groups`` at SS, and the hold buffers
from ``make hold_count``.

============================================ ================== ==================
Figure                                       Run 77             Run 81
============================================ ================== ==================
Floorplan check                              12 of 13 passed    13 of 13 passed
Reset second stage to ``drain_valid``        25.8 um (gp)       1.4 um (gp)
Reset second stage to ``drain_valid``        3.4 um (routed)    2.8 um (routed)
Reset second stage to ``fill_ready``         22.8 um (routed)   25.5 um (routed)
Setup at SS, TT, FF (ps)                     +24.8, +162.5,     +22.8, +158.1,
                                             +230.5             +221.1
Setup in scan shift at SS (ps)               +2,994.2           +2,990.6
Hold at FF, SS (ps)                          +10.1, +32.0       +11.4, +32.8
Power on the workload (clock tree; leakage)  115.35 mW          115.29 mW
                                             (8.47; 1.56)       (8.43; 1.57)
Cell area                                    8,140.7 um2        8,077.5 um2
Placed cells                                 52,551             52,014
Hold buffers                                 1,388              1,062
SLVT share                                   2.6%               3.4%
Insertion and skew at SS, all sinks          285.0 and 48.2 ps  280.1 and 31.9 ps
Register skew at SS                          18.6 ps            19.7 ps
Memory advance at SS, min to max (mean)      3.9 to 35.3 (15.1) 8.7 to 23.7 (16.5)
IR drop, worst rail                          1.87%              1.87%
Worst register to register path at SS        +30.9 ps           +30.7 ps
Worst path into memories at SS               +282.5 ps          +307.9 ps
Worst path out of memories at SS             +344.1 ps          +364.5 ps
Worst path from inputs at SS                 +40.6 ps           +35.9 ps
Worst path to outputs at SS                  +67.7 ps           +75.6 ps
Link inputs and outputs, views at SS (ps)    +48.9, +32.1       +40.0, +46.1
Sign-off                                     PASS (27 passed)   PASS (29 passed)
============================================ ================== ==================

Run 81 ran in the project's checkout, where sign-off's lock check applies and its record
check compares the figures with ``runs/signoff.csv`` (within 2%); in run 77, in a clean
clone with ``--record``, both were marked not applicable. The moved flop changes the start
of detailed placement near ``drain_valid`` only, but the clock tree, the repairs and
routing that follow move with it, so the other differences are those of a new layout, not
effects of the flop. The worst output path is now ``u_core_reset.second_stage`` to
``drain_valid`` (3 cells, +75.6 ps). The path to ``fill_ready``, 25.5 um long, keeps more
slack than that, and the views read back meet every port budget at every corner (66 of
66).
