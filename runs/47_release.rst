Run 47: release 1.0, make signoff from a clean checkout
=======================================================

``make signoff`` ran in a fresh clone of the repository beside the working
folder, with an empty build folder and ``SIGNOFF_FLAGS=--record``, so that
both whole sign-off runs compared the locked limits and renewed
``runs/signoff.csv``. The clone started at commit 1060b13. Two faults of the
project's own hand-off scripts showed in the working folder while the clone
was in its first whole run, and their fixes were pulled into the clone
before its hand-off steps ran: the hand-off constraints writer took a
negative minimum delay for an option (commit 1268649), and the budget
collector compared margins more tightly than the reports round them (commit
fadd081). Neither commit touches a layout input, so the run stands for
commit fadd081, whose tree differs from the release commit only in
documents and records.

Both whole runs, partition first::

   SIGNOFF PASS zpr_group: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN zpr (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record

The record item reads not applicable because ``--record`` wrote the figures
(14 of the partition, 19 of the top) into ``runs/signoff.csv`` instead of
comparing them. The goals on die area passed at both levels. The top's open
item is the mutant row of ``signoff/pending``, 25 of 30 with survivors 5, 6,
9, 14 and 21 as in runs 41 and 43; the check still proves each survivor under
a CPU limit of 20 s, so survivor 5 stays unproved there.

The partition's final DEF, GDS and Liberty views and the top's final DEF,
GDS and Liberty views came out byte for byte as in the working folder's
run 46, and the four flat timing summaries and the budget report are the
same text.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 46, working folder
     - Run 47, clean checkout
   * - partition setup / hold (FF)
     - +19.9 / +9.8 ps (timing sign-off)
     - +19.9 / +9.8 ps (whole run)
   * - top setup / hold (FF)
     - +83.6 / +13.0 ps (timing sign-off)
     - +83.6 / +13.0 ps (whole run)
   * - flat func setup (SS) / hold (FF)
     - +53.0 / +7.7 ps
     - +53.0 / +7.7 ps
   * - read pipeline, SS / FF
     - +116.0 / +44.2 ps
     - +116.0 / +44.2 ps
   * - port budgets
     - 768 figures, none over, least margin 11.9 ps
     - the same
   * - IR drop, partition / top
     - not run
     - 0.47% / 0.93%
   * - coverage, partition / top
     - not run
     - 99.4% and 98.0% / 99.0% and 98.0%
   * - mutants, partition / top
     - not run
     - 28 of 30 and 19 of 20 / 25 of 30 and 17 of 20
   * - clock slew, partition / top
     - not run
     - 47.3 / 20.3 ps
   * - port register skew, partition / top
     - not run
     - 18.6 / 12.4 ps

Every own step passed: flat timing, the budget report (768 figures, none
over), the clock insertion table, the scan chain table, the scan shift
simulation of all 59 chains, the SLVT share (3.3% of 26,490 cells in the
partition, 3.8% of 40,304 at the top), the hand-off constraints and their
read-back (12 cases, every endpoint within 0.001 ps), the utilization and the
hand-off of 49 files. ``make signoff`` ended ``make signoff: done``, exit 0,
after 75 minutes at the default thread counts. The hand-off manifest names
commit fadd081 "with uncommitted changes", which is ``runs/signoff.csv`` as
``--record`` rewrote it. Against the working folder's hand-off, every file
hashes the same except the twelve constraint files, the insertion and scan
chain reports, whose first lines name the commit they were made at, and the
integration notes, which changed in the documents commit. Below those first
lines the constraint files are the same text.

``runs/signoff.csv`` is the clone's, as ``--record`` wrote it.

CI
--

``.ci/run`` ran from a fresh clone of the release commit 9801f37 (tag
``v1.0``, this record's commit before the CI lines), with an empty HOME:
exit 0 after 17 minutes. The lock item reads not applicable there, since a
clone outside the project's working folder has no locked copy beside it.
