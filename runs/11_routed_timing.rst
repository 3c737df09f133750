Run 11: first routed partition, timing sign-off
===============================================

The partition was taken from the floorplan of run 10 through the clock tree,
global route, detailed route and fill, and the timing groups of sign-off were
run on ``final.def`` (slack, electrical, clocks, sdc, constrained, exceptions,
corners, parasitics). All eight passed.

Clock tree and repair
---------------------

The tree starts at the ``clk`` pin in the middle of the port edge and is
built of LVT ``BUFx12f`` cells, with clock wires estimated on M5 and a skew
bound of 30 ps. The four memory clock pins were taken off the net before the
tree and joined afterwards to the nearest leaf net of the register tree
(4 to 12 um away), so the memories are clocked with the registers and not
from a short tree of their own. The builder reported 261 buffers, seven
levels, 216 to 224 ps of latency and 8 ps of skew at SS. The clock gates of
the lanes, the coefficient generator and the fit unit are balanced in the same tree.

Repair after the tree and after global routing ran at SS and FF together,
with a 10 ps setup and a 15 ps hold margin. Hold took most of the work: 2,516
delay cells, of which 1,754 feed a scan input. Those are the shift paths from
one flop's QN to the next flop's SI, which carry almost no logic and are kept
in the flow because ``scan_en`` is left free there.

Results
-------

::

   PASS  slack        36 of 36 items passed, 74 s
   PASS  clocks       10 of 10 items passed, 178 s
   figures: period_ns=1.111 setup_slack_ns=0.045241 hold_slack_ns=0.012902 timed_endpoints=20158

.. list-table::
   :header-rows: 1

   * - Figure
     - Placed (ideal clocks)
     - After the tree (estimate)
     - Routed (sign-off)
   * - worst setup slack, SS
     - -22.2 ps
     - +31.7 ps
     - +45.2 ps
   * - total negative slack
     - -37.8 ps
     - 0
     - 0
   * - worst hold slack
     - not timed
     - +15.0 ps
     - +12.9 ps (FF)
   * - clock skew, SS
     - ideal
     - 8 ps
     - 19 ps
   * - port register skew
     - ideal
     - not measured
     - 11 ps
   * - clock pin slew, TT
     - ideal
     - not measured
     - 38 ps
   * - SLVT share of cells
     - 3.6%
     - 3.7%
     - 4.0%

Global routing ended without overflow (usage 23% over M2 to M6, tightest
gcell at 93%), and the router's last check found no violation. Timing views
were written afterwards, one corner per session, from the SDC without port
drivers.

Not checked
-----------

This run covered only the timing groups. The fast view's own session reads
-1.4 ps of hold at an input port, because without a driving cell the input
edges are ideal; sign-off, with the driver, reads +12.9 ps.
