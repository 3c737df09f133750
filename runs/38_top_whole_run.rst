Run 38: top whole run after the open items
==========================================

With the fixes of record 36 and the partition signed off again (run 37), the
whole sign-off of ``zpr`` was run with ``--record`` at 12 threads. It took
22 minutes, most of it in the drc and mutants items. Every item passed but
one:

::

   PASS  crossings    7 of 7 items passed, 125 s
   PASS  slack        36 of 36 items passed, 183 s
   PASS  gatesim      18 of 18 items passed, 357 s
   PASS  lvs          7 of 7 items passed, 449 s
   PASS  ir           2 of 2 items passed, 617 s
   FAIL  mutants      1 of 2 items passed, 1157 s
           fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent)
   PASS  drc          3 of 3 items passed, 1300 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF FAIL zpr (not signed off): 28 passed; failed: mutants

The mutant sample is drawn from the RTL, which changed since run 35 (where 26
of 30 were caught), so this is a new draw. Its survivors:

.. list-table::
   :header-rows: 1

   * - #
     - Mutant
   * - 5
     - ``zpr_group_ctrl``: ``!run_down`` stuck at 1 in ``issue_up`` (u_group3)
   * - 6
     - ``zpr_pair``: ``engine_channel[0]`` stuck at 0 in the compare that
       sets ``full_q``
   * - 9
     - ``zpr_regs``: bit 0 of ``latency_up`` stuck at 0
   * - 14
     - ``zpr_apb``: ``request`` stuck at 0 where ``request_wdata`` is taken
   * - 15
     - ``zpr_reset_sync``: ``scan_mode`` stuck at 1 at the ``presetn``
       select, so the APB side leaves reset as ``presetn`` rises
   * - 21
     - ``zpr_group_ctrl``: ``grp_rd_sel`` never reset (u_group6)
   * - 94
     - ``zpr_bank``: memory 1 read on the select of memory 0 (u_group5)

The design and the draw stay as they are. The bench gets sharper checks for
the survivors that a legal stimulus can show (record 39).

Other figures of this run: setup +105.8 ps (func, SS), hold +9.9 ps (FF),
shift setup +227.1 ps, IR drop 0.94%, no DRC marker outside the classes that
stock blocks break too, router violations 0, 99.0% of lines and 98.0% of
branches. All levels together hold 225,987 cells.
