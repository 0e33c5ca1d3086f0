Runs 18 to 20: the drift after the reset retiming
=================================================

From run 9 to run 13 the worst setup slack at SS fell from +34.7 to +21.4 ps, the
core clock's insertion delay at SS rose from 275.6 to 291.0 ps and its skew from 23.6
to 39.9 ps, with the same floorplan and scripts. On the updated kit the insertion
reached 302.4 ps (run 17), over the design's own target of 300 ps. Both layouts were
built again to find out why: run 18 is ``make signoff`` on a clean clone of commit
bf420a6 (the RTL of commit 22bcfdf), and run 19 is the flow on a clean clone of commit
e123b60 (the RTL and scripts of run 9) with ``signoff run --only slack``. Both
reproduced their earlier figures exactly (setup +21.441 and +34.739 ps, insertion
291.0 and 275.6 ps).

Clock tree
----------

The register sinks of the two trees are alike. Over the 12,583 register and memory
clock pins at SS, without derates:

=============================== ============== ==============
Arrival at SS                   Run 19         Run 18
=============================== ============== ==============
Earliest register               252.0 ps       251.1 ps
1% of sinks                     254.3 ps       253.5 ps
50% of sinks                    260.3 ps       259.4 ps
99% of sinks                    264.2 ps       265.3 ps
Latest register                 265.3 ps       267.2 ps
Latest memory                   275.6 ps       291.0 ps
=============================== ============== ==============

The latest sinks of run 18 are two memories, and each is driven by a small buffer::

    2   50.6  113.0   64.8 1213.0 ^ clkbuf_memory_6/Y (BUFx6f_ASAP7_75t_L)
               85.9    7.6 1220.6 ^ u_psum.gen_two_port.gen_bank[2].u_bank.u_macro/wclk

The clock tree step gave each memory a copy of the leaf buffer that drives the
nearest register of its bank. Where that leaf is lightly loaded, the tree builder sizes
it down, and the copy then drives a memory pin of 25 fF, or 50 fF for the two pins of a
register file, with a BUFx4 or a BUFx6f. In run 9 one memory had a BUFx6f, on a single
pin. In run 18 the input bank 1 had a BUFx4 (288.0 ps) and the partial-sum bank 2 a
BUFx6f on both pins (291.0 ps). Placement differed slightly because the netlist
changed, so other leaves were nearest. The fault is in the script, not in the RTL: the
buffer size followed a neighbouring leaf, not the memory's load.

Each memory clock pin now gets a buffer of its own, of the full leaf's size
(``FLOW_MEMORY_CLOCK_BUFFER`` = ``BUFx12f_ASAP7_75t_L``), placed beside the pin (commit
7305884). A register file's read and write clocks get one each.

Setup
-----

The worst setup path is a MAC column path in every run, launched and captured in one
column's gated subtree, so the tree's change did not cause the setup drift:

======= ===================================== ========== ========= ========= =======
Run     Worst path at SS                      Clock      Data path Setup     Slack
                                              (capture - time      time
                                              launch)
======= ===================================== ========== ========= ========= =======
19      column 3, operand to product          895.2 ps   839.3 ps  31.1 ps   +34.7
18      column 2, product to sum              896.5 ps   846.2 ps  37.8 ps   +21.4
20      column 8, product to sum              896.9 ps   825.0 ps  38.2 ps   +42.5
======= ===================================== ========== ========= ========= =======

From run 19 to run 18 the worst path moved from a multiplier to the product reduction,
whose endpoint takes a slow full-adder output and needs 6.7 ps more setup time, and
whose data path was 6.9 ps longer. The column RTL did not change. The spread comes from
the repair after the tree and the detailed placement that follows it, on logic that is
repeated ten times with slack within 20 ps between the columns, and it is not a fault
of a script or constraint.

Results
-------

Run 20 is the flow and ``signoff run --only slack,electrical`` on commit 7305884, and
``make eco`` and ``make clock_insertion_eco`` on its layout:

=================================== ========== ========== ==========
Figure                              Run 19     Run 18     Run 20
=================================== ========== ========== ==========
Insertion / skew at SS              275.6 /    291.0 /    266.9 /
                                    23.6 ps    39.9 ps    16.4 ps
Insertion / skew at TT              204.4 /    213.6 /    200.0 /
                                    19.6 ps    30.5 ps    18.1 ps
Insertion / skew at FF              165.3 /    170.2 /    163.3 /
                                    19.2 ps    26.1 ps    20.3 ps
Setup at SS                         +34.7 ps   +21.4 ps   +42.5 ps
Hold at FF                          +10.0 ps   +10.7 ps   +11.2 ps
Hold buffers                        2,801      3,609      3,370
Updated kit: insertion at SS        not run    302.4 ps   279.1 ps
Updated kit: ECO's setup estimate   not run    +11.8 ps   +35.6 ps
=================================== ========== ========== ==========

The ECO's estimate is taken before it repairs anything. On the updated kit the layout of
run 20 meets the ECO's own setup target of 20 ps and
the hold margin of 10 ps before any repair, so the ECO changes no cell. The whole
sign-off of both layouts is in the later runs of ``runs/README.rst``.
