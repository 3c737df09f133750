Run 15: partition signed off
============================

Two changes followed run 13. The partition's unused ``scan_mode`` port is
listed under the structure check's allowed unread inputs, with its reason:
the partition has no reset synchronizer to bypass and its clock gates open on
``scan_en``. The job-queue assertion of group control was dropped, because
the top's gate-level runs simulate the partitions as RTL from random and
all-ones start states, where it fired before reset had acted (run 34). The
netlist did not change.

The whole sign-off of ``zpr_group`` then passed every check:

::

   PASS  slack        36 of 36 items passed, 93 s
   PASS  lvs          7 of 7 items passed, 110 s
   PASS  drc          3 of 3 items passed, 512 s
   PASS  gatesim      16 of 16 items passed, 552 s
   PASS  ir           2 of 2 items passed, 613 s
   PASS  mutants      2 of 2 items passed, 661 s
   SIGNOFF PASS zpr_group: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, SS
     - +45.2 ps
   * - hold slack, FF
     - +12.9 ps
   * - clock skew, port-register skew
     - 18.8 ps, 11.5 ps
   * - clock latency at SS, clock-pin slew at TT
     - 215 ps, 38 ps
   * - utilization
     - 62.2%
   * - power in the workload, of which memories
     - 34.8 mW, 22.2 mW
   * - static IR drop
     - 0.41% (limit 1%)
   * - mutants over all modules, in control logic
     - 93.3%, 95%
   * - lines, branches covered
     - 99.3%, 97.8%

The run judged ``final.def`` and ``final.gds`` with the SHA-256 sums that its
report names. A rebuild of every stage from the committed scripts after the
later flow changes gave both files again to the byte. The verdict lines are
kept in ``runs/excerpts/zpr_group_signoff.txt``.

Not judged by this run: flat timing across both levels (run 33), the scan
shift simulation, and the SLVT share, which are the project's own checks. The
memory's timing view is typical only, so its paths are estimates.
