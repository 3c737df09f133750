First placement of both levels
==============================

The partition was placed from its synthesized netlist with scan flip-flops
swapped in after the floorplan and six chains stitched by location after a
first global placement. The top was placed with the partition's abstract
from this placement.

.. list-table::
   :header-rows: 1

   * - Level
     - Core
     - Utilization
     - WNS
     - TNS
     - Worst hold
   * - ``zpr_group``
     - 151.20 x 75.60 um
     - 56.0% at the floorplan, 60% placed
     - -22.2 ps
     - -37.8 ps
     - +2.1 ps
   * - ``zpr``
     - die 357.3 x 327.5 um
     - spine rows 37.7% full
     - 0 ps
     - 0 ps
     - met

Slack is at SS with ideal clocks, 30 ps uncertainty and 5% derates. The
partition's two failing paths run from a lane's addend register into its
state, within the 55 ps that the clock tree and repair are expected to
recover. The synthesis-time misses of the lane product stage and of the spine
were repaired by placement buffering.

The floorplan check passed at both levels: SRAMs in MY along the bottom edge,
every port on the east edge, chains of 762 flip-flops or fewer, routing layers
within M6 and M7. The early sign-off run passed lock, placement taps,
exceptions, constrained and sdc on the placed partition and on the
synthesized top. The placed partition with its scan flip-flops was proved
equal to the RTL with scan held off.

Not run: clock tree, routing, extraction and any timing with a built tree.
