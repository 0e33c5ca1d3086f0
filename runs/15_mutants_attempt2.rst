Mutant attempt 2: weight reads at the start of a job
====================================================

Survivor 1 of the draw over all modules sticks bit 0 of ``returned`` at 0 where the
weight buffet forms group 1's credit flag, so a single credit left reads as none in
a cycle in which no read takes one. At the start of a job the weight stream reads
each weight line as it arrives, alternating between the column groups, until the 8
L0 credits of a group are taken. With the change, group 1 stops after its seventh
line. Line 15 is then not read while the link delivers line 16, whose low half no
longer waits for bank 0, and every run of ``runs/13_mutants_trace.rst`` took a weight
beat a cycle sooner. The interface left these cycles open ("``fill_ready`` can also
be low for a few cycles while a buffet's banks are busy with reads"), so nothing
failed.

Fix
---

Commit 4354021 states the timing in Link timing of ``doc/interface.rst``. A weight
read issues in the cycle after its line is counted and takes its group's banks,
and the next line's low half, due in that cycle, waits one cycle. For a job
started on an idle tile whose weight beats are offered in every cycle,
``fill_ready`` is therefore low in exactly ``8L`` cycles among the weight beats,
since no credit returns before the columns have inputs.

Commit 9e345fb checks it. The bench watches a job whose lines it queues after
START while the tile holds no beat of another job, and counts the cycles with
``fill_ready`` low from the first to the last weight beat. A gap in the offered
beats or a beat of another tag between them leaves the job unchecked, with a note,
and a core reset drops the watch. The reference model gives ``8L`` from the L0 credits. The check applied to 43
jobs over the nine runs and left 9 unchecked.

Results
-------

On a copy of the RTL with the changed flag, every run but the two ``random`` runs
failed, the workload with::

    439.901 ns BENCH ERROR job 0: fill_ready low in 15 cycles among the weight beats, expected 16

On the real RTL ``make -f tools/sim.mk sim`` passed every run in both simulators,
which printed the same notes. The copy with the early partial-sum shrink still failed
the check of attempt 1. The function checks on commit 9e345fb (``signoff run
signoff/glb_tile.toml --only design,bench,coverage,mutants``, 2026-12-20, before the
branch was rebased onto later layout and documentation commits) gave::

    FAIL  mutants      2 of 3 items passed, 392 s
            fail pending/all: nothing fails under the pending row glb_tile*:mutants:all: remove the row

with ``all`` passing at "86.667 % (at least 85), 26 of 30 caught" and ``control`` at
"100 % (at least 70), 20 of 20 caught". ``mutants.csv`` records mutant 1 as caught by
``test=idle_reset,seed=8``.

============================== ================ ================
Figure                         Before (f9d879c) After (9e345fb)
============================== ================ ================
Mutants over all modules       25 of 30         26 of 30
Mutants in control logic       20 of 20         20 of 20
Line and branch coverage       99.74 / 99.74%   99.74 / 99.74%
Simulation of the nine runs    2.42 s           2.54 s
``bench_cycles``               19,143           19,143
============================== ================ ================

The same checks on the final bench (commit 9aa8809, whose bench and RTL were run
before the last rebase) gave the same verdict and figures, with 1.97 s of
simulation. The mutant check now meets both bars. It fails only because
``signoff/pending`` still lists it, and the row has to be removed before the next
whole run.

Survivors left
--------------

The four survivors left change no transfer in any run, for the reasons in
``doc/verification.rst``: one has no effect at all, and three hold only for the order
of commands that the sequencer generates. No port-level test can catch them, and the
mutant build runs no assertion, so no third attempt was made.

Not checked
-----------

The check was run with ``N_COL`` = 10 only, so ``8L`` = 8 for ``L`` = 1 is untested.
The gate-level runs of the bench, in which both new checks also run, were not
repeated, because this clone holds no synthesized or routed netlist.

Specification correction
------------------------

Tracing the shrink showed that the specification understated its cost. It said that
each shrink costs one more cycle. In the scoreboard a shrink that follows a read in
cycle 0 issues in cycle 2, after its check cycle, and the next command is checked
again and issues in cycle 4, so a shrink costs two cycles more than a command that
issues back to back. ``doc/specification.rst`` now gives those cycles. The RTL was
not changed, and the workload's throughput of 96.29% already includes the cost.
