Runs 93 to 100: the wide derivative's floorplans
================================================

``glb_tile_wide`` has four ``fakeram_256x128`` banks of 16.72 x 84 um in place of eight
``fakeram_256x64`` of 16.72 x 42 um, in glb_tile's outline and pins. The plan is the Wide
derivative section of the specification. Each run below was built in the project's build
with ``make GRADE=wide`` and 8 threads, from synthesis on the updated kit at 943 ps, and
the routed ones were signed off with ``signoff run signoff/glb_tile_wide.toml --only ...``
in an output folder of their own. The figures are those that the runs printed. The machine
that made runs 93 to 98 was replaced afterwards, so their databases, congestion maps and
pictures were not kept. Runs 99 and 100 were made on the new machine; run 100's settings are
the release's, whose layout ``make signoff`` rebuilt in run 101 (``runs/34_release_1_5.rst``),
and its picture is ``doc/images/glb_tile_wide.png``.

Two floorplans were built, and six variants of settings on the first:

=== ==================================== ========== ======== ========= ========= ========== =========
Run Floorplan and setting                Stage      Setup SS Hold FF   Hold      Insertion  Placed
                                                    (ps)     (ps)      buffers   SS (ps)    cells
=== ==================================== ========== ======== ========= ========= ========== =========
93  A: pairs flipped, hold aim 14 ps     sign-off   +37.6    +11.8     867       309.9      52,066
94  B: pairs upright                     global     not      not       not made  not made   not made
                                         placement  timed    timed
95  B: pairs upright                     routed     not      not       1,866     314.0      about
                                                    signed   signed                         52,880
96  A, hold aim 15 ps                    routed     not      not       920       310.0      about
                                                    signed   signed                         52,119
97  A, clock tree with half-width rule   routed     not      not       1,077     306.2      52,307
                                                    signed   signed
98  A, setup repair margin 20 ps         tree stage not      not       not made  not made   not made
                                                    timed    timed
99  A, hold aim 15 ps, select repair     routed     not      not       912       310.0      52,146
    on the selects' nets alone                      signed   signed
100 as 99, memory clock bound 50 ps      routed     not      not       797       307.8      52,031
                                                    signed   signed
=== ==================================== ========== ======== ========= ========= ========== =========

The placed cells of runs 99 and 100 are counted from the routed DEF without fill, taps and
memories, and run 100's is also sign-off's ``placed_cells`` of its placement check.

Floorplan A (run 93)
--------------------

Each pair (input bank ``b`` mirrored beside weight bank ``b``, their pins facing a shared
8 um channel) stands centred under the two column pitches whose slices it holds, with the
banks flipped north to south (orientations S and FS). A bank's address, enable and clock
pins lie in the top 6 um of its pin edge and its read data pins in the bottom 37 um, so the
flipped bank puts its clock pins at the south edge, towards the clock entry at the
southwest corner, and its read data pins face the columns above. The flipped rows are
raised until the flipped pins fall on M4 tracks.

Global placement took 4,596 rebuffers, with a half-perimeter wire length of 306,902 um.
The tree had 8 levels, 438 leaves and 491 clock buffers. Sign-off of the routed layout
(``--only``) gave:

* setup +37.6 ps at SS (TT +203.1, FF +291.7, scan shift +3,076.3);
* hold +11.8 ps at FF and +39.3 ps at SS;
* power 89.96 mW on the workload: memories 57.81 mW against the plan's 57.8 mW, clock
  tree 7.24 mW, leakage 1.04 mW;
* static IR drop 1.66% on the worst rail;
* 52,066 placed cells, 8,069.7 um2 of cells, 867 hold buffers, SLVT 1.9% of cells;
* insertion 309.9 ps and skew 51.5 ps at SS on all sinks, register skew 26.1 ps;
* 55 spare islands of 15 cells, 825 cells or 1.58% of the placed cells, the farthest row
  point 17.5 um from an island.

Every figure met its target but two: 66 placed cells over 52,000, and 9.9 ps of insertion
over 300 ps. ``make GRADE=wide hold_correlation`` on this layout found the 100 worst hold
ends at FF up to 4.26 ps lower with sign-off's parasitics than with the flow's (mean
1.59 ps), more than the grade's 3.2 ps. The routed hold repair's aim was therefore set to
10 + 4.26 + 0.6 ps, rounded up to 15 ps (``flow/wide.mk``), as in the grade.

Floorplan B (runs 94 and 95)
----------------------------

The same pairs upright (orientations N and FN). The read data pins then face the south
edge and the address and clock pins the columns, at the north end of the banks, 84 um
from the row. The reason to try it was the wire: the read data go to registers that stand
beside the pins either way, while the address and write data come from the scoreboards
and the fill register above the pairs.

At global placement (run 94) it took 221 fewer rebuffers (4,375) and 2.7% less wire
(298,491 um). Routed (run 95), the memory clock pins at the north end of the banks came
out up to 14 ps behind the registers that launch into the banks, because the tree reaches
them last, from the southwest corner. The memories' 50 ps hold on their inputs then took
buffers: 1,737 in the tree stage's hold repair, and 1,866 in the routed layout against 867
in run 93, with about 52,880 placed cells and an insertion of 314.0 ps. Floorplan B was
rejected on the hold buffers and the cell count.

Variants of floorplan A (runs 96 to 98)
---------------------------------------

* Run 96 took the hold aim of 15 ps from run 93's correlation. The routed layout had 0
  router violations, no global route overflow at 17.84% of the routing resources used, and
  467,367 um of routed wire. Hold buffers rose from 867 to 920 and the placed cells to about
  52,119. Its worst paths at SS, by group (``make GRADE=wide layout_groups``): register to
  register +31.0 ps (18 cells, from a column's sum to its accumulator in ``gen_col[7]``),
  into memories +430.8 ps, out of memories +486.2 ps, from inputs +39.4 ps (``drain_ready``),
  to outputs +186.2 ps. Insertion stayed at 310.0 ps and skew at 51.6 ps.
* Run 97 built the tree with a non-default routing rule on half of its levels
  (``clock_tree_synthesis -apply_ndr half``), to cut the wire delay of the trunk. It gave
  the best insertion, 306.2 ps, but the tree's changed arrivals took 1,077 hold buffers and
  52,307 placed cells. Rejected.
* Run 98 gave the tree stage's setup repair a 20 ps margin, to see whether the setup repair
  that had removed 147 buffers net in run 93 would remove more. It inserted 652 and removed
  524, 128 more cells, and was stopped at the tree stage.

The select repair and the memory clocks (runs 99 and 100)
---------------------------------------------------------

Run 99 set ``FLOW_STATIC_SELECTS_ONLY = 1`` (``runs/31_scan_en_tree.rst``), so that the select
repair holds every net but those of ``scan_mode``. Both stages reported it::

  Static selects: 54098 other nets held while the 1 nets of scan_mode are repaired   (tree stage)
  Static selects: 54176 other nets held while the 2 nets of scan_mode are repaired   (global route)

and the global placement ended on run 93's wire length (final HPWL 306,901.76 um). The routed
layout routed clean, with 912 hold buffers and 52,146 placed cells. Its own checks
(floorplan, clock insertion, hold count, scan flush, reset, views and views read back at
every corner, cell mix, spare check and their bad inputs) all passed; its sign-off was not
run, because its clock check showed the cause of both misses::

  Memory clock ECO: u_input.gen_wide_port.gen_bank[1].u_bank.u_macro/clk 42.1 ps ahead on clknet_4_2_0_core_clk, hung on clknet_5_7__f_core_clk
  Memory clock ECO: u_input.gen_wide_port.gen_bank[1].u_bank.u_macro/clk now at 325.1 ps, -11.3 ps ahead of its launching registers
  Clock insertion: latest 310.0 ps at u_input.gen_wide_port.gen_bank[1].u_bank.u_macro/clk
  Clock insertion: registers latest 307.8 ps at u_weight.u_scoreboard.tail[1]$_DFFE_PP_/CLK

The routed layout's memory clock step, taken over from the grade with its 40 ps bound, moved
input bank 1's clock buffer one tree level lower, and the 84 um bank's new feed came out 53 ps
later, 11 ps behind the 138 registers that launch into the bank. That pin became the latest
sink, and the routed hold repair took 232 buffers, against 117 in run 100, most of them on
that bank's inputs.

The bound exists to keep the skew of all sinks within its 60 ps target (in the grade a
memory clock 56 ps ahead set it to 69.1 ps). In the derivative the latest register stands
8.6 ps after the launching registers of the latest bank, so a memory may run up to
60 - 8.6 = 51 ps ahead. Run 100 set the bound to 50 ps (``flow/wide.mk``). No memory was then
moved, the memory clocks run 26.7 to 40.2 ps ahead of their registers (mean 33.5 ps), the
skew of all sinks is 51.8 ps and the insertion 307.8 ps, set by a register. The routed layout
has 797 hold buffers and 52,031 placed cells, routed with 0 violations.

Chosen floorplan
----------------

Floorplan A, with the 15 ps hold aim, the select repair on the selects' own nets and the
50 ps memory clock bound: run 100's settings. Two targets stay unmet after these attempts
and are listed in ``signoff/pending``:

* Placed cells: best 52,031 (run 100) against 52,000, of which 825 are spares. The cells
  besides the spares are about 1,400 more than glb_tile-eco's 49,805, while synthesis gives
  only 67 more (44,836 against 44,769). The rest comes from the layout's buffering: the
  global placement's rebuffering along the 84 um banks, whose read data pins spread over
  twice the length of a 42 um bank, and the tree stage's setup repair. A lower hold aim
  would take fewer hold buffers, but below what the correlation asks.
* Insertion at SS: 307.8 ps on all sinks (run 100), against the 300 ps target; the
  specification's bound of 350 ps holds. It is set by the registers: they span 282.6 to
  307.8 ps, about 25 ps later than glb_tile-eco's. The best insertion, 306.2 ps, came with a
  routing rule on half of the tree (run 97), at the cost of 157 more hold buffers than run 96. Why the
  derivative's tree reaches its registers later was not traced further; the 84 um banks in
  the south row, which the tree has to pass from the southwest corner, are a likely cause.

A third floorplan, and a larger outline after it, were not tried: the derivative's purpose
is glb_tile's slot, and both misses lie within the specification's limits, which sign-off
checks.
