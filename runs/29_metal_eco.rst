Run 87: the metal-only ECO of the grade
=======================================

Run 87 made revision 2 of the grade, ``glb_tile_1200-meco``, from run 86's routed layout
with ``make GRADE=1200 meco`` (``doc/eco.rst``), in five attempts on the same base
layout. Each attempt was judged by sign-off on ``signoff/glb_tile_1200_meco.toml``, in
an output folder of its own. The base layout did not change between them.

Attempt 1: router violations at a response flop
-----------------------------------------------

The first gate list made ``ID`` bits 9 and 8 with a NOR2 and an OAI21 that read the
response flops' QN nets. Routing the 27 changed nets below the held layers ended with
two violations at the same spot::

  violation type: Corner Spacing
      srcs: net:_000042_ obstruction:
      bbox = (13.7030, 115.6860) - (13.7110, 115.7040) on Layer M2
  violation type: Lef58SpacingEndOfLine
      srcs: net:_000042_ obstruction:

``_000042_`` is the QN of ``u_cdc.response_hold[9]``. Routed again from scratch, the net
reached the flop's pin at another access point than in the base layout, 13 nm from the
M2 enclosure of a via of ``_014842_``, which the session holds fixed. A second seed and
more access points per pin left the same two violations, since the pin's neighbours
cannot move.

The ``ID`` gates now take the outputs of the two synthesized ``read_data`` gates instead,
which only lose their flop and keep their place, and merge the ``ID`` read there with a
NAND2 and an inverter per bit. The response flops' nets then keep their wires. The 27
nets routed with no violation, and sign-off's frozen check passed 14 of 14 items with
0 cells added, removed, resized or moved, and its equivalence check passed.

Attempt 2: pin order of the views
---------------------------------

``make same_slot_meco`` failed::

  FAIL pin order in the LEF: 372 differences: position 0: ahb_haddr[0] against VDD; ...

The layout had been read back from the spliced DEF into a new database, and the DEF
lists the supply pins first, so the abstract did too. The routed wires are now written
into the patched database itself (``flow/meco_load.tcl``), which keeps the base layout's
order of pins and cells, and the check passed.

Attempt 3: a long wire on write_status
--------------------------------------

Sign-off failed two checks::

  fail slew/func/SS: 5 pins over; worst spare_48_nand_0/A 0.4715 ns (at most 0.32)
  fail setup/func/SS: -0.068884 ns (at least 0), u_cdc.register_word[7]$_DFFE_PP_/QN to u_seq.done$_DFFE_PP_/D

The clear of ``DRAIN_STALL`` was formed in the island at the drain link, 95 um from the
sequencer, so ``write_status`` (``_047787_``) carried 20.4 fF from its NOR2xp67 into the
DONE flop's path, which lost 83 ps. The inverter and NAND2 of the clear now stand in the
island next to the sequencer, and a spare BUFx2 drives their result to the drain link.

Attempt 4: hold at the drain link
---------------------------------

Setup and slew then passed, with hold at +3.9 ps at FF on ``drain_ready`` to the spare
flop, through the port's hold buffer, one delay cell and the OAI21::

  hold/func/FF 0.003917 ns (at least 0), drain_ready to spare_48_flop/D

Attempt 5: the second delay cell
--------------------------------

``drain_ready`` now passes a second delay cell, from the next island along the link,
8.2 um away. Sign-off's timing gave +14.5 ps of setup at SS and +11.8 ps of hold at FF,
the base layout's own worst ends, on 30 rerouted nets.

Paths that the ECO slowed
-------------------------

The worst path of each group, timed by ``make layout_groups`` on the flow's extraction at
SS, before and after the ECO:

===================== =========================================== ===========================================
Group                 Grade (run 86)                              Revision 2 (run 87)
===================== =========================================== ===========================================
register to register  +32.1 ps, ``gen_col[6].u_col.sum_first`` to +17.1 ps, ``u_core_reset.second_stage`` to
                      ``accumulator[30]``                         ``u_weight.u_scoreboard.occupancy[3]``
into memories         +353.7 ps                                   +353.7 ps
out of memories       +394.8 ps                                   +394.7 ps
from inputs           +35.9 ps, ``drain_ready`` to                +27.5 ps, the same path
                      ``u_drain.drain_data[64]``
to outputs            +68.3 ps, to ``fill_ready``                 +66.7 ps, to ``drain_valid``
===================== =========================================== ===========================================

The stall flop's reset term taps the sequencer's reset on ``net4374``, the net of that
signal nearest the drain link below the held layers, and the wire to the drain link slows
the paths through that branch of the reset tree, from at least +32.1 ps to +17.1 ps. The delay cells at the
drain link load ``drain_ready``'s buffered net and cost its input paths 8.4 ps. Both stay
positive, and sign-off's worst setup at SS, on another path, is the grade's own.

Before and after
----------------

=============================== ========= ========= ========= ========= =========
Attempt                         1         2         3         4         5
=============================== ========= ========= ========= ========= =========
spare cells used                12        14        14        15        16
nets rerouted                   27        27        27        28        30
router violations               2         0         0         0         0
frozen check                    not run   pass      not run   not run   pass
same slot                       not run   fail      pass      not run   pass
setup at SS (ps)                not run   not run   -68.9     +14.5     +14.5
hold at FF (ps)                 not run   not run   not read  +3.9      +11.8
pins over the slew limit        not run   not run   5         0         0
=============================== ========= ========= ========= ========= =========

The ECO's table of the final attempt, with the spares used, the nets rerouted and the
masks changed, is ``runs/meco_table.rst`` (``make meco_table``), and the sign-off of the
release in ``runs/30_release_1_4.rst``.
