Hold repair after global routing
================================

The layout flow repairs hold twice with a 10 ps margin, after the clock tree on placement
estimates and after global routing on global route estimates, in both modes at both
corners. On the trial layout of run 30 the second repair added 581 buffers, and
``make hold_breakdown`` found 163 of them needed by no scene on the extracted layout. This
record traces that surplus to the repair itself, and describes the change to the flow
that removes it.

Cause
-----

The global route stage was run again in a session of the layout tool from the clock tree
database of run 30, with the stage's own commands and hooks. It added the same 581
buffers. The hold slack of every end under 60 ps was written out in each scene before and
after the repair, and again on the routed layout of run 30 with its extracted SPEF. The
same was done with the placement estimates on the clock tree database. The candidates
measure as follows at the fast corner, where this stage's buffers are needed.

=================================== =====================================================
Candidate                           Measured on run 30
=================================== =====================================================
Data net estimates, global route    Extracted less estimated slack per end, over 25,222
                                    ends: median +0.04 ps, tenth percentile -1.0 ps,
                                    ninetieth +1.0 ps
Data net estimates, clock tree      The same with placement estimates, over 24,547 ends:
                                    median +0.15 ps, -1.0 ps and +1.0 ps
Clock tree estimates                The capturing clock arrives 8.4 ps (global route) and
                                    12.8 ps (placement) later than extracted. Launch moves
                                    with it, so the slack does not.
Margin                              25 ends below 10 ps before the repair (worst +1.4 ps),
                                    178 below 15 ps
Reset exceptions                    No hold check from ``core_rst_n`` or ``fab_rst_n`` in
                                    the functional scenes at either stage. The flow's shift
                                    mode times both pins, with at least +20 ps.
=================================== =====================================================

The estimates are therefore not the cause, and neither is the margin. The repair reports
the 25 ends that miss the margin::

    [INFO RSZ-0046] Found 25 endpoints with hold violations.      (5_1_grt.log)
    [INFO RSZ-0032] Inserted 581 hold buffers.

After it, 647 ends time through one of its buffers. Before it, 25 of them were below
10 ps, 121 had 10 to 15 ps, 211 had 15 to 20 ps, 189 had 20 to 30 ps and 101 more than
30 ps. The layout tool's repair pads ends that already meet the margin unless it is told
to pad only those that miss, and nearly all of the stage's buffers came from that
padding. On the layout rebuilt from commit 7ab2083 (the release 1.0 flow) the stage added
1,431 buffers where 94 ends missed the margin.

The padding also explains ``hold8418``. In that rebuild its counterpart is ``hold8361``,
between ``core_rst_n`` and ``u_core_reset.first_stage$_DFF_P_/D``. The layout tool times
that pin in the shift mode (+33.2 ps with the buffer at FF), while OpenROAD has no hold
check there in any scene on the same DEF, SPEF and constraints, so the buffer was added
to an end that met the margin in the flow's own timing.

Fix
---

The repair after global routing now pads only the ends that miss the margin
(``flow/global_route_pre.tcl``). The option that tells the layout tool to do so is
``HOLD_REPAIR_ARGS`` in ``tools/tools.mk``. The repair first had a margin of its own,
12 ps, which is the flow's 10 ps and a 2 ps guard. The flow's margin has since become
12 ps itself, and the repair takes it. On run 30's clock tree database a 12 ps margin
gives 67 buffers instead of 581, with a worst estimated hold of +12.1 ps.

The 2 ps guard alone was not enough. Once the padding was gone, many more ends sat just
above the margin. In the first run of the fix, on the flow of commit 7ab2083, the ends
estimated between 12 and 16 ps lost up to 3.9 ps to extraction, and two scan hops ended
at +9.1 and +9.3 ps at FF. A hold repair on extracted wires therefore follows
detailed routing (``tools/route_hold.tcl``, ``FLOW_ROUTE_HOLD_MARGIN``). It pads the ends
under its margin, routes the new buffers and lists them. It stops the flow when hold in
any scene is under the flow's margin, and writes its own route check into
``5_route_drc.rpt``, which ``make route`` counts. Given a 15 ps margin to check against, it stopped with::

    [ERROR FLW-0961] Hold at fast is 10.8 ps after the routed repair, under the margin of 15 ps.

Its margin was 11 ps at first, 1 ps over the flow's for sign-off's own extraction. That
layout reached +11.1 ps at FF in the flow's timing, but sign-off's timing put it at
+9.7 ps in both modes, at the write enable of weight bank 0 (+12.2 ps in the flow). The
ten worst ends of that report were 1.2 to 3.2 ps lower in sign-off than in the flow, so
the margin is now 14 ps.

Results
-------

In ``runs/README.rst`` the layouts with the fix are runs 39 and 40 (commit 21c2b04, routed
repair at 11 and 14 ps) and run 41 (commit 947b894). Release 1.1 takes the fix from run 43
on, and also stops the clock tree stage's repair from padding ends that meet the margin
(``runs/20_scan_order_and_memory_clocks.rst``).

Both layouts of the first table were built from commit 947b894, which clocks the memories
ahead of their launching registers and repairs with margins of 12 ps for hold and 30 ps
for setup. The first has the flow as it stands and the second this change. Hold in the
flow's timing and the "no scene" and "spare" counts are from ``make hold_breakdown``,
whose functional mode leaves ``scan_en`` free and so times scan hops that sign-off's does
not. Sign-off's figures are from ``signoff run signoff/glb_tile.toml --only timing``,
whose timing group passed on every layout of both tables but the 11 ps one. The cell
area is the final report's standard cells without taps and fill.

=================================== ============= =============
Figure                              Current flow  With the fix
=================================== ============= =============
Hold buffers after the clock tree   862           862
Hold buffers after global routing   306           23
Hold buffers after detailed routing none          91
Hold buffers in the layout          1,168         976
Needed by no scene                  320           268
Spare beyond the margin             448           315
Placed cells                        50,045        49,853
Standard cell area                  7,940.4 um2   7,929.2 um2
Hold at FF, flow, func / shift      +8.6 / +11.8  +9.7 / +14.2
Hold at FF, sign-off, func / shift  +10.2 / +10.2 +13.0 / +13.0
Hold at SS, sign-off, func / shift  +27.1 / +27.1 +32.6 / +32.6
Setup at SS, sign-off               +57.5         +57.3
Router violations                   0             0
``make hold_count`` (bound 1,685)   passes        passes
=================================== ============= =============

The routed repair adds more buffers here than the repair after global routing, because it
aims 2 ps above the flow's margin. Together they add 114 buffers where the global route
repair alone added 306.

The fix was first built on commit 21c2b04, before the memory clocks and margins changed,
with the routed repair's margin at 11 and at 14 ps. The 14 ps layout was built again on
the commit that set that margin, whose later changes were in comments only, and gave the
same buffer counts and slacks.

=================================== ============= ============= =============
Figure                              Current flow  Fix, 11 ps    Fix, 14 ps
=================================== ============= ============= =============
Hold buffers after the clock tree   1,378         1,378         1,378
Hold buffers after global routing   652           147           147
Hold buffers after detailed routing none          6             39
Hold buffers in the layout          2,030         1,531         1,564
Needed by no scene                  526           128           142
Spare beyond the margin             741           207           227
Placed cells                        50,992        50,493        50,526
Standard cell area                  7,995.2 um2   7,966.0 um2   7,968.0 um2
Hold at FF, flow, func / shift      +10.6 / +12.1 +11.1 / +11.1 +14.0 / +14.0
Hold at FF, sign-off, func / shift  +10.4 / +10.4 +9.7 / +9.7   +11.6 / +11.6
Setup at SS, sign-off               +43.1         +42.9         +42.9
Router violations                   0             0             0
``make hold_count`` (bound 1,685)   fails         passes        passes
=================================== ============= ============= =============

Of the 268 buffers that no scene needs at 10 ps in the final layout, 195 come from the
repair after the clock tree, which ``flow/cts_repair.tcl`` calls without the option that
stops the padding, and 65 from the routed repair, which pads to 14 ps on purpose. A step
that removes spare buffers from the routed layout was therefore not written. It would
gain at most about 315 buffers (0.6% of the cells), most of them the guard that sign-off's
own extraction needs, for a second routed ECO.

Not checked
-----------

Sign-off was run on the timing group alone. On the 11 ps layout only its slack figures
were kept, because its output folder was moved while the later checks of the group ran. The whole sign-off, the ECO, the scan flush
and the clock insertion check were not run on these layouts. The routed repair's own route
check was not seen to fail on a shorted layout. Why OpenROAD has no hold check at
``u_core_reset.first_stage$_DFF_P_/D`` in shift was not traced. The clock tree stage's
repair was left as it is. On the layout with the fix, ``make hold_breakdown`` finds
+9.7 ps at FF at ``u_fill.skid_data[63]$_DFFE_PP_/D``, behind ``fill_data``, where the
routed repair's timing of the same SPEF found at least +14.1 ps and sign-off +13.0 ps.
That difference was not traced. The routed repair's margin of 14 ps was not tuned
further. Note that ``make hold_breakdown`` takes the slack without a
chain as the slack less the chain's delay, which on the ends of this stage was a median
2.5 ps lower than the slack before the repair, so its "needed" counts are upper bounds.
