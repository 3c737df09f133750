Runs 40 and 41: whole runs of both levels on the frozen RTL
===========================================================

After the bench's APB reset check (record 39) and the restored job-queue
assertion, the partition and then the top were run whole with ``--record``,
each at 12 threads, on the layouts of run 36. The RTL of both runs is that
of commit 5578c20, and the bench that of commit 4deb0af.

Run 40, ``zpr_group``, 11 minutes:

::

   SIGNOFF PASS zpr_group: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Run 41, ``zpr``, 24 minutes:

::

   PASS  crossings    7 of 7 items passed, 138 s
   PASS  slack        36 of 36 items passed, 204 s
   PASS  lvs          7 of 7 items passed, 519 s
   PASS  gatesim      18 of 18 items passed, 538 s
   PASS  ir           2 of 2 items passed, 670 s
   OPEN  mutants      1 of 2 items passed, 1302 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
   PASS  drc          3 of 3 items passed, 1416 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF OPEN zpr (not signed off): 28 passed; open: mutants

The top is therefore not signed off. Its only open item is the mutant check
of the full draw, pending with a reason that starts with 'tool:'. Survivor 5
is equivalent, and ``make mutant-proofs`` proves that with the equivalence
tool after a reset, while the check's own proof stops at a fixed CPU limit at
the top's size. The four other survivors cannot be shown at the top's ports
(record 39). The control draw passes at 17 of 20.

.. list-table::
   :header-rows: 1

   * - Figure
     - zpr_group (run 40)
     - zpr (run 41)
   * - setup slack, func SS
     - +45.2 ps
     - +105.8 ps
   * - hold slack, FF
     - +12.9 ps
     - +9.9 ps
   * - setup slack, shift SS
     - +5.21 ns
     - +227.1 ps
   * - IR drop
     - 0.41%
     - 0.94%
   * - lines / branches
     - 99.4% / 98.0%
     - 99.0% / 98.0%
   * - mutants, full / control draw
     - 28 of 30 / 19 of 20
     - 25 of 30 / 17 of 20
   * - DRC markers outside the stock classes
     - 0
     - 0
   * - cell area
     - 4,230.5 um2
     - 6,162.1 um2 (spine)
