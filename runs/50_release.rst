Run 50: release 1.2, make signoff from a clean checkout
=======================================================

``make signoff`` ran in a fresh clone of the repository beside the working
folder, with an empty build folder and ``SIGNOFF_FLAGS=--record``, so that
both whole sign-off runs compared the locked limits and renewed
``runs/signoff.csv``. The clone was at commit 785f579. The branch was then
rebased onto the commit that records the release 1.1 CI run, which changes
only the README and record 48, so its tree equals that of commit 42c203c
apart from those two documents. The run stands for commit 42c203c, whose
tree differs from the release commit only in documents and records.

Both whole runs, partition first::

   SIGNOFF PASS zpr_group: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS zpr: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The record item reads not applicable because ``--record`` wrote the figures
into ``runs/signoff.csv`` instead of comparing them. The partition's layout
rebuilt byte for byte as in release 1.0 (final DEF and GDS, and the Liberty
views), and the top's final DEF, GDS and Liberty views came out byte for
byte as in the working folder's run 49.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 47 (release 1.0 and 1.1 layout)
     - Run 50
   * - partition setup / hold (FF)
     - +19.9 / +9.8 ps
     - +19.9 / +9.8 ps
   * - top setup (SS) / hold (FF)
     - +83.6 / +13.0 ps
     - +69.4 / +9.0 ps
   * - top shift setup (SS)
     - +244.3 ps
     - +203.0 ps
   * - flat func setup (SS) / hold (FF)
     - +53.0 / +7.7 ps
     - +53.0 / +9.0 ps
   * - read pipeline, SS / FF
     - +116.0 / +44.2 ps
     - +99.9 / +42.3 ps
   * - port budgets, least margin
     - 11.9 ps (hold at FF)
     - 10.1 ps (hold of the result outputs at SS), 11.1 ps at FF
   * - flat insertion, partitions less spine, SS / FF
     - -28.5 / -17.0 ps
     - +2.5 / +1.0 ps
   * - clock-tree arcs, largest residual
     - not made
     - 0.1 ps of 18 arcs
   * - IR drop, partition / top
     - 0.47% / 0.93%
     - 0.47% / 0.93%
   * - coverage, partition / top
     - 99.4% and 98.0% / 99.0% and 98.0%
     - the same
   * - mutants, partition / top
     - 28 of 30 and 19 of 20 / 25 of 30 and 17 of 20
     - 28 of 30 and 19 of 20 / 26 of 30 and 17 of 20
   * - clock slew, partition / top
     - 47.3 / 20.3 ps
     - 47.3 / 23.0 ps
   * - port register skew, partition / top
     - 18.6 / 12.4 ps
     - 18.6 / 7.0 ps
   * - top cell area, power
     - 6,065.0 um2, 284.8 mW
     - 6,013.7 um2, 284.7 mW

The top's figures are those of the working folder's run 49 to the last
digit, and the four flat timing summaries, the budget report, the insertion
table and the arc report are the same text apart from the commit in their
first lines.

Every own step passed: the clock tree stage's balance (0.0 ps at SS, -0.8 ps
at FF), flat timing, the budget report (768 figures, none over), the clock
insertion table, the clock-tree arc report (18 arcs, largest residual 0.1
ps, the settings' figures within 0.3 ps of the partition's), the scan chain
table, the scan shift simulation of all 59 chains, the SLVT share (3.3% of
26,490 cells in the partition, 2.5% of 39,810 at the top), the hand-off
constraints and their read-back (12 cases, every endpoint within 0.001 ps),
the utilization (spine cells 28.9% of the area outside the partitions, 29.1%
before) and the hand-off of 50 files. ``make signoff`` ended ``make signoff:
done``, exit 0, after 90 minutes at the default thread counts, 17 of them
beside the release 1.1 CI run. The hand-off manifest names commit 785f579
"with uncommitted changes", which is ``runs/signoff.csv`` as ``--record``
rewrote it. Against the working folder's hand-off, every file hashes the
same except the twelve constraint files and the insertion, arc and scan
chain reports, whose first lines name the commit they were made at.

``runs/signoff.csv`` is the clone's, as ``--record`` wrote it: the top's
cell area, hold and setup slack, power and wire length changed, the
partition's figures did not.

CI
--

``.ci/run`` ran from a fresh clone of the release commit 26f7603 (tag
``v1.2``, this record's commit before the CI lines) with an empty HOME:
exit 0 after 17 minutes. The lock item reads not applicable there, since a
clone outside the project's working folder has no locked copy beside it.
