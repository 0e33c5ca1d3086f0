Mutant survivors traced on the present bench
============================================

The function checks on commit bf420a6 (``signoff run signoff/glb_tile.toml --only
design,bench,coverage,mutants``, 2026-12-20) passed the design, bench and coverage
checks, and left the mutant check open under its pending row::

    OPEN  mutants      1 of 2 items passed, 394 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent, 1 set aside)

Nineteen of the 20 mutants in control logic were caught (bar 14). The six
survivors, as ``mutants/mutants.csv`` gives them:

=== ========================== =================================================================
No. Short name                 Place and change
=== ========================== =================================================================
1   weight credit flag         ``glb_scoreboard.sv:192``, bit 0 of ``returned`` stuck at 0 in
                               ``returned != '0``, group 1 of ``u_weight`` (a single credit left
                               reads as none while no read takes one)
2   streams_done               ``glb_sequencer.sv:810``, ``weight_phase == WEIGHT_IDLE`` stuck
                               at 1
24  slot offset bit 0          ``glb_scoreboard.sv:224``, bit 0 of ``slot_offset[slot]`` inverted
                               in ``slot_freed`` of ``u_psum``
25  staging take               ``glb_scoreboard.sv:271``, ``group_index == 1'(group)`` inverted in
                               ``take`` of group 0's staging credits
33  staging_grown              ``glb_sequencer.sv:782``, bit 2 of ``staging_grown`` of group 0
                               stuck at 1
102 shrink_ready (control)     ``glb_scoreboard.sv:121``, ``shrink_ready`` inverted in
                               ``shrink_go`` of ``u_psum``
=== ========================== =================================================================

How a mutant is built
---------------------

``mutants/runs/N.log.cmd`` repeats a run of the build in ``mutants/bench0``. That
build compiles the RTL files but takes ``glb_tile`` from ``mutated.v``, which Yosys
writes after ``read_slang --ignore-assertions``, ``flatten`` and ``chformal -remove``.
The mutant build is one flat module without a single assertion, so neither an
assertion in the RTL nor one bound to a submodule runs there, and the bench may not
reach inside ``dut``. An assertion on an invariant of the specification can't catch a
survivor of this check, and none was written.

Trace comparison
----------------

Each survivor was copied into the RTL of a build folder outside the repository,
with the same change written in SystemVerilog, and the bench was built with the
two-state simulator (one thread) and run through all nine plusargs entries of
``design.json`` with ``+trace``. The ``TRACE`` lines of fill, drain and AHB
transfers were compared with those of the unchanged RTL.

=================== ================= ====================================================
Survivor            Runs that differ  First difference
=================== ================= ====================================================
weight credit flag  9 of 9            workload: weight beat 34 taken at cycle 213, not
                                      214, the first drain beat at 1709, not 1710, and
                                      ``FIGURE cycles`` 19,142 instead of 19,143
streams_done        none
slot offset bit 0   none
staging take        none
staging_grown       none              the RTL assertion ``staging_never_overfilled``
                                      fails at 447 ns in every run until it is switched
                                      off with ``+verilator+noassert``
shrink_ready        8 of 9 (not ahb)  workload: the first partial-sum beat after a hold at
                                      a full buffet taken at cycle 1770, not 1773, and
                                      ``FIGURE cycles`` 19,128 instead of 19,143
=================== ================= ====================================================

Two survivors therefore change the ports, but only in the cycle of a transfer, which
no check of the bench fixed. The credit flag stops group 1's weight reads one line
earlier at the start of a job, so the link loses one cycle less to reads of the weight
banks. The early shrink lets a full partial-sum buffet take its next line a cycle
sooner, and saves a cycle at each of the 15 row changes of the workload.

The other four change no transfer in any run. ``streams_done`` is not changed at all:
with the weight stream's phase not idle, its command register is valid in every cycle
but the one after the launch, when the input stream's phase is not idle either. The
other three depend on the order of commands that the sequencer generates. Every
partial-sum shrink frees ``WL`` lines, an even number with ``L`` = 2, from an even
head. Group 1's read+update of a pixel always follows group 0's before the next one of
group 0 is checked, so group 0's staging credit is taken a few cycles late but before
it is read, and group 1's staging count never exceeds group 0's.

Compared with the earlier record
--------------------------------

=================== ======================================== =========================================
Survivor            Earlier record, before the reset retiming Present bench
=================== ======================================== =========================================
weight credit flag  weight reads of group 1 move, workload    every run differs from the first job's
                    19,142 cycles instead of 19,143           weight beats, workload 19,142 cycles
streams_done        ports identical                          ports identical
slot offset bit 0   ports identical                          ports identical
staging take        ports identical                          ports identical
staging_grown       ports identical                          ports identical, RTL assertion fails
shrink_ready        only the cycle count changes             fill and drain timing in 8 runs,
                                                             workload 19,128 cycles
=================== ======================================== =========================================

Not checked
-----------

"No difference" holds for the nine runs, not for every program. The reasons above
cover the rest by argument only, and no proof was run. The change to the crossing's
reset listed in ``doc/verification.rst`` is not in the present draw and was not
traced.
