Run 35: whole sign-off of the top after the scan and reset fixes
================================================================

Three changes followed run 34. Top synthesis keeps the reset synchronizers
whole, the top's scan stage joins each partition's six chains to their top
scan outputs, and the partition's job-queue assertion is gone. Both levels
were rebuilt from the floorplan in 3 minutes 50 seconds, and the whole
sign-off of the top was run with ``--record``.

::

   PASS  slack        36 of 36 items passed, 292 s
   PASS  clocks       16 of 16 items passed, 723 s
   FAIL  structure    6 of 7 items passed, 52 s
           fail listed: 48 [[allow]] names that match no finding: constant_output scan_out[0], ...
   FAIL  crossings    6 of 7 items passed, 303 s
           fail unlisted/func: 1742 crossings with no [[crossing]] entry: presetn (asynchronous)
           to u_apb.select_in (pclk), rst_n (asynchronous) to u_xbar.return_hit4[9] (clk)
   FAIL  gatesim      0 of 16 items passed, 492 s
           fail synth/test=workload: ... Assertion failed in zpr_tb.dut.u_u_group0.u_fit.a_snapshot_free
   FAIL  lvs          0 of 3 items passed, 676 s
           fail gds/wires: 4206460 wires, vias or pins of the database are missing from the GDS
   FAIL  ir           0 of 2 items passed, 856 s
           fail drop/VDD: 2.2499 % (at most 2), 15.7 mV at u_group5 (310.637, 124.725)
           fail drop/VSS: 3.2641 % (at most 2), 22.8 mV at u_group0 (42.503, 41.448)

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 34
     - Run 35
   * - setup slack, func SS
     - +106.7 ps
     - +176.0 ps
   * - hold slack, FF
     - +10.6 ps
     - +10.2 ps
   * - setup slack, shift SS
     - +218.4 ps
     - +264.3 ps
   * - unlisted crossings
     - 4,799, then 1,705
     - 1,742
   * - scan outputs reached by a chain
     - 11 of 59
     - 59 of 59 (scan shift simulation)

Causes and next steps:

* structure: the allowed constant scan outputs described the tied partition
  chains, which the scan stage now joins; the entry is removed and the check
  not yet run again.
* crossings: the synchronizer now keeps its ports, but synthesis maps its
  scan bypass into AO32 and OA222 cells, and the crossing search still traces
  the raw resets through them with ``scan_mode`` held at 0. The next step is
  a bypass that maps to one selecting cell, or no bypass at all, which needs
  the plan's review since the plan asks for it.
* gatesim: the top simulates the partitions as RTL. The fit unit's assertion
  ``a_snapshot_free``, like the group-control one removed before, fires from
  random and all-ones start states before reset has acted.
* lvs: the merged top GDS misses nearly all of the database's shapes and
  draws the partition unlike its library. The top's merge script is at fault;
  the partition's own GDS passes LVS.
* ir: the drop at the top is above its 2% share at the partition supply pins
  of the lower rows. The feed has bumps at a 50 um pitch on M9 and the M7
  straps over the partitions; neither their width nor their pitch has been
  studied yet.

The mutant item passed (2,051 s). The DRC item had not finished when this
record was written, and its result is unknown.

Flat timing on this layout passed in both modes at SS and FF: worst setup
+40.7 ps inside the partitions, hold +10.4 ps, and the read pipeline of all
64 pairs at +51.9 ps. The scan shift simulation passed on all 59 chains.
