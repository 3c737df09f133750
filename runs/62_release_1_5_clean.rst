Run 62: release 1.5, make signoff from a clean checkout
=======================================================

``make signoff`` ran in a fresh clone of commit 16524b6, beside the working
folder so that the locked files are compared, with an empty build folder::

   taskset -c 4-14 make signoff SIGNOFF_FLAGS=--record TOP_SIGNOFF_THREADS=11 \
     SIGNOFF_THREADS=11 INSERTION_JOBS=6 HANDOFF_SDC_JOBS=6

The layouts used the default thread counts (eight for the partition, six
for the top), as in run 61. It took 1 hour 48 minutes and ended with exit 2:

::

   SIGNOFF PASS zpr_group: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS zpr: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   handoff: reports older than their level's netlist or SPEF:
     zpr_group build/power/zpr_group/power.rpt
     ...
   signoff step failed: handoff
   make signoff: FAIL

The DEF and GDS of each level and the partition's abstract were compared
with run 61's and found equal. The hashes of the clean folder were not
kept. Run 61's, as its whole runs read them, are in
``runs/excerpts/records_1_5.txt``. ``--record`` left ``runs/signoff.csv``
unchanged, and every own step passed with run 61's figures: tree balance
0.5 ps, flat timing, 768 budget figures none over, the insertion table, 18
arcs with a residual of 0.1 ps, the scan chain table and the scan shift
simulation of 59 and 6 chains, both spare tables (17.0 and 16.8 um), the
SLVT shares (3.0% and 4.2%), 352 hold delay cells, 56.0% at the floorplan,
12 hand-off constraint files whose read-back agrees, the bench at seeds 1
to 3 at both levels, and the power reports at TT and SS.

The hand-off failed on the step order: ``make signoff`` wrote the power
reports right after the whole runs, and flat timing then wrote the SPEF that
the hand-off compares them with. Commit 6d76f8b moves the power reports
after flat timing. In the same folder, fast-forwarded to 6d76f8b, ``make
power-report power-ss-zpr_group power-ss-zpr handoff`` then passed: the
power reports gave the same logic power at TT (9.7880 and 5.9484 mW) and
at SS (7.8376 and 5.0009 mW), and the hand-off wrote 60 files with its
manifest. This
is not a clean run of 6d76f8b; the two commits differ in the order of
``SIGNOFF_STEPS`` only.

CI
--

``.ci/run`` ran in fresh clones with an empty HOME: on 16524b6, pinned to
four cores beside the clean run, exit 0 after 35 minutes; on 6d76f8b,
pinned to ten cores beside the clean folder's power runs, exit 0 after 28
minutes (11:07 to 11:35). It covers the model tests, the four-state
check, the latency table, the bench and mutants of both levels, every
bench run at seeds 1 to 3, the mutant proofs, the partition's flow through
placement with its floorplan check and equivalence, and the early sign-off
runs.
