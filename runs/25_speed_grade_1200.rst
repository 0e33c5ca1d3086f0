The 1.2 GHz grade glb_tile_1200
===============================

Release 1.3 adds ``glb_tile_1200``, a grade of the same RTL with the core clock at 1.2 GHz
(833 ps), built from synthesis on the kit's late update and signed off by
``signoff/glb_tile_1200.toml`` against the locked limits of the grade. It keeps the outline
and the pins of ``glb_tile`` so that the top can place either grade in the same slot. This
record covers runs 64 to 77: what the first layouts showed, what was changed and why, and
the figures before and after. The release itself is ``runs/26_release_1_3.rst``.

How the grade is built
----------------------

``make GRADE=1200 TARGET`` runs every stage of the flow in ``build/flow_1200``:

* synthesis reads the updated kit's Liberty at the slow corner, without the 91 banned cells,
  and the grade's functional constraints at 833 ps;
* every layout stage takes ``LIB_DIR``, ``RCX_RULES`` and ``LAYER_PARASITICS_FILE`` from the
  updated kit, as the ECO does, and bars ``SDFHx1_ASAP7_75t_SL`` besides the xp33 cells that
  every build bars;
* ``flow/grade_1200.mk`` holds the settings in which the grade differs from ``glb_tile``;
* ``scripts/grade_files.py`` writes ``constraints/glb_tile_1200.func.sdc`` and
  ``designs/glb_tile_1200.json`` from ``glb_tile``'s, with the period, the one-period bounds
  of the crossings and resets, and the scan ports' 30% changed; ``make grade_files`` checks
  that they are up to date.

Where it started
----------------

Release 1.2's records put the grade at about -71 ps of setup at SS before any change (+38.7
ps less 110 ps), -79 ps on the updated kit, with the link inputs about -33 ps and the
outputs about +2 ps. Synthesis at 833 ps on the updated kit estimated the clock missed by
46 ps (``FLOW-040``), on a multiplier of column 7 (``weight_operand`` to ``products``), with
3,468 SLVT cells (7.6%) against 1,428 at 943 ps.

The worst path of each group at placement, before any change (run 64, ``make GRADE=1200
groups``, ideal clocks and placement estimates at SS):

========================= ========== ======= ==================================================
Group                     Slack (ps) Depth   Worst path
========================= ========== ======= ==================================================
register to register      -2.6       15      ``gen_col[9].u_col.sum_first`` to
                                             ``gen_col[9].u_col.accumulator[11]``
into memories             +413.0     2       ``u_weight`` bank 0 ``address_q[4]`` to ``addr_in[4]``
out of memories           +398.5     2       ``u_weight`` bank 3 ``rd_out[56]`` to ``read_data[56]``
from inputs               +77.8      8       ``drain_ready`` to ``u_drain.drain_data[62]``
to outputs                +88.3      6       ``u_core_reset.second_stage`` to ``drain_valid``
========================= ========== ======= ==================================================

The register paths are the MAC columns' sum stage, as ``runs/12_clock_tree_drift.rst``
found at 943 ps; the memories keep over 390 ps, and both link groups keep more than the
record's estimate, since synthesis and the placer now work to 833 ps. The flow's own repair
after the tree (30 ps of setup margin) closed the register paths without a change to the
flow: run 66 routed them at +33.3 ps by the flow's extraction.

Runs
----

=== ========================= ==================================================================
Run Change                    Result
=== ========================= ==================================================================
64  first layout, the flow    detailed routing left 24 violations at the west pin edge of
    as for ``glb_tile``       partial sum bank 1, and the routed hold repair's round was undone
                              for them; the route stage stopped at 8.4 ps of hold at FF
65  register file pin halo    3 violations at bank 1's pins, which the hold repair's
    7 um in place of 5        rerouting cleared; setup +59.1 ps, hold +14.0 ps (flow)
66  pin halo 10 um            routed clean; whole sign-off 28 passed, failed only the record
                              (no figures of the grade yet); setup +40.1 ps at SS, hold
                              +11.7 ps at FF, 114.78 mW; own clock check: skew of all sinks
                              69.1 ps, over the target of 60 ps
67  memory clocks at most one two psum read clocks 16 and 22 ps behind their registers by
    tree level above the leaf the estimates; 9 violations at the pins of banks 1 and 3;
    (from the clock tree on)  rerouting the violating nets alone twice left 3
68  run 67, rerouting the     9, then 6, then 8 violations: the nets moved the violations to
    violating nets with the   the next pins and did not converge
    nets of the macro's pins
    within 1 um
69  ECO with tie nets held,   all 264 tie cells kept; 106 cells changed in place of 129; the
    on release 1.2's layout   ECO's timing +22.7 ps setup and +10.2 ps hold
70  release 1.2's ECO rebuilt from commit 48f8390, for its worst paths by group
71  memory clock ECO on the   two psum read clocks hung one level lower on the routed layout;
    routed layout (bound      routed clean; skew of all sinks 41.1 ps, insertion 297.0 ps;
    40 ps), run 66's tree     ``make same_slot`` failed: the die was 205.740 x 137.160 um
                              and 367 pins stood elsewhere
72  outline and pins of       routed clean with no memory clock hung lower; setup +30.6 ps,
    ``glb_tile`` from a pin   hold +13.8 ps (flow); skew of all sinks 42.3 ps; ``make
    placement file            same_slot``: outline, pin set and order equal, but 141 M6 and M7
                              pins 0.070 um long against 0.069 um
73  run 72 with each pin's    the placer rounded the lengths up again; sign-off's crossings
    size given to the placer  check failed: the scan chains ran from both reset synchronizers'
                              first stages of the crossing into lockup latches
74  pin shapes drawn as the   ``make same_slot`` passed, and sign-off's crossings check; the
    file gives them; first    electrical check failed on 8 pins of one net over the slew
    stages kept off lockup    limit at SS and TT (552 ps against 320 ps)
    latches
75  INVxp67 barred from the   the same net on an INVx1: 322.6 ps at SS
    layout repairs
76  wires over 60 um          no pin over its slew limit; partial sign-off (placement, size,
    buffered after the        grid, structure, crossings, parasitics, electrical, slack,
    tree's repair             corners, power, IR drop, goals) passed
77  ``make signoff`` of       see ``runs/26_release_1_3.rst``
    commit 1b3a79d, in a
    clean clone
=== ========================= ==================================================================

The slew of an untimed net
--------------------------

Sign-off's electrical check failed run 74 on one net: ``rebuffer623``, an ``INVxp67`` that
the setup repair after the tree had inserted, drove 7 loads from x = 7 um to x = 97 um, 20
fF of wire, with 552 ps of slew at SS and 346 ps at TT against the limit of 320 ps. The net
carries ``scan_mode`` to reset bypass multiplexers, through one inverter: a constant in
both modes, 0 in the functional and 1 in the shift constraints. The layout tool computes no
slew on a net that no timed path crosses (it gave 55 ps for that pin), so neither its
design repair at global route nor its routed repair listed the pin, while sign-off, and
OpenROAD on the same DEF and SPEF, find it. Barring ``INVxp67`` from the layout repairs of
the grade (run 75) left the net on an ``INVx1`` with 322.6 ps. The grade now also buffers
every wire over 60 um after the tree's repair (``FLOW_MAX_WIRE_LENGTH``, run 76), which
took 574 buffers in 539 nets and left no pin over its limit. ``glb_tile`` sets neither,
and its layout is unchanged.

The same slot
-------------

The grade's die followed its own synthesized area (7,549.5 um2 of cells as scan flops
against 7,471.2 um2 at 943 ps), so ``make same_slot`` failed run 71 on the outline
(205.740 x 137.160 um against 205.362 x 136.890 um) and on 367 pins, which the pin placer
had put where the grade's logic drew them. ``flow/outline.tcl`` now takes a fixed die
(``FLOW_DIE_SIZE``), and ``flow/pins.tcl`` places every pin from
``constraints/glb_tile.pins``, which ``scripts/pin_file.py`` writes from release 1.2's LEF
abstract and pin order file with each pin's layer, centre and size. The placer rounds a
pin's length to its own step (0.070 um where glb_tile's M6 and M7 pins are 0.069 um, runs
72 and 73), so the script draws each pin's shape again as the file gives it.

With glb_tile's pins, the stitch by location put the first stage of both reset
synchronizers of the crossing last in its group of one clock and gate, before a lockup
latch (run 73). Sign-off's crossings check wants a first stage to feed one flop of its own
clock and nothing else; ``flow/scan_stitch.tcl`` already kept first stages off the end of
a chain, and now also swaps one that stands before a lockup latch with the nearest flop
before it of the same clock and gate (2 moved in run 74, none in ``glb_tile``).

The register file pin edge
--------------------------

At 833 ps the placer packs the partial sum banks' read data registers and their
multiplexers against the register files' 5 um pin halo: 515 cells within 9 um of bank 1's
pins in run 64, against 258 in ``glb_tile``. Each of the 211 pins is a 0.024 um square of M4
at the macro's west edge, reached on its own M4 track from the west, and the macro's own M4
supply rails begin 0.048 um inside the edge (``runs/04_register_file_tracks.rst``). Where
the other nets crowd the halo, the router cannot bring a pin's wire to its end without
meeting the rail's end-of-line rule (DRT-9910: pins hemmed in by obstructions or supply
wires). A wider halo leaves the pin escapes more room: 24 violations at 5 um, 3 at 7 um,
none at 10 um (runs 64 to 66). The halo costs no timing, since the paths into and out of the
memories keep over 270 ps.

The route stage now also reroutes the nets of any violation that detailed routing leaves,
with the nets of the macro's pins within 1 um (``flow/route_cleanup.tcl``, up to two
rounds). On a database of run 67 that took one round to clear; on run 68 it did not
converge, so it is a last resort and not the fix: the fix is the halo and a clock tree that
does not move the hold buffers at those pins.

Memory clocks at 833 ps
-----------------------

The memories ask 50 ps of hold at every corner, so each memory clock pin hangs on its own
buffer and is clocked ahead of the registers that launch into it, by a target of 15 ps at SS
(``flow/cts_repair.tcl``). At 943 ps their input paths kept over 450 ps of setup; at 833 ps
they keep over 270 ps, and the paths out of the memories over 390 ps, so the advance costs
no setup and the 15 ps target stands. What bounds it at 833 ps is the target of 60 ps of
skew over all sinks: with the registers spread over 23.5 ps at SS and the latest register
13 ps after a memory's launching registers, a memory may run at most about 47 ps ahead.

The tree script chooses each memory buffer's feed, from the leaf's net and up to two levels
higher, by placement estimates. Those put each tree level 8 to 10 ps later than the routed
wires do, so a buffer hung two levels up skips about 20 ps of estimate: in run 66 the
partial sum read clocks of banks 0 and 2, chosen 36 and 22 ps ahead, came out 55.9 and
41.3 ps ahead at SS, and the skew of all sinks 69.1 ps.

Hanging every memory at most one level up (run 67) put those two clocks 16 and 22 ps behind
their registers by the estimates, and the changed tree moved the hold buffers at the
register file pins enough that detailed routing left 9 violations there (runs 67, 68).

``flow/memory_clock_eco.tcl`` instead measures each memory's advance on the extracted
wires after detailed routing, and hangs a buffer more than 40 ps ahead one level lower,
with every other cell locked, before the routed hold repair (``FLOW_MEMORY_CLOCK_ECO_ADVANCE_PS``
in ``flow/grade_1200.mk``). On run 66's routed database it took the two read clocks from
58.7 and 43.3 ps ahead to 10.2 and 2.4 ps in the flow's timing, moved two buffers, rerouted
six nets and left no violation (run 71). ``glb_tile`` does not set the bound, and its layout
is unchanged.

The ECO's tie nets
------------------

Release 1.2's ECO added 23 tie cells, and sign-off's frozen check counted 23 cells removed
and 1 moved. Its ``report.json`` gives the frozen check's items (ports, pins, pin order,
outline, logic and clock tree, each with 0 changes) and its figures (65 added, 23 removed,
64 resized, 1 moved, 506 nets rerouted), but names no cell, so the two netlists and cell
lists that the check wrote in its folder were compared:

* no cell is missing from the ECO's layout; the 23 "removed" cells are the tie cells of 23
  write mask pins of the partial sum register files (bank 0: 7, bank 1: 9, bank 2: 4,
  bank 3: 3), whose outputs the ECO left unconnected;
* the 23 added tie cells now drive those pins, one each;
* the one moved cell is ``rebuffer4577``, resized from ``BUFx6f`` to ``BUFx8`` and moved
  0.108 um by the legalizer.

The cause is the layout tool's setup repair on extracted wires (``repair_routed_timing``
in ``tools/eco_routed_repair.tcl``): besides its setup work it gives a tie cell that holds
several pins or much wire tie cells of its own (``RSZ-9912: Tie cells held too many pins or
too much wire: added 23``). A constant has no timing, so the repair had no reason to touch
those nets. ``flow/eco.tcl`` now puts every tie net under ``dont_touch`` before its repairs
and releases them afterwards, and reports the tie cells before and after. On release 1.2's
layout (run 69) the ECO then keeps all 264 tie cells and their nets, and changes 106 cells
in place of 129.
