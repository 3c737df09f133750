Run 44: make signoff and CI from fresh checkouts after run 43
=============================================================

``make signoff`` ran in a fresh clone at commit e6224b9, with an empty
``build/`` folder and the make files' default thread counts, and ended with
``make signoff: done`` after 79 minutes:

::

   SIGNOFF PASS zpr_group: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
   OPEN  mutants      1 of 2 items passed, 2617 s
   SIGNOFF OPEN zpr (not signed off): 28 passed; open: mutants; not applicable: lock, frozen, antenna, rebuilt, faults
   flat timing: PASS
   scan-sim: PASS zpr_group: 6 chains
   scan-sim: PASS zpr: 59 chains
   PASS SLVT share 4.3% of 28640 cells, limit 32.0%
   PASS SLVT share 2.5% of 40678 cells, limit 32.0%
   handoff: 38 files in build/handoff, commit e6224b9649435ed57c925442a5226e1bbad82f04

The lock check is not applicable in a clone outside the project's working
folder, where the locked copy that it compares against is not present; it
passed in the whole runs of run 43. Every file of the hand-off manifest,
the top's merged GDS included, and both final DEFs equal those of run 43
byte for byte. Since the merge no longer writes date records, the whole
hand-off now rebuilds to the same bytes.

The flat timing figures equal run 43's: func setup +40.7 ps at SS, hold
+10.6 ps at FF, and the read pipeline of all 64 pairs +59.6 ps at SS and
+34.2 ps at FF.

``.ci/run`` ran in another fresh clone at commit f4c0fca, with an empty HOME
and only PATH, FLOW_HOME, PDK_ROOT and PYTHON_EXE set, and passed in 18
minutes (exit 0).

After commit 899befe added the flat timing reports and the latency table to
the hand-off, ``make handoff`` was run again in the ``make signoff`` clone,
updated to that commit. It rebuilt no layout stage, and its manifest of 55
files equals that of the working folder's layout of run 43 byte for byte,
flat reports and latency table included.

Once the latency table joined the test command, ``.ci/run`` ran again in a
fresh clone at commit fefcf2f, in the same way, and passed in 17 minutes
(exit 0).
