Run 71: release 1.8, make signoff from a clean checkout
=======================================================

``make signoff`` ran in a fresh clone of a33dfb2, beside the working
folder so that the locked files are compared, with an empty build folder
and the thread counts of run 69, recording the figures::

   make signoff SIGNOFF_FLAGS=--record POWER_THREADS=12 SIGNOFF_THREADS=11 \
     TOP_SIGNOFF_THREADS=11 INSERTION_JOBS=6 HANDOFF_SDC_JOBS=6

The run took 1 hour 56 minutes (07:10 to 09:06) and ended with exit 0::

   SIGNOFF PASS zpr_group: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS zpr: 30 passed; not applicable: frozen, antenna, rebuilt, record
   make signoff: done

Every own step passed, ``make bench-assertions`` among them (13 runs). The
faults check caught 8 of 8 planted faults in the partition's run and 18 of
18 in the top's: 13 own checks (``job_count_kept`` of the bench assertions
among them), the three register faults, ``third_pixel_withheld`` (release
1.6's RTL, caught by ``test=turnaround``) and ``repeated_number_taken``
(release 1.7's result match, caught by ``test=reset_cross``). The check
lines of both whole runs are in ``runs/excerpts/zpr_group_signoff_1_8.txt``
and ``runs/excerpts/zpr_signoff_1_8.txt``, and the result lines of the own
steps in ``runs/excerpts/release_1_8.txt``.

With ``--record`` each whole run writes its figures to ``runs/signoff.csv``
instead of comparing them, so the record check is not applicable. The file
that it wrote is committed after a33dfb2.

Layouts
-------

``make layout-md5`` gives the same fourteen hashes in the builds of runs 70
and 71, and the partition's seven equal release 1.7's list. The list is
``runs/excerpts/layout_md5_1_8.txt``. The insertion, view-arc, scan-chain,
port-budget, hold-cell and power reports of both runs are equal apart from
the commit that they name, so the documents give run 71's figures, which
run 70 first produced. The figures are those of record 70's table:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 69 (release 1.7)
     - Run 71 (release 1.8)
   * - Top setup / hold
     - +53.2 / +4.7 ps
     - +61.7 / +7.1 ps
   * - Flat setup / hold, read pipeline at SS / FF
     - +12.5 / +6.6 ps, +109.3 / +44.1 ps
     - +12.5 / +7.8 ps, +112.6 / +46.8 ps
   * - Whole block at TT / SS / FF
     - 262.337 / 245.707 / 288.790 mW
     - 262.374 / 245.732 / 288.835 mW
   * - Top hold delay cells
     - 252
     - 284
   * - Faults caught, partition / top
     - 8 / 16
     - 8 / 18

The hand-off of run 71 holds the integration notes of a33dfb2, which give
run 70's figures, equal to run 71's.

CI
--

CI on a33dfb2 (record 70) passed in 2,508 s from a fresh clone with an
empty HOME, on four pinned cores beside this run.
