Run 72: the bench's edge tests, make signoff from a clean checkout
===================================================================

Cause
-----

The bench keeps an APB access that `random_offset` places, and each race of
``test=cfg_lock_timing``, more than 20 ps from an edge of either clock, so
that the order in which the simulator takes two coincident edges cannot
decide a result. ``near_clk_edge`` and ``near_edge`` scaled ``$realtime``
inside an expression. The simulator of the sign-off command's bench takes
it there as whole nanoseconds, so an instant 0.793 ns into the run read as
1,000 ps. Commit dd6a0c5 reads the time through a real variable in both
functions and adds a check that runs once in every bench run, 237 ps after
the first rising edge of ``clk``. It ends the run with BENCH FAIL if the
edge tests do not read that time within 1 ps or find it near an edge.

Old form of the edge tests
--------------------------

The old form of the two functions was put back on dd6a0c5 in a scratch
worktree, and the partition's bench was run by the sign-off command
(``--only lock,design,bench``). All nine runs fail on the new check::

   FAIL  bench        0 of 9 items passed, 95 s
           fail run/test=workload: BENCH FAIL: time check: the edge test finds 793 ps, 237 ps after a clk edge, near one (1 errors)

The lines are in ``runs/excerpts/time_check_old_form.txt``.

A copy of the top's bench, not kept, printed the ``clk`` phase at which each
race of ``test=cfg_lock_timing`` starts, with the time check switched off
for the old form. Both forms ran at seeds 1 to 3 (``make bench-seeds-zpr``,
every run passing):

.. list-table::
   :header-rows: 1

   * - Form
     - Races within 20 ps of a ``clk`` edge, seeds 1 / 2 / 3
     - Start phases in the 1,111 ps period
   * - old
     - 5 / 4 / 4 of 32
     - 46 to 1,102 ps, among them 1,092 to 1,102 ps and 558 ps
   * - new (dd6a0c5)
     - 0 / 0 / 0 of 32
     - 20 to 1,049 ps

The races are many ``pclk`` periods apart and their intervals vary, so
their start phases spread over the whole ``clk`` period.

Sign-off
--------

``make signoff`` ran in a fresh clone of dd6a0c5 beside the working folder,
with an empty build folder and run 71's thread counts, recording the
figures::

   make signoff SIGNOFF_FLAGS=--record POWER_THREADS=12 SIGNOFF_THREADS=11 \
     TOP_SIGNOFF_THREADS=11 INSERTION_JOBS=6 HANDOFF_SDC_JOBS=6

It took 2 hours 29 minutes (17:14 to 19:43, with CI on four pinned cores
beside it) and ended with exit 0::

   SIGNOFF PASS zpr_group: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS zpr: 30 passed; not applicable: frozen, antenna, rebuilt, record
   make signoff: done

Every own step passed. The faults check caught 8 of 8 planted faults in the
partition's run and 18 of 18 in the top's. The check lines are in
``runs/excerpts/zpr_group_signoff_72.txt`` and
``runs/excerpts/zpr_signoff_72.txt``, and the own steps' result lines in
``runs/excerpts/run_72.txt``.

``make layout-md5`` gives the fourteen hashes of
``runs/excerpts/layout_md5_1_8.txt``, so both layouts and all views are run
71's byte for byte. The own steps' result lines equal run 71's apart from
the commit named and the power totals. The recorded figures differ from run
71's in three lines of ``runs/signoff.csv``, which the bench's activity and
timing feed:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 71
     - Run 72
   * - Top logic power, TT
     - 6.37497 mW
     - 6.37518 mW
   * - Partition logic power, TT
     - 9.78803 mW
     - 9.78801 mW
   * - Result latency of ``test=rate``
     - 19,533 cycles
     - 19,534 cycles
   * - Whole block, TT / SS / FF (power reports)
     - 262.3742 / 245.7319 / 288.8346 mW
     - 262.3743 / 245.7320 / 288.8347 mW

The hand-off names dd6a0c5 "with uncommitted changes". That is
``runs/signoff.csv``, which the partition's whole run had already
rewritten when the hand-off was taken.

Mutants
-------

The mutant draws are run 71's, since the RTL is unchanged, but the bench
now places its accesses at other times. The top's control draw caught 16
of 20 against 17 of 20 in run 71, still above the limit of 70%. Survivor
102 is new::

   survivor 102 (control): rtl/zpr_fit.sv:151: '!reset_n || !gate_en' stuck at 0 in '!reset_n || !gate_en || pass_end', in the logic of u_group1.u_fit.u_clock_gate.enable

With it, group 1's fit unit gets no clock during a core reset while it is
idle, so a finished result that the pairing unit has not taken outlives
the reset. No bench case resets the core while a group holds such a result.
Run 71's bench caught the mutant, and which run caught it there is not
known (its build is gone). The other survivors, and the partition's
scores (28 of 30 and 20 of 20), are run 71's.

CI
--

CI ran twice beside this run, from fresh clones with an empty HOME on four
pinned cores. On dd6a0c5, with no variable but HOME and PATH set, it
stopped after 2,669 s at the mutant proofs with "No rule to make target
'build/lib/fakeram_256x64.lib'", since ``FLOW_HOME`` was unset. Commit
fadd4cd makes make stop at once, naming ``FLOW_HOME``, when that folder
lacks the ASAP7 platform (seen to stop with it unset and with ``/tmp``).
On fadd4cd, with ``FLOW_HOME``, ``PDK_ROOT`` and ``PYTHON_EXE`` set as on
this machine, CI passed in 2,962 s.
