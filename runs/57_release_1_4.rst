Run 57: release 1.4, make signoff from a clean checkout of 0ef8710
==================================================================

``make signoff`` ran in a fresh clone of the release commit 0ef8710 (tag
``v1.4``) beside the working folder, with an empty build folder and
``SIGNOFF_FLAGS=--record TOP_SIGNOFF_THREADS=12 SIGNOFF_THREADS=12
INSERTION_JOBS=8 HANDOFF_SDC_JOBS=8`` (the sign-off command's own thread
counts and the number of timing sessions side by side; the layout's thread
counts stay pinned). It ended ``make signoff: done``, exit 0, after 2 hours
28 minutes, the first 24 of them beside the CI run.

Whole runs, in order::

   SIGNOFF PASS zpr_group: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS zpr: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS zpr_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The partition's and the top's final databases, DEF and GDS, the ECO's
database, DEF and GDS and the patched copy's netlist were compared by MD5
with the working folder's (runs 51 and 55) and run 56's and found equal.
The hashes were not kept. ``--record`` left ``runs/signoff.csv``
unchanged. Every own step passed with the figures of
run 56 (record 56 lists them), the ECO's tree balance now after the ECO's
flat timing, and the hand-off wrote 87 files from commit 0ef8710, the
ECO's top as ``zpr_eco`` beside ``zpr`` and ``zpr_group``.

CI
--

``.ci/run`` from a fresh clone of 0ef8710 with an empty HOME: exit 0 after
24 minutes, the patched copy's cases, bench and bench at seeds 1 to 3
included.
