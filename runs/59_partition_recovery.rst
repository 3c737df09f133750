Run 59: release 1.5 partition, clock gating, Vt recovery and the outline
========================================================================

The partition was laid out again from the release 1.5 RTL (release 1.4's
register change folded in, then the clock gates of record 58's levers) in
three runs of ``make gds-zpr_group views-zpr_group`` at eight layout
threads, and then signed off with ``--record``.

First layout, old outline, before the gates
-------------------------------------------

On the fold-in RTL alone, with the planned SLVT on the job port registers,
the min output budgets and the new recovery step, the floorplan stayed at
56.1% and sign-off's slack check gave setup +8.9 ps and hold +4.5 ps.
The job inputs were no longer the worst paths; the scan inputs were, at
+6.6 ps in the flow's own timing, behind 172 ps of hold delay and a first
chain register clocked 37 ps before the mean. Recovery did nothing there:
with the worst path under its 15 ps margin it only repaired setup. The
partition's setup repair was then aimed at 20 ps and the recovery margin
set to 12 ps. This layout was replaced, and its reports were not kept, so
these figures have no excerpt. They led only to the two settings, which
the third layout below judges.

Clock gating moves the floorplan
--------------------------------

With the 22 group gates, synthesis dropped the hold multiplexers of the
gated registers: cells 24,350 to 22,655, cell area 3,600.1 to 3,442.6 um2,
and the floorplan on the frozen outline fell to 54.7%, outside 55.5% to
56.5%. ``scripts/outline.py`` derived the outline again at 56% as at RTL
freeze: core 149.256 x 74.790 um, die 151.416 x 76.950 um (11,651.5 um2,
goal at most 11,930), and the top's die 354.996 x 325.350 um with 5.034 um
channels. The floorplan check passes at 56.0%.

Pins on the new outline
-----------------------

The second layout stopped in detailed routing: the router found no access
point for 30 block pins, the first ``bank_rd_addr[0]`` (its line is among
the log excerpts of the tools notes).

All 30 were M6 pins over an M6 supply strap pair or in the 0.096 um gap
between its two nets, which run to the edge as the block's supply pins. On
the old outline some pins also lay over straps and were reached; on the new
one they were not. The floorplan now passes the strap bands (each pair with
0.08 um either side) to the pin placer, and a pin that falls in one takes
M4 at the same height, so the order along the edge is kept.

Third layout and whole run
--------------------------

::

   recover: worst slack max 35.4, min 9.7 before; 12.6 and 8.0 after
   planned vt: 39 registers, 39 put back on their planned threshold
   SIGNOFF PASS zpr_group: 28 passed

The recovery resized 1,409 instances, 691 of them to another threshold
(its line is among the log excerpts of the tools notes).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (run 53)
     - Release 1.5 (this run)
   * - ``power_mw`` / logic, TT
     - 34.441 / 12.229 mW
     - 32.000 / 9.788 mW (goal at most 11.006)
   * - fit unit
     - 2.088 mW
     - 0.284 mW
   * - lanes
     - 8.723 mW
     - 8.361 mW
   * - fetch, group control, bank logic
     - 0.462, 0.277, 0.290 mW
     - 0.358, 0.144, 0.308 mW
   * - partition clock tree
     - 0.324 mW
     - 0.259 mW
   * - cell area (sign-off)
     - 4,122.2 um2
     - 3,915.3 um2 (goal at most 4,122.2)
   * - setup / hold
     - +2.9 / +9.4 ps
     - +22.4 / +7.9 ps (goal setup at least +10)
   * - synthesized cells
     - 24,346
     - 22,651
   * - die
     - 11,925.3 um2
     - 11,651.5 um2
   * - spare cells
     - 386 (26 clusters, no flip-flop in the channels)
     - 405 (27 clusters, a flip-flop in each)

The verdict lines are in ``runs/excerpts/zpr_group_signoff_1_5.txt`` and the
power report in ``runs/excerpts/power_release_1_5_zpr_group.txt``. The fit
unit's gates take 1.80 mW of the 2.44 mW gained, the lanes' shadow gates
and the smaller tree most of the rest. The lanes' recursion (4.04 mW of
combinational power) is their own work and stays.

The hold margin fell from +9.4 to +7.9 ps. In the flow's own timing the
recovery step took the worst hold from 9.7 to 8.0 ps; it changed 1,409
cells, and a power recovery repairs no hold. Hold is not a goal, sign-off passes,
and the partition's 15 ps hold margin was left as it was.
