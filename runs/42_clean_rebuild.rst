Run 42: make signoff and CI from fresh checkouts
================================================

Two fresh clones of the repository were built side by side, each with an
empty ``build/`` folder.

``make signoff`` at commit c739f59 ran every step and ended with
``make signoff: done`` after 69 minutes, at the make files' default thread
counts:

::

   SIGNOFF PASS zpr_group: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   OPEN  mutants      1 of 2 items passed, 2298 s
   SIGNOFF OPEN zpr (not signed off): 29 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults
   flat timing: PASS
   scan-sim: PASS zpr_group: 6 chains
   scan-sim: PASS zpr: 59 chains
   PASS SLVT share 4.3% of 28640 cells, limit 32.0%
   PASS SLVT share 2.6% of 41794 cells, limit 32.0%
   handoff: 38 files in build/handoff, commit c739f59a45c08258475c298a9c3f933b965e5901

Both netlists, both final DEFs, the partition's GDS and every abstract,
Liberty view, SPEF and constraint file of the hand-off equal those of runs 36
to 41 byte for byte. The top's GDS differs only in the date fields of its
library and structure records, which the merge writes at the time of the
run; its geometry was not compared separately. The verdicts equal those of
runs 40 and 41. The item counts differ by one because neither run was
recorded.

``.ci/run`` at commit d04b8d8, with an empty HOME and only PATH, FLOW_HOME,
PDK_ROOT and PYTHON_EXE set, passed in 17 minutes (exit 0). A first attempt
had set PLATFORM_DIR to an empty string in the calling shell, which the make
files take as given, and stopped at the partition floorplan on a missing
technology LEF.
