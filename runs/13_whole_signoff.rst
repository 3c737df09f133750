Run 13: whole sign-off of the routed partition
==============================================

The layout of run 11, with the GDS of run 12, went through every check of
sign-off, and once more with ``--record`` so that ``runs/signoff.csv`` holds
the partition's figures. The routed database did not change between the two:
the finish stage, run again after its report was mended, wrote the same
``final.def`` to the byte.

Result
------

::

   FAIL  structure    5 of 6 items passed, 35 s
           fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": scan_mode
   PASS  drc          3 of 3 items passed, 644 s
           note: the deck ran on 36 of the die's 128 windows; --seed draws others
           note: 12803 markers lie in 8 rules that stock blocks break too, and are not judged
   PASS  ir           2 of 2 items passed, 768 s
   SIGNOFF FAIL zpr_group (not signed off): 26 passed; failed: structure

The one failure is the unread ``scan_mode`` port of run 12, which the layout
can't mend. The first of the two runs also failed ``record``, because
``runs/signoff.csv`` had no row for the partition yet.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack (func, SS)
     - +45.2 ps
   * - hold slack (func and shift, FF)
     - +12.9 ps
   * - clock skew, port register skew
     - 18.8 ps, 11.5 ps
   * - clock latency (SS), clock pin slew (TT)
     - 215 ps, 38 ps
   * - router violations, DRC violations
     - 0, 0
   * - core, cells without fill and taps, memories
     - 11,431 um2, 4,231 um2, 2,809 um2
   * - utilization
     - 62.2%
   * - power, of which memories
     - 34.8 mW, 22.2 mW
   * - static IR drop
     - 0.41% (2.9 mV), limit 1%

Not checked
-----------

DRC ran on 36 of 128 windows, as the command chooses for this size. Paths
through the memory rest on its typical-only model with a 10% derate, so their
slacks are estimates. Coverage and mutants passed in this run but are not part
of this record.
