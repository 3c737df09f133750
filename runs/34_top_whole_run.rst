Run 34: first whole sign-off of the top
=======================================

The whole sign-off ran on the layout of run 32 with drc left out, after the
partition's own whole run (which failed only its structure check). It
failed seven checks:

::

   SIGNOFF FAIL zpr (not signed off): 22 passed; failed: gatesim, structure, crossings, ir, lvs, levels, record; not applicable: frozen, antenna, rebuilt, faults; not run: drc

Causes and fixes
----------------

``ir`` stopped on a feed point past the end of the M9 straps
(``power.sources: ['M9', 25.0, 329.0] lies on no wire of VDD``). The grid
stage wrote five points for each bump, 4 um apart, also for the bumps within
8 um of the die's top edge. It now keeps only the points over the core
(231 VDD and 210 VSS points), and ``ir`` passes.

``structure`` listed 34 unread inputs and 48 constant outputs. The inputs
are those that the specification ignores (``apb_paddr[1:0]``, the reserved
``cpk_data[31:24]``) and the write data above the widest register
(``apb_pwdata[31:8]``). The outputs are the partitions' scan outputs, which
the top sees through the partition's RTL, where they are tied low. Each group
is now listed under ``[[allow]]`` with its reason, and ``structure`` passes.

``crossings`` had no ``[[crossing]]`` entry at all. The request and
acknowledge synchronizers, both reset synchronizers and the data held across
the APB handshake are now listed. 1,705 crossings from ``rst_n`` into
``clk`` registers remain, for example to ``u_xbar.return_hit4[9]``: synthesis
merged the reset synchronizer's scan bypass into shared gates
(``_5126_``, an OA222 that takes ``rst_n`` on two inputs), so the raw reset
reaches the registers' reset logic in the netlist's structure.

Still failing
-------------

- ``gatesim``: every test fails from every start state, on the synthesized
  and on the final netlist alike, at 1,000 ns with
  ``Assertion failed in zpr_tb.dut.u_u_group6.u_ctrl.a_job_queue_free``. The
  RTL bench passes, so a register that the reset leaves at its random start
  value is the likely cause.
- ``lvs``: ``gds/wires`` reports 4,186,825 database wires missing from the
  GDS and ``gds/cells`` that ``zpr_group is not drawn as in its library``.
  The GDS was rebuilt against the partition's current GDS and failed the same
  way. The partition's own GDS passes lvs.
- ``levels``: the partition's whole run judged an earlier partition GDS.
- ``record``: ``runs/signoff.csv`` has no row for ``zpr``.

.. list-table::
   :header-rows: 1

   * - Check
     - Run 34
     - After the fixes
   * - structure
     - 4 of 6
     - 7 of 7
   * - crossings
     - 4,799 unlisted
     - 1,705 unlisted
   * - ir
     - error, feed point off the straps
     - pass
   * - lvs
     - 0 of 3
     - 0 of 3

Figures of the run: setup slack 106.7 ps, hold slack 10.6 ps, power
9.81 mW (the partitions' own power only as their Liberty states it), die
118,020 um2, spine cell area 6,296 um2, wire length 474,290 um,
cycles per pair 513, read latency 8 cycles. Not run: drc. The fixes were
checked with ``--only lvs,ir,structure,crossings``.
