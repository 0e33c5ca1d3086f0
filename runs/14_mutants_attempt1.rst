Mutant attempt 1: room in a full partial-sum buffet
===================================================

The control survivor 102 inverts ``shrink_ready`` in the partial-sum buffet, so a
shrink issues in the cycle in which it enters the command register, without its
check cycle. Its check always passes in the programs that the sequencer generates,
and the trace comparison of ``runs/13_mutants_trace.rst`` showed that it changes only
when transfers happen: a full partial-sum buffet takes its next line a cycle sooner,
and each row change of the workload is a cycle shorter. No check of the bench held a
transfer to a cycle, because the interface left every cycle count open.

Fix
---

The row shrink is the command after the drain read of the row's last line, and the
same read puts that line on the drain link. Commit e32db4c states the resulting
timing in Link timing of ``doc/interface.rst``. From the read (cycle 0), the shrink
is checked in cycle 1 and issues in cycle 2, the waiting partial-sum half is taken in
cycle 3 and ``fill_ready`` rises in cycle 4. The line passes the bank address flops,
the SRAM and the drain line buffer and is offered from cycle 5. While the buffet is
full, ``fill_ready`` therefore stays low until the cycle before ``drain_valid``
first shows the low half of the row's last line. This holds for rows 0 to ``H-2``
when the drain link was idle before the row and ``drain_ready`` stayed high.

Commit f9d879c checks it. The bench keeps ``fill_ready`` and the length of the
link's hold at a partial-sum beat for the last 16 edges, taking the waiting beat as
the older of the last two beats that the tile took. From the pipeline figures the
reference model gives 1 cycle by which ``fill_ready`` may precede the drain beat.
Where the link has held for at least 5 cycles before the row's last drain read,
``fill_ready`` must stay low from that read until then. The check applies at 12 row shrinks in the workload, 1
in ``limits`` and 41 in the ``full_psum_buffet`` scenarios, in both simulators.

Results
-------

On a copy of the RTL with ``shrink_go`` taking the inverted ``shrink_ready``, the
workload, ``limits`` and ``scoreboard`` runs failed, the first with::

    3673.448 ns BENCH ERROR job 2 row 0: fill_ready high 2 cycles before the low half of the row's last line while the partial-sum buffet was full

On the real RTL ``make -f tools/sim.mk sim`` passed every run in both simulators,
with the same notes of the check in each. The function checks on commit f9d879c
(``signoff run signoff/glb_tile.toml --only design,bench,coverage,mutants``,
2026-12-20, before the branch was rebased onto later layout and documentation
commits) then gave::

    OPEN  mutants      1 of 2 items passed, 406 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent, 1 set aside)

and ``mutants.csv`` records mutant 102 as caught by ``test=limits,seed=2``.

============================== ================ ================
Figure                         Before (bf420a6) After (f9d879c)
============================== ================ ================
Mutants over all modules       25 of 30         25 of 30
Mutants in control logic       19 of 20         20 of 20
Line and branch coverage       99.74 / 99.74%   99.74 / 99.74%
``bench_cycles``               19,143           19,143
============================== ================ ================

The nine runs took 2.4 s of simulation together (``rtl_simulation_s``). Survivor
102 stood in the control draw only, so the score over all modules did not
move and still misses its bar of 26 by one. Of its survivors, only the weight credit
flag of group 1 changes a port.

Not checked
-----------

The rule is not applied to the last row of a job, whose drain reads come back to
back, nor to rows drained while ``drain_ready`` fell. It was run with ``N_COL`` = 10
only, so the case ``L`` = 1 is untested.
