Run 86: spare cells in the grade
================================

Run 86 rebuilt the 1.2 GHz grade, ``glb_tile_1200``, from the floorplan with three
changes to its flow, and signed it off in the project's build (``make GRADE=1200 final``,
then ``signoff run signoff/glb_tile_1200.toml`` with its own output folder, and the
grade's own checks of ``make signoff``):

* spare cell islands in the base layers (``flow/spare_cells.tcl``);
* the test mode's select repaired as a timed net, in place of the 60 um limit on every
  wire (``flow/static_selects.tcl``);
* the routed hold repair's aim derived from a measured correlation with sign-off.

The layout is the base of the metal-only ECO of run 87 (``runs/29_metal_eco.rst``).

Spare cells
-----------

The islands are placed after the first global placement, before the scan chains are
stitched, and held fixed, so that the main global placement places the logic around
them. Their plan and sizes are in the specification. The first try put each island's
15 cells on one row, 5.1 um wide. The gap filling then stopped::

  [ERROR FLW-0953] Spare islands: 398 points still out of reach after 40 added islands.

The points were in the pin channels between the paired memories, 3.96 um wide and 44 um
tall, whose lower parts lie more than 20 um from any row outside the channel. An island
of one row did not fit, and each added island landed outside the channel again. On two
rows an island is 2.5 um wide. It fits the channels, and one gap island was enough:

* 56 islands (40 on the grid, 5 at the control logic, 3 along the fill and 7 along the
  drain link registers, 1 in a gap), 840 cells;
* ``make GRADE=1200 spare_check``: every one of the 252,755 row points within 20 um of a
  whole island, the farthest 17.50 um away, mean 8.11 um; 1.60% of the 52,550 placed
  cells of the routed layout;
* ``make GRADE=1200 spare_check_fails``: without island 0, which alone reaches 6,858
  points, the check fails with the farthest point 41.83 um away.

The spare flops are sinks of the core clock tree and sit on the scan chains, which stay
balanced at 1,600 to 1,601 flops (``make floorplan_check``), and ``make scan_flush``
shifts through them.

Test mode select
----------------

Release 1.3 buffered every wire over 60 um after the clock tree's repair, 544 buffers in
run 82, because one class of net had carried 552 ps of slew into sign-off in run 74: the
nets of ``scan_mode``, a constant in every mode, on which the layout tool computes no
slew. The grade now lifts the case analysis of ``scan_mode`` in the functional mode for
one design repair after each setup repair, after the clock tree and after global routing,
so the select's nets are timed from the port's driving cell and repaired like any other.
(Correction, ``runs/31_scan_en_tree.rst``: the repair as released times those nets without
their wires, because the parasitics were estimated with the case analysis set, and it
repaired nothing in run 86 or run 88. The select's three inverters came from the tree stage's
setup repair.)
INVxp67 stays barred from the grade's repairs.

The repair lifts the case analysis in the functional mode alone, which needs the layout
tool to keep each mode's constants apart. A probe on run 86's database, with the flow's
two modes read as ``flow/modes.tcl`` reads them, gave::

  PROBE mode func port scan_en logic value 'X'
  PROBE mode func port scan_mode logic value '0'
  PROBE mode shift port scan_en logic value '1'
  PROBE mode shift port scan_mode logic value '1'

(``scan_en`` is free in the flow's functional mode on purpose, for hold repair). OpenROAD's
own timer, which the project's analysis scripts use, keeps only the constants of the
constraints read last, which is why ``make hold_correlation`` times each mode in a session
of its own.

``make GRADE=1200 static_nets`` reads the routed layout and the tree stage's log. On run
82's layout it found that the 60 um limit had served no select net. The resizer names its
long-wire buffers ``max_length<n>``: 544 were added after the tree (``Inserted 544 buffers
in 518 nets`` in ``4_1_cts.log``) and 507 were left in the routed layout, none of them on
the ``scan_mode`` tree, 2 on the ``scan_en`` tree and 505 on nets with timed paths. Taken
out again on placement estimates, only 5 of those nets went over the 320 ps limit, all of
them timed nets, which the design repair handles without the limit. In run 77, where the
limit was added, the select had already been moved off INVxp67.

=============================== ========================== ======================
Figure                          Run 82, 60 um limit        Run 86, select repair
=============================== ========================== ======================
long-wire buffers in the layout 507 of 544 added, 36.3 um2 0
``scan_mode`` tree              4 INVx1                    3 INVx1, 1 INVx2
``scan_mode`` worst load slew   160.8 ps                   106.3 ps
``scan_mode`` tree power        0.0002 uW (leakage)        0.0003 uW (leakage)
``scan_en`` tree                576 cells, 2 long-wire     781 cells, 0 long-wire
``scan_en`` worst load slew     176.9 ps                   232.7 ps
``scan_en`` tree power          1.08 uW (leakage)          0.63 uW (leakage)
sign-off, pins over slew limit  0                          0
=============================== ========================== ======================

The power of the trees is taken with both selects held at 0, their value in function,
which leaves leakage alone. At the timer's default input activity the ``scan_mode`` tree
takes 0.61 and 0.71 uW, and the ``scan_en`` tree 585 and 600 uW. The ``scan_en`` tree
grew from 576 to 781 cells and drives 56 more loads, the spare flops. Where the other
cells came from was not traced.

Hold correlation
----------------

``make hold_correlation`` times the 50 worst hold ends of each mode at FF on run 82's
layout twice, with the flow's parasitics and with sign-off's, in sessions of their own::

  FIGURE hold correlation both modes: 100 ends, flow minus sign-off maximum 3.18 ps,
  mean 1.65 ps, 95th percentile 2.91 ps, minimum 0.08 ps

The largest differences are on the fill link's input registers (``fill_data[22]``: 14.36
ps in the flow, 11.40 ps in sign-off) and the memories' data inputs, whose nets are long
and on which the two extractions differ most. The routed hold repair therefore aims at
10 ps plus 3.18 ps, rounded up to 14 ps, the value that the grade had used. It is now set
in ``flow/grade_1200.mk`` with that derivation, together with the 0.6 ps that threshold
recovery took from the worst end of run 82 after the repair. On run 86 the flow ended at
13.9 ps, and the same measurement with sign-off's parasitics of run 86 gave::

  FIGURE hold correlation both modes: 100 ends, flow minus sign-off maximum 3.25 ps,
  mean 1.44 ps, 95th percentile 2.81 ps, minimum 0.05 ps
  Hold correlation: func worst end on signoff parasitics: 11.78 ps,
  u_psum.gen_two_port.gen_bank[0].u_bank.data_q[5]$_DFFE_PP_/QN to ...u_macro/wdata_in[5]

which is sign-off's own figure. The measurement stops with a FAIL where the parasitics
belong to another layout (it was seen to, on a stale sign-off folder) or leave more than
1% of the drivers bare. The spares' open outputs are left out of that count, 728 on run
86's layout. Ends that stand at 20 to 25 ps on run 82 showed differences of up to 5.1 ps,
so the aim holds only while those ends stay clear of it, and the measurement is to be run
on each layout.

Before and after
----------------

=============================== ============== ==============
Figure                          Run 82         Run 86
=============================== ============== ==============
spare cells                     0              840
placed cells                    52,014         52,550
cell area (um2)                 8,077.5        8,154.9
setup at SS (ps)                +22.8          +14.5
hold at FF (ps)                 +11.4          +11.8
power on the workload (mW)      115.29         115.25
IR drop, worst rail             1.87%          1.87%
hold buffers                    1,062          1,070
SLVT share of cells             3.4%           2.9%
insertion and skew at SS (ps)   280.1 and 31.9 275.2 and 37.7
sign-off                        PASS (27)      PASS (29)
=============================== ============== ==============

Run 86's worst setup path at SS is ``u_input.gen_input_out.read_slice[2]`` to
``distribution_data[16]``, the input buffet's distribution stage, as in run 82
(``read_slice[1]`` to ``distribution_data[9]``, +22.8 ps).
