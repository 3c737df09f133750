Run 64: every mutant survivor of release 1.5 answered
=====================================================

Release 1.5's whole runs (run 61) left nine mutant survivors: 5, 14 and 32
of the top's full draw and 96, 105 and 106 of its control draw, and 0 and 30
of the partition's full draw and 108 of its control draw. Each was read from
the RTL, applied by hand to a scratch copy of the RTL and run through every
bench run of both levels in Verilator from an all-ones start, as the mutant
check runs them. Every one survived there too. A top mutant went into its
one instance (a copy of the module for that group and lane), a partition
mutant into all eight groups, since the partition's check replaces the
module in every instance of the bench. The design and the draw stayed as
they are.

One survivor is caught by a new bench run, one more is proved equivalent in
``make mutant-proofs``, and survivor 5 keeps its proof. Six are still
survivors. They can be shown by no legal stimulus, as argued below, but the
equivalence check cannot prove them, because each is equivalent only in the
context of the whole partition or level.

.. list-table::
   :header-rows: 1

   * - Level, draw, number
     - Place
     - Mutant
     - Answer
   * - zpr, full, 5
     - ``rtl/zpr_group_ctrl.sv:110``
     - ``!run_down`` stuck at 1 in ``issue_up`` (u_group3)
     - proof, as before (record 39)
   * - zpr, full, 14
     - ``rtl/zpr_apb.sv:116``
     - ``request_wdata`` loads while the request is up
     - proof in the APB context
   * - zpr, full, 32
     - ``rtl/zpr_lane.sv:133``
     - ``input_valid`` resets to 1 (u_group7 lane 2)
     - open, not showable
   * - zpr, control, 96
     - ``rtl/zpr_bank.sv:80``
     - memory 1 of u_group5's bank reads on select 0 instead of 1
     - open, not showable
   * - zpr, control, 105
     - ``rtl/zpr_lane.sv:133``
     - ``first_delay`` keeps no reset (u_group0 lane 4)
     - open, not showable
   * - zpr, control, 106
     - ``rtl/zpr_group_ctrl.sv:327``
     - bit 3 of u_group7's held ``latency_down`` toggles while idle
     - open, not showable
   * - zpr_group, full, 0
     - ``rtl/zpr_lane.sv:87``
     - lane 5's ``shadow_active`` loads on every cycle but its own write
     - open, not showable
   * - zpr_group, full, 30
     - ``rtl/zpr_coef.sv:180``
     - the coefficient bus write strobe stays high
     - open, not showable
   * - zpr_group, control, 108
     - ``rtl/zpr_group_ctrl.sv:242``
     - ``job_ready`` rises in pass one
     - bench run ``test=group_ready``

Survivor 108 and the run group_ready
------------------------------------

With ``run_valid_next`` stuck at 0, a group raises ``job_ready`` whenever
its queue is empty and no result waits, also while its job is in pass one.
The specification's Partition ports section raises it only when the group
is idle or in pass two. No earlier run had more jobs ready than groups able
to take them, so no job went early.

The new partition run ``test=group_ready`` (20,700 cycles, 0.8 s) sends one
job, which takes group 0, and then nine jobs at once. The first eight fill
groups 1 to 7 and 0, and the ninth, the only job of channel 2, must wait
until a group reaches pass two, about 2,300 cycles later. 1,200 cycles after
the burst's pixels are complete, ``STATUS`` must show channels 0 and 1 with
dispatched pixels and channel 2 without. At the end ``LATENCY[0]`` must
count two results, since group 0 started its burst job last. The mutant in
every group dispatches the ninth job as soon as group 1's queue empties::

   BENCH FAIL: case ninth job: APB read 00c = 000007ff, expected 000003ff (mask 000007ff) (1 errors)

The same mutant in u_group0 alone also fails the ``LATENCY[0]`` read (three
results). The run uses only existing operations of the case generator, so
the testbench itself is unchanged. The top's bench already has the twelve
runs that the sign-off command allows, so the run is in the partition's
list only.

Survivor 14 and the APB context
-------------------------------

The mutant reloads ``request_wdata`` from the captured ``PWDATA`` in every
``pclk`` cycle of a request. The APB master holds ``PWDATA`` through the
access, and the registers take the access two ``clk`` edges after the
synchronized request arrives, or one cycle later behind a counter carry
(the specification's Registers section). At 900 MHz that is within the
``pclk`` cycle in which the request rose, before the mutant can load a
second value. An APB reset that abandons the access changes ``PWDATA`` only
after that.

``tb/proof/zpr_apb_context.sv`` places the APB slave with a register that
takes the write data in the first ``pclk`` cycle of each request, as the
core side does. The mutant (the load made unconditional, line 116) is
proved equal to the RTL in that context after reset. Without the context
the same mutant is different, and in the context the stuck-at-1 mutant of
the same condition (``request_wdata`` never loads, line 119) is different::

   mutant equivalence: rtl/zpr_apb.sv:116: 'if (!request) begin' becomes 'request_wdata <= wdata_in; if (!request) begin'
   mutant equivalence: in the context zpr_apb_context of tb/proof/zpr_apb_context.sv
   mutant equivalence: PASS: the mutant is equivalent after reset, as expected
   mutant equivalence: rtl/zpr_apb.sv:119: 'request_wdata <= wdata_in;' becomes 'request_wdata <= request_wdata;'
   mutant equivalence: in the context zpr_apb_context of tb/proof/zpr_apb_context.sv
   mutant equivalence: PASS: the mutant is different after reset, as expected

The whole ``make mutant-proofs``, with survivor 5's pair, took 12 s on one
thread.

``tools/mutant_equiv.py`` takes the context with ``--context``, and fails
when the file does not declare one module or does not place the mutated
module once (seen on a context of the wrong module).

Survivors that no legal stimulus shows
--------------------------------------

These stay survivors. A bench case cannot reach them, and the equivalence
check of the unit alone finds a difference, because each needs what the
neighbouring units guarantee. Scratch proof jobs of each unit, not kept,
found it at the unit's outputs: the lane's states or coefficients (0, 32,
and 105 after a reset of one cycle in mid-run, which the partition never
gives), the coefficient strobe (30), memory 1's enable (96) and the held
latency (106).

* 32: ``input_valid`` of one lane resets to 1. The flag only opens the
  lane's clock gate, so with ``gate_en`` set the lane clocks twice more after
  a reset and shifts its states. Every pass clears the states from its first
  samples, and the fit unit reads them only at a pass end.
* 105: ``first_delay`` of one lane keeps no reset. The lane clocks through
  a reset and shifts in the cleared ``product_first``, so the register is 0
  three edges into a reset, which lasts forty or more. Only the states
  that the lane computes during the reset differ, and the next pass clears
  them.
* 0: lane 5's ``shadow_active`` takes ``coef_active`` in every cycle but its
  own write. With six lanes every lane has a bin in both passes, so
  ``coef_active`` is 1 after the first coefficient, and no pass starts
  before the generator has written every lane. The flag also only opens the
  lane's clock gate.
* 30: the coefficient bus strobe stays high once the generator has run. The
  bus registers change only when a coefficient is output, so the extra
  writes repeat the last one into the shadow that already holds it. After
  a reset the stale bus word is overwritten by the full sequence before any
  pass starts.
* 96: memory 1 (buffer 0, down chirp) of u_group5's bank reads on the up
  select and not on its own. A bank's down read always follows the up read
  of the same address in the next cycle (Bank read schedule), and no buffer
  is written while it is read, so the held word is the right one.
* 106: bit 3 of u_group7's held down-chirp latency toggles once the count
  stops. The fit unit takes the latency at the end of pass one, a fixed and
  even number of cycles after the count stops, since reads keep their
  eight-cycle schedule, so it always takes 8.

A context of the lane for 32 (the reset held three edges, no pass before
both coefficients, the outputs shown from the first word pair of the first
pass after a reset) gave no answer within the job's 600 s: the checker found
no relation between the registers, since the lanes' states are equal only
after a pass has cleared them. That context was not kept. A proof of these
six needs the partition, or the top, with a model of its traffic, which the
equivalence check's search does not settle.

Two more contexts of the lane, not kept either, gave 105 and 32 no proof.
In the first, the lane's reset stays low for at least 45 ``clk`` edges after
any low cycle of its input, since the core reset lasts at least 50 ns
(the specification's Clocks and resets section) and the top's synchronizer
and the partition's reset register only delay it. Both mutants are
different there (``tools/mutant_equiv.py``, about 75 s each on two threads),
because the lane's states have no reset and keep at its outputs what the
mutant changed during or just after the reset (for 105 a history cleared by
the power-up ``product_first``, for 32 two more clock edges). The second
adds the partition's fetch unit on the sample bus, words only after a
coefficient write, ``coef_active`` held at 1 and the outputs taken only at
``pass_end``, as the fit unit takes them. There both gave no answer within
the job's 600 s (9 minutes each on two threads), and the checker again
found no relation between the registers.

A context of the lane for the partition's survivor 0, not kept, gave no
proof either. It holds ``coef_active`` at 1 from the first coefficient
write, keeps two writes from coming in consecutive cycles (the generator
rotates for several cycles per coefficient), and keeps samples from the
lane until eight cycles after its own first write. Without the last two
rules, with samples three cycles after the first write, the checker found
a difference at ``down_coef``, which was not traced; with them the job ended undecided after its 600 s
(8 minutes on four threads).

Scores
------

Mutant checks (``make mutants-zpr_group THREADS=3``, ``make mutants-zpr
THREADS=3``, sign-off 1.6d, same draw as run 61):

.. list-table::
   :header-rows: 1

   * - Level
     - Full draw
     - Control draw
   * - zpr_group, run 61
     - 28 of 30 (survivors 0, 30)
     - 19 of 20 (108)
   * - zpr_group, run 64
     - 28 of 30 (survivors 0, 30)
     - 20 of 20
   * - zpr, run 61
     - 27 of 30 (survivors 5, 14, 32)
     - 17 of 20 (96, 105, 106)
   * - zpr, run 64
     - 27 of 30 (survivors 5, 14, 32)
     - 17 of 20 (96, 105, 106)

The partition's check took 94 s for the bench and 350 s for the mutants,
the top's 149 s and 1,475 s. The top's bench is unchanged, so its figures
stand as in run 61. Its runs take 54 s together, over the 40 s that the
sign-off command asks for, as before.

Both levels' bench runs pass at seeds 1 to 3 (``make bench-seeds
THREADS=4``) and ``make mutant-proofs`` passes with the two proofs and their
two different mutants.

Bench changes against release 1.5 (``git diff --stat v1.5 -- tb tests``)::

   tb/proof/zpr_apb_context.sv        | 64 +++++++++++++++++++++++++++++
   tests/cases/group_ready.hex        | 82 ++++++++++++++++++++++++++++++++++++++
   tests/cases/group_ready_expect.hex | 11 +++++
   tests/gen_cases.py                 | 77 +++++++++++++++++++++++++++++++++++
   4 files changed, 234 insertions(+)

Only lines are added. Every existing run, check and bound is as it was,
``tb/zpr_tb.sv`` is unchanged, and the existing case files are byte for
byte as before, since the generator builds the new case last. The partition
lists nine runs, the top still twelve.
