Run 63: register cases for the procedure's retry and the counter carry
======================================================================

Release 1.5's bench had no case for two rules of the specification's
Registers section: the procedure to change ``CFG`` or ``gate_en`` taking its
retry, and a write that a counter carry holds for one cycle, which the
``STATUS`` value of that later cycle decides. Both are now top-level bench
cases, with the model deciding each expected outcome and the model's records
checking every job's result.

The bench already has the twelve runs that the sign-off design check allows
(``bench/runs: 12 runs (at most 12)``), so the new cases are case files of
their own that the bench runs after the case of an existing run. Their
commands, records and bounds are new, and no existing case file changed.

.. list-table::
   :header-rows: 1

   * - Case
     - Run
     - What it checks
   * - ``cfg_retry``
     - ``test=cfg_lock``
     - A complete pixel of four pairs waits for its last descriptor.
       ``STATUS`` reads 0, the descriptor follows the cycle of that read, and
       the four jobs are dispatched before the write of ``CFG``, which ends
       with PSLVERR and read data 0. ``CFG`` keeps its value, ``STATUS``
       shows four group bits, and a ``CTRL`` write that clears ``enable``
       and changes ``gate_en`` is refused and leaves ``CTRL`` as it was.
       Reading ``STATUS`` again until 0, the retry is taken. The pixel's
       records are the model's under the old value, and a later pixel's
       under the new one. The same follows for ``gate_en`` (``CTRL`` 0x3 to
       0x1) on a pixel of three jobs.
   * - ``carry_cfg``
     - ``test=cfg_lock``
     - A write of ``CFG`` in the cycle of a carry, with ``STATUS`` clearing
       (a pixel's last record leaves) from the next cycle, is taken. A write
       in the cycle of the next carry, with ``STATUS`` set (a pixel is
       dispatched) from the next cycle, is refused, and that pixel's three
       jobs give the model's records under the old value. ``DESC_DISCARDED``
       then shows both carries in its upper half.
   * - ``carry_ctrl``
     - ``test=cfg_lock_timing``
     - The same for ``CTRL``: 0x1 taken, and 0x0 refused with ``enable``
       kept set.

Reaching the carry
------------------

Each counter adds in two 16-bit halves, so a cleared counter's first carry
moves in the cycle after its 65,536th count. The bench reaches it from the
ports, since a write inside the design would not work on the netlists. The
dispatcher takes a descriptor in every cycle, and one with ``peak`` and
``last`` clear is discarded and counted, so a stream of them moves a carry of
``DESC_DISCARDED`` every 65,536 cycles (73 us). No other counter counts
faster from the ports. The Registers section did not say when a carry moves,
and now does in one sentence.

While the stream runs, a read of ``DESC_DISCARDED`` returns the count in the
cycle in which the registers take the read, which names that cycle as an
edge of the stream. An access started exactly ten ``pclk`` periods later,
from a ``pclk`` falling edge at least 20 ps from both ``clk`` edges, is taken
exactly 90 cycles later. The bench sends the stream's 65,536th descriptor at
the edge that puts the carry in that cycle, so the aimed write waits one
cycle.

Where ``STATUS`` changes, relative to a pixel's last descriptor (dispatch)
and to the rise of ``pts_ready`` (last record), is found by reads of
``STATUS`` aimed the same way, without a carry, in a binary search over
offsets -24 to 23 with one pixel for each pair of probes. Both edges lie at
offset -4 in every run made here. The aimed write goes one offset later, so
``STATUS`` is clear (or set) in the cycle of the carry and set (or clear) in
the next. A read at an offset shows what a write at that offset is decided
on, as release 1.5's ``cfg_lock_timing`` checks::

   probe of the dispatch at offset -4: STATUS 00000002, edge between -4 and -3
   probe of the last record at offset -4: STATUS 00000000, edge between -4 and -3
   write CFG <= 39 in the cycle of carry 1, STATUS clear from the next cycle: taken
   write CFG <= 5a in the cycle of carry 2, STATUS busy from the next cycle: refused

Faults
------

Each fault is a patch in ``tests/faults/``, applied with ``patch -p1`` to a
copy of the branch and to a copy of release 1.5 (tag ``v1.5``), and run
with ``signoff run signoff/zpr.toml --only design,bench -j 3`` in each copy.

.. list-table::
   :header-rows: 1

   * - Fault
     - New cases
     - Release 1.5's runs
   * - ``lock_status_before_carry``: the lock decides on ``STATUS`` of the
       first cycle that sees the request
     - both writes of ``carry_cfg`` and of ``carry_ctrl`` fail
     - all pass
   * - ``refusal_kept``: a refused write keeps the lock closed until a write
       is taken
     - ``cfg_retry`` fails, since its retry is refused again
     - ``cfg_lock_timing`` fails on the write that restores ``CFG`` after a
       refused race
   * - ``refused_ctrl_enable``: a refused ``CTRL`` write still changes
       ``enable``
     - ``cfg_retry`` and ``carry_ctrl`` fail
     - ``cfg_lock`` fails in its case ``pairing only``

The first failing lines of the new cases, one fault after another::

   case carry clear: write CFG <= 39 in the cycle of carry 1, STATUS clear from the next cycle: refused, where that cycle's STATUS decides
   case carry busy: write CFG <= 5a in the cycle of carry 2, STATUS busy from the next cycle: taken, where that cycle's STATUS decides
   case carry: channel 7 record 0 is f8e0886a838f253d (... mag 1341), expected f8e0886a838f243d (... mag 1085)
   case carry clear: write CTRL <= 01 in the cycle of carry 1, STATUS clear from the next cycle: refused, where that cycle's STATUS decides
   case carry busy: write CTRL <= 00 in the cycle of carry 2, STATUS busy from the next cycle: taken, where that cycle's STATUS decides

   case retry: APB write 008 <= 0000005a: PSLVERR 1, expected 0

   case retry: APB read 004 = 00000002, expected 00000003 (mask 00000003)
   case carry busy: CTRL reads 02 after the aimed write, expected 03

Release 1.5's bench passed every run with the first fault, which therefore
only the new carry cases catch. It caught the other two, each in one run::

   case dispatch: APB write 008 <= 0000002c: PSLVERR 1, expected 0      (refusal_kept, cfg_lock_timing)
   case pairing only: APB read 004 = 00000001, expected 00000000        (refused_ctrl_enable, cfg_lock)

Runs and time
-------------

``make bench-zpr THREADS=3`` passed before and after, in this build folder
with other work on the machine. ``make bench-seeds-zpr THREADS=3`` and
``make bench-seeds-zpr_group THREADS=3`` passed every run at seeds 1 to 3
(4 min 30 s and 3 min 17 s, the partition's on commit f4016b1, whose bench
and partition cases are the final ones). ``make model-test`` passes its 60
tests. The lock check passed in each of these runs and on its own.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5
     - After
   * - ``test=cfg_lock``, simulated and wall time
     - 66 us, 4.6 s
     - 248 us, 11.2 s
   * - ``test=cfg_lock_timing``, simulated and wall time
     - 232 us, 7.5 s
     - 387 us, 13.2 s
   * - all twelve runs, as the bench check adds them
     - 51 s
     - 60 s
   * - bench check
     - 65.4 s
     - 78 s
   * - ``make bench-zpr`` wall time
     - 1 min 8 s
     - 1 min 21 s

The four carries take 262,144 cycles, the least that four aimed writes can
take from the ports. Gate-level runs and mutants repeat the two longer runs,
which now simulate 337 us more in all.

The sign-off gatesim check was not run. As a spot check, the two runs were
simulated on release 1.5's final top netlist, as the top's release 1.5
whole run had flattened it, with the same simulator options, from a random
start (seed 1) and from all ones. All four passed, with the same outcomes as
on the RTL. The release 1.5 column is from that whole run's logs:

.. list-table::
   :header-rows: 1

   * - Run on the final netlist
     - Release 1.5
     - After
   * - ``test=cfg_lock``
     - 66 us, 20 s
     - 248 us, 64 s
   * - ``test=cfg_lock_timing``
     - 232 us, 60 s
     - 387 us, 97 s

Diff against release 1.5
------------------------

``git diff --stat v1.5 -- tb tests`` shows additions alone (1,455 lines
inserted, none deleted)::

    tb/zpr_tb.sv                                | 518 ++++++++++++++++++++++++++++
    tests/cases/carry_cfg.hex                   | 204 +++++++++++
    tests/cases/carry_cfg_expect.hex            |  25 ++
    tests/cases/carry_ctrl.hex                  | 204 +++++++++++
    tests/cases/carry_ctrl_expect.hex           |  25 ++
    tests/cases/cfg_retry.hex                   |  95 +++++
    tests/cases/cfg_retry_expect.hex            |  11 +
    tests/faults/lock_status_before_carry.patch |  34 ++
    tests/faults/refusal_kept.patch             |  38 ++
    tests/faults/refused_ctrl_enable.patch      |  20 ++
    tests/gen_cases.py                          | 237 +++++++++++++
    tests/test_model.py                         |  44 +++
    12 files changed, 1455 insertions(+)

Open
----

Release 1.5's ``near_clk_edge()`` multiplies ``$realtime`` by 1000 in one
expression, which the simulator computes from whole nanoseconds, so it judges
a time up to 999 ps off (94,723,001 ps for 94,723.3 ns). The races of
``cfg_lock_timing`` therefore do not always start clear of ``clk`` edges as
their comment says. They judge each write by its own response and pass at
seeds 1 to 3. The function was left as it is, and the new cases take the time
through a real variable.

The sign-off checks gatesim, coverage and mutants were not run. Each of
them repeats the two longer runs, so each takes longer, by about 80 s of
simulation for every start on the final netlist.
