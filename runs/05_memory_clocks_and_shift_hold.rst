Run 5: memory clock buffers and hold in scan shift
==================================================

The routed layout of run 4 was measured with the project's own clock script and timed by
sign-off (``--only slack,electrical,clocks``). The tree missed both design targets at the
slow corner, the clock slew limit failed at the register files, and scan shift missed hold
between the two clocks.

Trunk
-----

The trunk was already in place and was kept. The pin drives a ``BUFx16f_ASAP7_75t_L`` at
the southwest corner (7.7, 1.4 um), whose net runs 83 um on M6 and 59 um on M7 to a second
``BUFx16f_ASAP7_75t_L`` at (91.8, 60.5 um), near the centre of the sinks. Both trunk nets
carry the tree builder's rule of minimum width and double spacing, which the technology LEF
allows. The tree builder balances every sink below it, the clock gates included.

Insertion and skew
------------------

The own script (``make clock_insertion``) measured the routed tree of run 4 without the
on-chip variation derates::

    Clock insertion: earliest 238.7 ps at u_weight.gen_single_port.gen_bank[0].u_bank.read_data[4]$_DFFE_PP_/CLK
    Clock insertion: latest 307.5 ps at u_psum.gen_two_port.gen_bank[2].u_bank.u_macro/rclk
    PASS clock insertion at SS: 307.5 ps, within the limit of 350 ps but over the target of 300 ps
    PASS clock skew at SS: 68.8 ps, within the limit of 80 ps but over the target of 60 ps

The registers alone spread from 238.7 to 285.4 ps. The eight latest pins were the clock
pins of the register files, 297 to 308 ps. Each memory clock pin loads 25 fF, as much as
about 40 register clock pins, and each register file has two. Hung on a register leaf, they
slowed that leaf and arrived last. Sign-off's clock check failed for the same reason::

    fail slew/func/TT: 107.41 ps (at most 60), u_psum.gen_two_port.gen_bank[0].u_bank.data_q[35]$_DFFE_PP_/CLK; 315 of 12753 pins over

The flow now gives each memory a copy of its bank's leaf buffer, fed from the net above that
leaf and placed beside the memory's clock pins outside the halo.

Hold in scan shift
------------------

In shift both clocks come from the tester in phase, but the core clock's tree is about
200 ps longer than the fabric clock's. Paths from the fabric clock into the core clock then
missed hold, and the reset input missed removal::

    fail removal/shift/SS: -0.1046 ns (at least 0), fab_rst_n to u_cdc_core_reset.stages[0]$_DFF_PN0_/RESETN
    fail hold/shift/SS: -0.08246 ns (at least 0), u_cdc.write_gray[1]$_DFFE_PP_/QN to u_cdc.u_write_pointer_sync.first_stage[1]$_DFF_P_/D; 32 of 26426 endpoints miss

The flow had repaired the functional mode only. After the tree and before global routing it
now reads both modes (``flow/modes.tcl``) and times shift at the slow and fast corners
beside the functional mode, so that the repair sees these paths too. A trial on the tree of
run 4 put 278 buffers on 37 endpoints and met hold in both modes.

Results
-------

Run 8 is the first build with both changes that routed clean (runs 5 to 7 changed the power
grid, see ``06_power_grid.rst``). Insertion and skew of the routed design, from
``make clock_insertion``:

============ ================ ================ ================ ================
Corner       Run 4 insertion  Run 4 skew       Run 8 insertion  Run 8 skew
============ ================ ================ ================ ================
SS           307.5 ps         68.8 ps          290.9 ps         34.8 ps
TT           232.4 ps         53.1 ps          213.7 ps         25.3 ps
FF           191.5 ps         47.5 ps          170.5 ps         20.9 ps
============ ================ ================ ================ ================

=========================================== ============ ============
Figure                                      Run 4        Run 8
=========================================== ============ ============
Clock slew at TT, worst register pin        107.41 ps    33.3 ps
Shift hold at SS, worst                     -82.5 ps     met
Shift removal at SS, worst                  -104.6 ps    met
Hold buffers after the tree                 2,616        1,852
Hold buffers after global routing           1,301        1,136
Memory input pins with hold buffers         831 of 1,168 487 of 1,168
Hold buffers on memory input pins           1,506        514
=========================================== ============ ============

The memory clocks now arrive with or a little before their bank's registers, so fewer
memory inputs need hold buffers. The counts of buffers on memory input pins were taken
from the final netlist by following each memory input back through its chain of delay
cells.

Not checked
-----------

The memories have typical views only, so hold into their pins and every path through them
is an estimate.
