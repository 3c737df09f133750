Run 73: a core reset while every group holds a result
======================================================

Cause
-----

Review row R4 asks every clock gate's enable to include the synchronized
reset, so that a unit that is gated and idle when the reset arrives loses
its state. The fit unit's gate opens on ``!reset_n || !gate_en`` for that.
In run 72 the top's control mutant 102, which holds that term at 0 in group
1, survived every bench run::

   survivor 102 (control): rtl/zpr_fit.sv:151: '!reset_n || !gate_en' stuck at 0 in '!reset_n || !gate_en || pass_end', in the logic of u_group1.u_fit.u_clock_gate.enable

The resets of ``test=reset_core`` and ``test=reset_cross`` fall at random
points, and none of them found group 1's fit unit idle with a finished
result that the pairing unit had not taken. Only that state survives the
mutant's reset.

Case
----

The case after ``test=reset_core`` was written from the interface
specification by someone other than the RTL's author. With ``pts_ready``
low it sends three pixels of four pairs on channel 5, 3,500 idle cycles
apart. The first pixel's records then wait at the output, and the other two
pixels' results wait in all eight groups. Reads of ``STATUS``,
``JOBS_DONE`` and ``POINTS_SENT`` confirm that state before a core reset of
the minimum length. After it, one pair on every channel (channel 5's pixel
under the third held pixel's number) must give exactly the model's records
and counters, and each group's ``LATENCY`` register must show one result.
Two watchdogs end the run if the fresh pixels do not finish.

It was run on the current RTL and on two mutated copies of the fit unit
that were not kept, through the sign-off command's bench of the top:

.. list-table::
   :header-rows: 1

   * - RTL
     - Result
   * - as committed
     - bench 16 of 16 runs pass; every run of both levels passes at seeds 1 to 3
   * - ``!reset_n || !gate_en`` dropped in all eight groups
     - ``test=reset_core`` fails: "case fresh pairs: watchdog after 33001 cycles"
   * - the same in group 1 only
     - ``test=reset_core`` fails: "case group 1 jobs: APB read 044 = 00000000, expected 00010888"

With the mutant in group 1 only, group 0 takes group 1's job, since group 1
still holds its old result.

Sign-off
--------

The case changes the bench only, so the layouts' inputs did not change.
``make signoff`` ran on 7783ca1 in run 72's clone and build, with run 72's
thread counts and ``SIGNOFF_FLAGS=--record``, and with its steps limited to
those that read the bench or name the commit::

   SIGNOFF_STEPS='"gds-zpr_group views-zpr_group" "gds-zpr views-zpr" handoff-sdc
     sdc-readback bench-seeds bench-assertions latency-table mutant-proofs
     power-runs-zpr_group power-inputs-zpr_group signoff-zpr_group power-runs-zpr
     power-inputs-zpr power-activity handoff signoff-zpr'

The layout steps found their inputs unchanged and did nothing, and ``make
layout-md5`` still gives the list of ``runs/excerpts/layout_md5_1_8.txt``.
The checks of the layout alone (tree balance, flat timing, port budgets,
insertion, view arcs, scan tables and simulation, spare table, SLVT share,
hold cells and utilization) were not run again, and their figures are run
72's. The run took 1 hour 43 minutes (20:16 to 21:59, with CI beside it)
and ended with exit 0::

   SIGNOFF PASS zpr_group: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS zpr: 30 passed; not applicable: frozen, antenna, rebuilt, record
   make signoff: done

Both whole runs are complete runs of the sign-off command, the faults
check included (8 of 8 and 18 of 18). The check lines are in
``runs/excerpts/zpr_group_signoff_73.txt`` and
``runs/excerpts/zpr_signoff_73.txt``, and the own steps' result lines in
``runs/excerpts/run_73.txt``. Every run of both levels passes at seeds 1 to
3 and with the RTL's assertions on. The figures that the whole runs wrote
to ``runs/signoff.csv`` equal run 72's in every line.

The mutant check of the top now reports::

   102,control,caught,test=reset_core,"rtl/zpr_fit.sv:151: '!reset_n || !gate_en' stuck at 0 ...

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 72
     - Run 73
   * - Top mutants, all / control
     - 27 of 30 / 16 of 20
     - 27 of 30 / 17 of 20
   * - Top bench, simulation of all runs (the bench check's note)
     - 81 s
     - 71 s
   * - Partition bench, simulation of all runs
     - 40 s
     - 43 s

The top's other survivors (5, 14, 31, 97, 107 and 108) and the
partition's (0 and 30) are unchanged. Mutants 31 and 107 also hold a
reset in a lane, and the case does not catch them. The bench time depends
on the machine's load, and the case adds about 33 us of simulated time to
``test=reset_core``.

CI
--

CI passed on 7783ca1 in 2,995 s from a fresh clone with an empty HOME, on
four pinned cores beside this run.
