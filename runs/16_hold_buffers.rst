Hold buffers of the frozen layout
=================================

The layout of run 18, a clean rebuild of commit bf420a6, places 3,609 hold buffers, 6.90% of its 52,275
placed cells and 230.2 um2 of cell area. The clock tree stage added 1,950 of them and
global routing 1,660, and global routing removed one of the first (``hold5309``)::

    [INFO RSZ-0046] Found 1470 endpoints with hold violations.      (4_1_cts.log)
    [INFO RSZ-0032] Inserted 1950 hold buffers.
    [INFO RSZ-0046] Found 150 endpoints with hold violations.       (5_1_grt.log)
    [INFO RSZ-0032] Inserted 1660 hold buffers.

This record sorts them by the endpoint that needs them, by the mode and corner that
need them and by the stage that added them, and traces the largest class to its cause.
Nearly half of them sit on scan shift hops between flops under different clock gates.

Method
------

``scripts/hold_breakdown.tcl`` runs in OpenROAD on the routed DEF and SPEF, with the
slow and fast Liberty of all three threshold flavours and the memories' typical views at
both corners. It times the functional constraints at both corners in one mode and the
shift constraints in a second mode with scenes of its own, as ``flow/modes.tcl`` does,
with ``FLOW_SCAN_EN_FREE=1`` as in the flow. OpenROAD gives a scene to the mode that is
current when the scene is made, so the script names the functional mode before the
corners and gives shift its scenes before its constraints. Its worst hold in the functional mode,
+10.9 ps at FF and +31.2 ps at SS, is within 0.6 ps of what sign-off reported for the same
build (+10.7 and +30.6 ps). You run it from a build with::

    FLOW_SCAN_EN_FREE=1 HOLD_MARGIN_PS=10 \
    HOLD_LEFS="<technology and cell LEFs, memory LEFs>" \
    HOLD_SLOW_LIBS="<SS Liberty of LVT, RVT, SLVT and the memories>" \
    HOLD_FAST_LIBS="<FF Liberty of LVT, RVT, SLVT and the memories>" \
    HOLD_DEF=6_final.def HOLD_SPEF=6_final.spef \
    HOLD_FUNC_SDC=constraints/glb_tile.func.sdc HOLD_SHIFT_SDC=constraints/glb_tile.shift.sdc \
    HOLD_STAGES="cts 4_cts.def grt 5_1_grt.def" \
    openroad -exit -no_init -threads 4 scripts/hold_breakdown.tcl

The flow writes no DEF of ``5_1_grt``, and OpenROAD cannot read the layout tool's
databases, so ``5_1_grt.def`` was written from ``5_1_grt.odb`` by the layout tool
(``read_db``, ``write_def``) in the copy of the build.

The repair names its buffers ``hold`` and a number. In this layout 3,608 of them are HB
delay cells and one was later resized to ``BUFx3``. The port buffers are HB cells too,
but are named ``input`` and a number and are not counted. Buffers that drive one another
form a chain, which starts at a buffer driven by anything other than a hold buffer. The
2,857 chains are 2,286 single buffers, 409 pairs and 162 longer chains.

For each chain and each of the four scenes, the script takes the worst hold path to
every load of the chain. The chain's delay on that path runs from the input of its first
buffer to the output of its last, and the slack without the chain is the path's slack
less that delay. A chain is needed in a scene when that slack is below the flow's
``HOLD_SLACK_MARGIN`` of 10 ps. The 310 chains whose loads showed no hold check, most
of them feeding logic, are timed through their last buffer instead. A chain is
classified by the path whose slack without it is lowest: a memory pin first, then an SI
pin or the lockup latch, an output port, a path from an input port, and register to
register for the rest.

The estimate has these limits.

* The wires from the driver to the first buffer and from the last buffer to the load
  stay in the figure, where the layout without the chain would have one wire and less
  pin load. On these short nets that is below a picosecond.
* A chain is judged whole. "Spare" counts the buffers of a chain beyond the margin at
  every timed scene, from the mean buffer delay on its path.
* The parasitics are the extracted ones, while the repair judged placement and global
  route estimates. Those estimates were not reproduced here.
* In shift, the timer leaves every register behind a clock gate untimed, because
  ``scan_en`` holds the gate's SE pin at 1 and the gate then passes no rising edge. The
  functional mode with ``scan_en`` free times the same SI hops with the same tree,
  uncertainty and derates, and stands in for shift there.
* Memory paths rest on typical-only views with a 10% derate, so they are estimates.

Breakdown
---------

By endpoint class:

============================== ======= ====== ======== ============= ============
Class                          Buffers Chains Area um2 Placed cells  Hold buffers
============================== ======= ====== ======== ============= ============
Memory inputs                  1,062   1,008  75.6     2.03%         29.4%
Scan shift (SI, lockup latch)  1,742   1,486  101.7    3.33%         48.3%
Register to register           162     85     12.7     0.31%         4.5%
Output ports                   0       0      0.0      0.00%         0.0%
From input ports               643     278    40.3     1.23%         17.8%
Total                          3,609   2,857  230.2    6.90%         100.0%
============================== ======= ====== ======== ============= ============

By the scenes whose slack without the chain is below 10 ps (a chain counts in each scene
that needs it):

============================== ======= ====== ======== ============= ============
Scenes                         Buffers Chains Area um2 Placed cells  Hold buffers
============================== ======= ====== ======== ============= ============
func, slow                     402     189    28.6     0.77%         11.1%
func, fast                     2,809   2,199  180.1    5.37%         77.8%
shift, slow                    192     105    17.3     0.37%         5.3%
shift, fast                    1,137   999    83.2     2.18%         31.5%
func alone                     1,781   1,233  106.6    3.41%         49.3%
shift alone                    109     33     9.7      0.21%         3.0%
both modes                     1,028   966    73.5     1.97%         28.5%
no scene                       691     625    40.5     1.32%         19.1%
slow alone                     0       0      0.0      0.00%         0.0%
fast alone                     2,407   2,010  151.5    4.60%         66.7%
both corners                   511     222    38.3     0.98%         14.2%
============================== ======= ====== ======== ============= ============

By class and scene, in buffers. "No shift" counts buffers on chains that shift leaves
untimed at the fast corner:

====================== ========= ========= ========== ========== ===== ===== ========
Class                  func slow func fast shift slow shift fast None  Spare No shift
====================== ========= ========= ========== ========== ===== ===== ========
Memory inputs          83        975       83         975        87    119   0
Scan shift             22        1,356     0          53         386   638   1,667
Register to register   0         0         106        106        56    80    2
From input ports       297       478       3          3          162   349   30
====================== ========= ========= ========== ========== ===== ===== ========

By the stage that added them. "No scene" counts those that no scene needs:

============ ====================== ======= ======== ============ ========
Stage        Class                  Buffers Area um2 Placed cells No scene
============ ====================== ======= ======== ============ ========
Clock tree   Memory inputs          955     69.3     1.83%        86
Clock tree   Scan shift             669     39.1     1.28%        14
Clock tree   Register to register   99      8.8      0.19%        3
Clock tree   From input ports       226     15.9     0.43%        37
Clock tree   All                    1,949   133.2    3.73%        140
Global route Memory inputs          107     6.2      0.20%        1
Global route Scan shift             1,073   62.6     2.05%        372
Global route Register to register   63      3.8      0.12%        53
Global route From input ports       417     24.4     0.80%        125
Global route All                    1,660   97.1     3.18%        551
============ ====================== ======= ======== ============ ========

Most of the 691 buffers that no scene needs came from the repair after global routing.
One of them, ``hold8418`` from ``core_rst_n``, lies on
no hold check at all. The functional constraints exempt the reset pins from hold, and
in shift ``scan_en`` selects SI, so the D pin that it feeds is not checked. The flow's
own timing saw a check there that this analysis does not.

Cause of the largest class
--------------------------

Mean figures of each class on its path at its limiting scene, in ps. Launch and capture
are clock arrivals at the registers (for input ports, launch is the port's arrival).
Data runs from there to the endpoint without the chain:

====================== ====== ======= ===== ===== ==== ====================== ===== ===== =======
Class                  Launch Capture Skew  Data  Hold Uncertainty less CRPR  Chain Slack Without
====================== ====== ======= ===== ===== ==== ====================== ===== ===== =======
Memory inputs          140.6  167.1   26.5  64.6  50.0 -7.2                   34.5  29.8  -4.6
Scan shift             135.2  161.2   26.0  41.2  9.3  -1.5                   19.3  26.7  +7.5
Register to register   102.0  166.9   64.9  61.1  3.2  +1.8                   50.0  41.2  -8.8
From input ports       132.4  164.3   32.0  47.0  7.3  +8.0                   38.1  37.9  -0.3
====================== ====== ======= ===== ===== ==== ====================== ===== ===== =======

An SI hop has no logic. Its data path is the launching flop's clock to QN, about 40 ps
at FF. In the hops that got buffers the capturing clock arrives 26.0 ps after the
launching one on average, so after 9.3 ps of library hold and the uncertainty less the
pessimism removal, 7.5 ps of slack is left. That passes sign-off's zero but not the
flow's 10 ps margin, and the smallest hold buffer (``HB1xp67``, about 17 ps at FF) then
adds far more than the missing 2.5 ps. The median path of the class shows it::

    18.67   95.96 ^ gen_col[8].u_col.u_storage_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
    21.78  134.58 ^ clkbuf_leaf_5__013539_/Y (BUFx12f_ASAP7_75t_L)
     1.73  136.31 ^ gen_col[8].u_col.u_weight_l0.entries[7][17]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
    40.47  176.78 v gen_col[8].u_col.u_weight_l0.entries[7][17]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
    16.63  193.41 v hold7777/Y (HB1xp67_ASAP7_75t_R)
     0.03  193.45 v gen_col[0].u_col.u_weight_l0.entries[3][18]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_R)
    ...
    19.30  106.62 ^ gen_col[0].u_col.u_storage_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
    31.28  156.99 ^ clkbuf_leaf_6__013531_/Y (BUFx12f_ASAP7_75t_L)
     2.75  159.74 ^ gen_col[0].u_col.u_weight_l0.entries[3][18]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
     8.00  167.74   clock uncertainty
    -8.29  159.46   clock reconvergence pessimism
     9.63  169.09   library hold time
           24.36   slack (MET)

Without ``hold7777`` the slack is 7.8 ps. The two flops sit under the storage gates of
columns 8 and 0, whose subtrees reach them 23.4 ps apart.

The skew comes from the clock gates. The chains are stitched by location in vertical
strips, so a chain passes from one gate's registers to another's wherever they lie side
by side. Each of the 21 gates hangs on the main tree and drives a subtree of its own.
Sorted by the clock branches of their two flops, the 12,751 SI hops show it:

=================================== ===== ======== =======
Launching and capturing flop        Hops  Buffered Buffers
=================================== ===== ======== =======
On the same leaf buffer             7,948 1        1
Under the same gate, other leaves   2,033 66       74
Under different clock gates         2,466 1,410    1,655
From a port or the lockup latch     304   9        12
=================================== ===== ======== =======

The hops between gates hold 1,655 of the 1,742 scan buffers. Of the class, the
functional mode needs 1,356 buffers and shift 53, because shift leaves 1,667 of them
untimed as described above. They are still shift paths, which sign-off times in its
shift mode.

Holding ``scan_en`` at 0 in the flow's functional mode would therefore not save these
buffers safely. The repair would no longer see the gated SI hops at all. The only buffers
that a free ``scan_en`` adds of its own are 2 on SE pins, which no scene needs. Corners
in one session do not inflate the count either, since no buffer is needed at the slow
corner alone, and the design has no generated clock whose latency could mix corners.

The other classes are smaller. The memory pins ask 50 ps of hold in their typical view,
and their clock arrives 26.5 ps after the launching registers. Commit 7305884 changed the
memory clock buffers after this build, and its effect was not measured. The input port
class is almost all ``fill_data`` (620 buffers, 478 of them needed). Its minimum input
delay of 0 counts from the mean clock arrival, and the registers that it reaches are
clocked 32 ps later. Every buffer of the register to register class that a scene needs
is needed in shift, where the in-phase clocks put the capturing tree 64.9 ps behind the
launching one on average.

Fix
---

Stitch each clock domain's scan flops by clock gate first and by location within each
gate's flops. In ``flow/scan_stitch.tcl`` the key that ``by_location`` builds for each
flop (``lappend keyed [list $column ...]``, a strip column and then y) gets the flop's
clock gate in front, and the sort under it sorts by that first. ``clock_source`` already walks each
CLK net through the gates, and before the tree the first driver of a gated flop's net is
its gate. The line ``set order [concat [by_location ...] [by_location ...]]`` stays as it
is, so the fabric domain still comes first and the lockup latch stays where it is.

Expected effect, from the hop table: the 2,466 hops between gates fall to one at each
boundary between gate groups, some 20 to 30 for 21 gates and the ungated flops of each
domain, which removes nearly all of their 1,655 buffers. The hops that become same-gate
hops take buffers at today's rate for such hops (74 buffers on 2,033 hops), about 90.
The net saving is about 1,500 buffers, 88 um2, 2.9% of the placed cells and 42% of the
hold buffers.

Risk for sign-off hold at FF is low, because the repair still pads every hop that misses
the 10 ps margin, and same-gate hops already meet it almost everywhere. The risks lie
elsewhere. The SI order changes, so the scan flush and sign-off's checks must run again.
Each gate group ends in one longer SI wire. The skew between gate subtrees may change when
placement follows the new SI nets. None of these was tried.

A smaller margin would save more without touching the scan order. Run at 5 and 0 ps on
the same layout, the script finds the needs below. "All" is every hold buffer less the
spare ones, and "Scan" counts the scan class's buffers on chains that the functional
mode needs at FF.

========= ======= =======
Margin    All     Scan
========= ======= =======
10 ps     2,423   1,356
5 ps      1,406   602
0 ps      803     89
========= ======= =======

It is not proposed. The ECO's own goal keeps the frozen build's 10 ps of hold
(``hold_slack_ns`` of at least 0.010 in ``signoff/glb_tile_eco.toml``), and a frozen
build repaired to 5 ps would fail it unless the goal were relaxed.

Area and power recovery for later: 1,186 buffers are spare at 10 ps on the extracted
layout, among them the 691 that no scene needs, most of them from the global route
repair. Removing them would be a step on the routed layout, which this run did not try.

Failure checks
--------------

The script was run once on each of two bad inputs, and each run ended with exit
status 1. With the placed layout, which holds no hold buffer, as ``HOLD_DEF``::

    FAIL hold breakdown: no instance named hold<number> in .../3_place.def

With the fast corner's list short of the RVT INVBUF library::

    [ERROR STA-1112] Liberty cell asap7sc7p5t_INVBUF_RVT_SS_nldm_211120/HB3xp67_ASAP7_75t_R for corner fast/min not found.
    FAIL hold breakdown: reading the layout: STA-1112, see the messages above

A buffer on no timed path and no setup path ends the run the same way. An earlier version
of the script, without the setup path, ended so on ``hold8418``.

Trial of the fix (run 30)
-------------------------

The fix was tried on the scripts of commit 94c539a in a clean clone, with ``by_gate``
below in place of ``by_location`` for both domains in ``flow/scan_stitch.tcl``. The
gate groups are taken from west to east by their mean x, and each is stitched along the
strips as before:

.. code-block:: tcl

    proc by_gate {flops strip} {
        set groups [dict create]
        foreach inst $flops {
            set gate ""
            foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
                if {[$iterm isOutputSignal]} {
                    set gate [[$iterm getInst] getName]
                }
            }
            dict lappend groups $gate $inst
        }
        set keyed {}
        dict for {gate members} $groups {
            set sum 0
            foreach inst $members {
                incr sum [lindex [$inst getLocation] 0]
            }
            lappend keyed [list [expr {$sum / [llength $members]}] $members]
        }
        set order {}
        foreach item [lsort -integer -index 0 $keyed] {
            lappend order {*}[by_location [lindex $item 1] $strip]
        }
        return $order
    }

The layout flow ran on 6 threads. On its layout, ``make scan_flush``, the whole
``signoff run signoff/glb_tile.toml``, and ``make eco`` with ``make clock_insertion``
were run:

=================================== ================= =================
Figure                              Run 27            Run 30
=================================== ================= =================
Hold buffers after the clock tree   1,939             1,323
Hold buffers after global routing   1,431             581
Hold buffers in the layout          3,370             1,904
Placed cells                        52,207            50,705
Standard cell area                  8,100 um2         7,970 um2
Wire length                         333,844 um        318,980 um
Buffers and inverters on the chains 2,193             498
Setup at SS                         +42.5 ps          +32.1 ps
Hold at FF                          +11.2 ps          +11.4 ps
Clock insertion / skew at SS        266.9 / 16.4 ps   269.1 / 27.8 ps
IR drop, VDD / VSS                  1.86 / 1.48%      1.71 / 1.48%
Power on the workload               101.0 mW          101.1 mW
Scan flush                          8 chains pass     8 chains pass
Updated kit, ECO's setup estimate   +35.6 ps          +24.4 ps
=================================== ================= =================

The whole run passed 27 checks and failed only ``record``, whose figures are those of
run 27 (the wire length is 4.5% shorter). On the updated kit the ECO would again change
no cell. The fix saves 1,466 hold buffers, as the hop table predicted. The worst setup
path of run 30 is again a multiplier of a MAC column (column 9, operand to product,
840.4 ps of data path), the class whose data path varies by 20 ps between builds of the
same RTL (``runs/12_clock_tree_drift.rst``), so the loss of 10 ps is not the scan
order's. The skew at SS rose from 16.4 to 27.8 ps, which was not analysed. The fix was
not taken into release 1.0, because it changes the frozen layout, whose sign-off, ECO
and release runs would all have to be repeated. It is the first change for the next
release, after the skew has been read.

Release 1.0 layout (run 27)
---------------------------

``make hold_breakdown`` on the layout of run 27, whose memory clock buffers are sized for
their pins:

============================== ======= ====== ======== ============= ============
Class                          Buffers Chains Area um2 Placed cells  Hold buffers
============================== ======= ====== ======== ============= ============
Memory inputs                  997     960    65.4     1.91%         29.6%
Scan shift (SI, lockup latch)  1,721   1,480  100.5    3.30%         51.1%
Register to register           180     106    14.0     0.34%         5.3%
Output ports                   0       0      0.0      0.00%         0.0%
From input ports               472     276    30.4     0.90%         14.0%
Total                          3,370   2,822  210.3    6.46%         100.0%
============================== ======= ====== ======== ============= ============

The sized memory clock buffers took 65 buffers from the memory inputs and 171 from the
input ports, whose mean skew fell from 32.0 to 29.5 ps. The scan class is unchanged
(1,637 of its buffers on 2,470 hops between gates), so the fix above saves as much on
this layout as in the trial.

Not checked
-----------

The repair's own estimates at the clock tree and global route stages were not
reproduced, so why global routing added 551 buffers that the extracted layout does not
need is open. The memory figures rest on typical-only views. Why the flow timed
a hold check at ``hold8418`` is open. The script runs in about 8 minutes on 4 threads.
