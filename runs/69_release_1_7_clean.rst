Run 69: release 1.7, make signoff from a clean checkout
=======================================================

``make signoff`` ran in a fresh clone of commit ff55780, beside the
working folder so that the locked files are compared, with an empty build
folder and the thread counts of run 67, recording the figures::

   make signoff SIGNOFF_FLAGS=--record POWER_THREADS=12 SIGNOFF_THREADS=11 \
     TOP_SIGNOFF_THREADS=11 INSERTION_JOBS=6 HANDOFF_SDC_JOBS=6

Synthesis, the bench and the layouts kept their default thread counts. The
run took 1 hour 48 minutes (01:57 to 03:45) and ended with exit 0::

   SIGNOFF PASS zpr_group: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS zpr: 30 passed; not applicable: frozen, antenna, rebuilt, record
   make signoff: done

Every own step passed, and the faults check caught 8 of 8 planted faults in
the partition's run and 16 of 16 in the top's (12 own checks, the three
register faults and ``third_pixel_withheld``, which ``test=turnaround``
catches). The top's mutants check kills the new control survivor 91 and
leaves the survivors of the table in the README. The check lines of both
whole runs are in ``runs/excerpts/zpr_group_signoff_1_7.txt`` and
``runs/excerpts/zpr_signoff_1_7.txt``, and the result lines of the own
steps in ``runs/excerpts/release_1_7.txt``.

With ``--record`` each whole run writes its figures to ``runs/signoff.csv``
instead of comparing them, so the record check is not applicable in this
run. The file that it wrote is committed after ff55780, and a later run of
``make signoff`` compares with it.

Layouts
-------

``make layout-md5`` gives the partition's seven files (final DEF, GDS and
netlist, abstract and three Liberty views) equal to run 67's list, and the
top's seven files equal to the working folder's layout after the slew
repair, on which ``signoff run --only electrical,slack`` had passed. The
list is ``runs/excerpts/layout_md5_1_7.txt``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 67 (release 1.6)
     - Run 69 (release 1.7)
   * - Top setup / hold
     - +52.8 / +7.3 ps
     - +53.2 / +4.7 ps
   * - Top slew, worst pin
     - within the limit
     - within the limit (run 68: 321 ps against 320 ps)
   * - Flat setup / hold, read pipeline at SS / FF
     - +12.5 / +8.0 ps, +128.6 / +49.0 ps
     - +12.5 / +6.6 ps, +109.3 / +44.1 ps
   * - Port budgets
     - 768 figures, none over, least 16.6 ps
     - 768 figures, none over, least 16.3 ps
   * - Top cell area, synthesized cells, registers
     - 5,726.3 um2, 26,452, 8,436
     - 5,877.5 um2, 27,493, 8,588
   * - Logic power at TT, top
     - 5.948 mW
     - 6.338 mW
   * - Whole block at TT / SS / FF
     - 261.948 / 245.396 / 288.263 mW
     - 262.337 / 245.707 / 288.790 mW
   * - Top hold delay cells
     - 352
     - 252
   * - IR drop, top
     - 0.91%
     - 0.91%
   * - Coverage, top lines / branches
     - 98.9% / 97.7%
     - 99.3% / 98.3%
   * - Mutants, top full / control
     - 27 of 30 / 17 of 20
     - 27 of 30 / 17 of 20
   * - Bench, sustained rate and read latency
     - 513 cycles a pair, 8 cycles
     - 513 cycles a pair, 8 cycles

The partition's figures are unchanged. The top's insertion from its clock
pin fell by about 20 ps at SS, with its port driver's share from 27.4 to
17.4 ps, and the mean arrivals of both levels' registers now lie 2.7 to 3.1
ps apart on the final layout.

The hand-off of run 69 holds the integration notes of ff55780, whose
figures were still run 68's; the notes at the release commit give run 69's,
which are the same except two sinks terms of the view-arc table (0.1 ps).

CI
--

CI ran on ff55780 from a fresh clone with an empty HOME and the machine's
``FLOW_HOME``, ``PDK_ROOT`` and ``PYTHON_EXE`` only, on four pinned cores
at a lower priority while run 69 used the others: exit 0 in 37 minutes.
The coverage check took 74 s (partition) and 89 s (top) of it, and the
top's mutants 1,260 s. An earlier CI run on ab52f67 passed in 39 minutes
the same way; one before it, with ``FLOW_HOME`` unset, stopped at the
mutant proofs, whose library rule needs it, and the first, with the
distribution's Python, stopped at the pytest install, which ``.ci/run``
now takes from the distribution's packages when pip refuses.
