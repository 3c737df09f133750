Run 53: release 1.3, make signoff from a clean checkout
=======================================================

``make signoff`` ran in a fresh clone of the release commit 6b236b8 (tag
``v1.3``) beside the working folder, with an empty build folder and
``SIGNOFF_FLAGS=--record``, so that both whole sign-off runs compared the
locked limits and renewed ``runs/signoff.csv``.

Both whole runs, partition first::

   SIGNOFF PASS zpr_group: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS zpr: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The record item reads not applicable because ``--record`` wrote the figures
into ``runs/signoff.csv`` instead of comparing them. Both levels' final DEF,
GDS and netlist and the partition's Liberty views and abstract were compared
with the working folder's files of run 51 and found equal, so every figure
of record 51 stands for this run too. The hashes of that comparison were
not kept. The renewed rows change the top's cell area, hold
and setup slack, power and wire length, and the partition's cell area,
setup slack, hold slack, drop, power, skew and wire length, to the figures of
record 51.

Every own step passed, with the same reports as run 51 apart from the commit
in their first lines: the clock tree stage's balance (+4.5 ps at SS, +2.3 ps
at FF), flat timing in both modes (func setup +44.1 ps at SS, hold +9.4 ps
at FF), the budget report (768 figures, none over, least margin 23.9 ps),
the clock insertion table, the clock-tree arc report (18 arcs, largest
residual 0.1 ps), the scan chain table (59 chains, 46,820 flip-flops), the
scan shift simulation of all 59 chains, the spare table of both levels
(17.47 um and 16.88 um), the SLVT share (3.6% of 27,024 cells, 3.5% of
41,944), the hand-off constraints and their read-back (12 cases), the
utilization (56.1% at the floorplan) and the hand-off of 52 files.
``make signoff`` ended ``make signoff: done``, exit 0, after 97 minutes at
the default thread counts, part of them beside the CI run and the ECO's
first whole run (record 54). The hand-off manifest names commit 6b236b8
"with uncommitted changes", which is ``runs/signoff.csv`` as ``--record``
rewrote it; that file is committed with this record.

CI
--

``.ci/run`` ran from a fresh clone of the release commit 6b236b8 with an
empty HOME: exit 0 after 18 minutes. The lock item reads not applicable
there, since a clone outside the project's working folder has no locked copy
beside it.
