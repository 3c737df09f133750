Run 67: release 1.6, make signoff from a clean checkout of the release commit
==============================================================================

``make signoff`` ran in a fresh clone of the release commit dc3e5ca (tag
``v1.6``), beside the working folder so that the locked files are compared,
with an empty build folder::

   make signoff POWER_THREADS=12 SIGNOFF_THREADS=11 TOP_SIGNOFF_THREADS=11 \
     INSERTION_JOBS=6 HANDOFF_SDC_JOBS=6

Synthesis, the bench and the layouts kept their default thread counts (four,
eight for the partition's layout and six for the top's), as in runs 61 and
62. The run took 1 hour 44 minutes (13:47 to 15:31) and ended with exit 0::

   SIGNOFF PASS zpr_group: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS zpr: 31 passed; not applicable: frozen, antenna, rebuilt
   make signoff: done

Every step passed. The check lines of both whole runs are in
``runs/excerpts/zpr_group_signoff_1_6.txt`` and
``runs/excerpts/zpr_signoff_1_6.txt``, and the result lines of every own
step, the power reports, the faults and the mutants in
``runs/excerpts/release_1_6.txt``.

Layouts
-------

``make layout-md5`` on the clean build gives the same hashes as run 61's
list for all 14 files (the final DEF, GDS and netlist of each level, both
abstracts and the six Liberty views), in
``runs/excerpts/layout_md5_1_6.txt``. Every figure of release 1.5's table
stands, and the record check of both whole runs found every recorded figure
within its bound of ``runs/signoff.csv`` (17 and 22 items).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 61 (release 1.5)
     - Run 67 (release 1.6)
   * - Partition setup / hold
     - +22.4 / +7.9 ps
     - +22.4 / +7.9 ps
   * - Top setup / hold
     - +52.8 / +7.3 ps
     - +52.8 / +7.3 ps
   * - Flat setup / hold, read pipeline at SS / FF
     - +12.5 / +8.0 ps, +128.6 / +49.0 ps
     - +12.5 / +8.0 ps, +128.6 / +49.0 ps
   * - Port budgets
     - 768 figures, none over, least 16.6 ps
     - 768 figures, none over, least 16.6 ps
   * - Logic power at TT, partition / top
     - 9.788 / 5.948 mW
     - 9.788 / 5.948 mW
   * - IR drop, partition / top
     - 0.47% / 0.91%
     - 0.47% / 0.91%
   * - Coverage, top lines / branches
     - 98.9% / 97.7%
     - 98.9% / 97.7%
   * - Mutants, partition control draw
     - 19 of 20
     - 20 of 20 (run ``test=group_ready``, record 64)
   * - Mutants, top full / control, partition full
     - 27 of 30 / 17 of 20, 28 of 30
     - unchanged
   * - Top hold delay cells
     - 352
     - 352

Planted faults
--------------

The faults check of each whole run planted every fault of its
configuration in a copy of the project and caught it: 8 of 8 in the
partition's run and 15 of 15 in the top's (12 own checks and the three
faults of the registers, which the bench run ``test=cfg_lock`` catches).
The check took 100 s and 189 s of its run's time, beside the other checks,
which run side by side. The whole runs took 14 minutes (partition) and 31
minutes (top) of wall time. Run 62's durations were not kept, so the added
wall time is not measured. The clock insertion table and the scan chain
table are reports that fail only on a missing input, and have no planted
fault.

Power
-----

The power runs of both levels at TT, SS and FF gave run 66's figures to
the last digit: whole block 261.948, 245.396 and 288.263 mW, the
partition 32.000, 30.049 and 35.074 mW, and the unit activity tables the
same. The partition's three runs took 5 minutes side by side, the top's 4
minutes. The hand-off wrote 64 files with the FF reports.

Bench
-----

Every bench run of both levels passed at seeds 1 to 3, and the gate-level
runs of both levels passed from every start. ``git diff --stat v1.5 -- tb
tests`` gives 36 files changed and 1,935 insertions, with no deletion.

CI
--

``.ci/run`` ran in a fresh clone of dc3e5ca with an empty HOME, pinned to
four cores beside the clean run, and ended with exit 0 after 38 minutes
(13:47 to 14:25). It covers the model tests, the four-state check, the
latency table, the bench and mutants of both levels, every bench run at
seeds 1 to 3, the mutant proofs, the partition's flow through placement
with its floorplan check and equivalence, and the early sign-off runs.
