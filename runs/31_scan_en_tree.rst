The grade's scan_en tree and the select repair
==============================================

Between release 1.3 (run 82) and release 1.4 (run 88) the buffer tree of the grade's
``scan_en`` grew from 576 to 781 cells, and its worst load slew from 176.9 to 232.7 ps
(``runs/28_spare_cells.rst``). Release 1.4 had replaced the 60 um wire limit with the select
repair of ``flow/static_selects.tcl``, a whole-design ``repair_design`` with the case
analysis of ``scan_mode`` lifted, after the setup repairs of the tree stage and of global
routing. Because ``scan_en`` stays timed in the flow's functional mode
(``FLOW_SCAN_EN_FREE``), that repair was suspected. It added no cell to the tree.

Trace
-----

The tree was followed from the port through buffers and inverters in the DEF of every stage
of both runs, and each stage's cells were compared by name with those of the stage before.

==================================== ========= ========= ===========================================
Stage                                Run 82    Run 88    Cells of run 88's stage on the tree
==================================== ========= ========= ===========================================
global placement (``3_3_place_gp``)  716       745       744 ``rebuffer``, 1 ``input``
detailed placement (``3_place``)     719       751       6 ``load_slew`` added
tree stage (``4_cts``)               577       776       141 ``rebuffer`` added, 116 removed
global route (``5_1_grt``)           576       780       7 ``rebuffer`` added, 3 removed
detailed route (``5_route``)         576       781       1 ``hold`` added
==================================== ========= ========= ===========================================

The tree stage accounts for 167 of the 205 cells. Besides the clock tree itself, three steps
of that stage add cells: the setup and hold repair, and the select repair (release 1.4) or
the 60 um limit (release 1.3). The select repair changed nothing in either stage of run 88,
as its table in ``4_1_cts.log`` shows (``5_1_grt.log`` likewise)::

  Iteration |   Area    | Resized | Buffers | Nets repaired | Remaining
          0 |     +0.0% |       0 |       0 |             0 |     55218
      final |     +0.0% |       0 |       0 |             0 |         0
  Static selects: scan_mode repaired as timed nets

Every cell added to the tree in that stage is named ``rebuffer<n>``, with a number above
those of the placed layout, and their counts match the setup repair's own totals:

================================================ ================ ================
Tree stage of the grade                          Run 82           Run 88
================================================ ================ ================
setup repair, buffers inserted (``RSZ-0040``)    341              410
  of them on the ``scan_en`` tree                81               141
setup repair, buffers removed (``RSZ-0059``)     464              452
  of them from the ``scan_en`` tree              225              116
wire limit buffers on the tree (``max_length``)  2                none
select repair, buffers and resized cells         none             0 and 0
tree after the stage                             577              776
================================================ ================ ================

Before routing, the setup repair sizes and rebuffers all cells together, met paths
included (``RSZ-9969``), and with ``scan_en`` timed it treats the tree's 12,828 SE pins like
any other loads. In run 82 it took 144 cells out of the tree, and in run 88 it added 25, on
a placement that the spare islands had changed. The other 38 cells came from the
timing-driven global placement, which builds the tree first (29 more, with the 56 spare
flops' SE pins among its loads), from the placement's slew repair (3 more), and from the
global route stage's repairs and the routed hold repair (6 more). The SE pins sit 4 to 11
levels below the port in run 82 and 3 to 12 in run 88. Whether the tree needs 781 cells was
not examined. Sign-off passes its slew, 232.7 ps against the limit of 320 ps.

The select repair sees no wire
------------------------------

The layout tool gives no wire to a net that is constant when the parasitics are estimated.
Both stages estimate them with the case analysis set, and the select repair lifts it
without estimating again, so it times the select's nets without their wires. On a copy of
run 88's tree database with the ``scan_mode`` tree taken back to its first inverter, made an
INVxp67 as in run 74, ``report_net`` gave for the 88 um net::

  Wire capacitance: 0.000       (estimated with the case analysis set)
  Wire capacitance: 17.709      (estimated again with it lifted: 441.9 ps at the far load)

and the select repair as released left that net as it was. It could not have repaired run
74's net either. The three inverters on run 88's ``scan_mode`` tree (``rebuffer6316`` to
``rebuffer6318``) come from the setup repair of the tree stage, so in the released flow
only sign-off's slew check guards that net.

Select repair on the selects' nets alone
----------------------------------------

``FLOW_STATIC_SELECTS_ONLY = 1`` makes ``flow/static_selects.tcl`` repair the selects' nets
alone. After lifting the case analysis it estimates the parasitics again, from the global
routes where the stage has them, and finds the nets of the ports in ``FLOW_STATIC_SELECTS``
and of their buffer and inverter trees. It marks every other signal net dont_touch, runs
``repair_design``, and lifts exactly the marks that it set, also when the repair fails. Nets
that were dont_touch before, such as the spare cells' 56 tie nets, keep their mark. The layout
tool's ``repair_design`` has no option that names nets. With the setting unset, the script
issues the same commands as before. Of the five builds only the wide derivative sets it
(``flow/wide.mk``); the grade and revision 2 are not rebuilt for it, because revision 2 stands
on the grade's base.

The grade's tree stage and global route stage were run again with 4 threads from run 88's
``3_place.odb`` and ``4_cts.odb``, with the grade's settings:

================================== ======================== ==============================
Stage rerun                        Setting unset            ``FLOW_STATIC_SELECTS_ONLY=1``
================================== ======================== ==============================
tree stage, ``4_1_cts.odb``        run 88's byte for byte   run 88's byte for byte
global route, ``5_1_grt.odb``      run 88's byte for byte   run 88's byte for byte
================================== ======================== ==============================

With the setting, both stages reported ``54429 other nets held while the 5 nets of scan_mode
are repaired`` (54,523 at global route) and found nothing over a limit. The identical
databases show that every mark was lifted. On that tree database the worst ``scan_mode``
load slew at SS is 129.1 ps on placement estimates with the case analysis lifted.

To show what each repair changes, two faults were planted in copies of run 88's tree
database: the ``scan_mode`` tree taken back to its first inverter as an INVxp67 (the net
above), and the ``scan_en`` tree cell with the most loads, ``rebuffer4233`` with 47 SE pins,
changed from INVx8 to INVx1. Slews are at SS on placement estimates with the case analysis
lifted:

=============================== ============== ====================== ======================
Figure                          Planted        Select repair, as      Select repair,
                                               released               ``..._ONLY=1``
=============================== ============== ====================== ======================
``scan_mode`` worst load slew   441.9 ps       441.9 ps               162.2 ps
``scan_mode`` tree              1 INVxp67      unchanged              BUFx3 and BUFx2 added
``scan_en`` worst load slew     837.3 ps       168.3 ps               837.3 ps
``scan_en`` tree                776 cells      ``rebuffer4233`` made  unchanged
                                               INVx8 again
other cells                                    none changed           one load of the select
                                                                      moved 0.108 um
=============================== ============== ====================== ======================

Apart from the cells in the table, the cell and net lists before and after each repair
differ only in the select's own nets. The moved cell, ``_048487_``, is a load on the
``scan_mode`` net, next to which the repair placed the new BUFx3.

The wide derivative's layouts (runs 99 to 101, ``runs/33_wide_floorplans.rst``) are the first
built with the setting. Both stages reported ``54098 other nets held while the 1 nets of
scan_mode are repaired`` (54,176 and 2 nets at global route) and found nothing over a limit,
and the derivative's sign-off passed its slew check. The global route stage estimates every
net again in the middle of its incremental routing; no layout has yet been built with the
setting on which the select needed buffers.
