Run 49: the top's tree balanced to the partitions' registers
=============================================================

On release 1.0 the top's tree reached the partitions' flip-flops 28.5 ps
(SS) to 17.0 ps (FF) earlier than the spine's, and the top carried 25 ps of
functional and 12 ps of shift hold margin for the difference. The views'
clock-tree arcs had not been set beside the insertion table either.

Clock-tree arcs
---------------

``make view-arcs`` times every clock sink of each level and corner as the
views are written: from the layout's netlist and parasitics, with no port
driver, at the slew that the top's insertion report gives the clock pin,
once with the constraints' derates and once without. It explains each rising
arc, interpolated at that slew, against the insertion table's minimum or
maximum over the flip-flops. On the release 1.0 layout and on this one every
residual is within 0.1 ps, so the view writer was left as it is. The terms
are the same at every corner (SS shown, this run):

.. list-table::
   :header-rows: 1

   * - Arc
     - Arc at pin slew
     - Table
     - Driver
     - Slew
     - Derate
     - Edge
     - Sinks
     - Residual
   * - partition min (13.5 ps)
     - 175.3
     - 206.0
     - -17.6
     - -6.1
     - -0.3
     - -6.6
     - 0.0
     - -0.1
   * - partition max
     - 216.6
     - 229.0
     - -17.6
     - -6.1
     - -0.2
     - +5.0
     - +6.6
     - 0.0
   * - top min (63.8 ps)
     - 353.8
     - 388.6
     - -27.2
     - +2.0
     - -0.4
     - -7.2
     - -2.0
     - 0.0
   * - top max
     - 415.3
     - 406.4
     - -27.2
     - +2.1
     - -0.4
     - +8.4
     - +26.1
     - -0.1

The arcs carry no derates and no port driver. Early and late arrival differ
by the pins' minimum and maximum capacitance, which is the edge term. The
partition's maximum arc is its latest SRAM clock pin, and the top's is a
partition's SRAM behind its view, so neither is the figure to balance by.
Changing one arc of the partition's slow view by 5 ps and the top's FF
figure in the settings by 3 ps, in scratch copies, fails the check::

    view arcs: FAIL zpr_group slow clk max arc 221.6 ps differs from its sinks by +5.0 ps, over 2.0 ps
    view arcs: FAIL zpr slow clk max arc 415.3 ps differs from its sinks by -5.1 ps, over 2.0 ps
    view arcs: FAIL partition_clock_insertion_fast = 118.4 ps in the settings, but the partition's flip-flops measure 115.1 ps at fast

Cause of the imbalance
----------------------

The tree builder takes a block's insertion from its view's maximum
clock-tree arc, here 214.3 ps at zero slew, the latest SRAM with the late
pin capacitance. The partition's flip-flops have a mean insertion of
187.2 ps without derates at the slew that the top gives the pin. The 27 ps
between the two is the 28.5 ps seen flat.

Given a view whose arcs hold 187.2 ps, the builder left the partitions 17.6
ps late at SS on placement estimates, with their pins at 160 to 179 ps
against an aim of 151.5 ps. Each partition pin had its own buffer under a
second-level buffer, and the builder places a pin only in steps of a tree
level, some 30 ps at SS, within its skew bound of 30 ps. A skew bound of
15 ps still left them 12.2 ps late and made the whole tree 46 ps slower,
and taking the partitions' buffers out and hanging the pins on the level
above loaded that level and spread the pins over 70 ps. Neither was kept.

Fix
---

The tree is now built on a copy of the partition's view whose clock-tree
arcs hold the measured insertion plus one tree level (187.2 + 30 ps), so
every partition comes out early. The clock trim then puts buffers in front
of each partition's clock pin, trying each of five buffer sizes and keeping
the one that lands nearest, until pin plus 187.2 ps meets the mean of the
spine's flip-flops at SS. The settings name the figure and its source, and
the arc report fails if the figure no longer matches the partition. The
partition's clock tree stage runs the same script without the trim and
rebuilt byte for byte (``5_cts.def`` and ``5_cts.odb`` equal to release
1.0's), so its layout and views are as released. The top's floorplan to
port buffers rebuilt byte for byte as well.

.. list-table:: Clock tree stage, mean clk arrival on placement estimates, ps
   :header-rows: 1

   * - Tree
     - Corner
     - Spine
     - Partitions (pin + insertion)
     - Difference
   * - release 1.0
     - SS / FF
     - 434.4 / 271.6
     - 399.6 / 250.0
     - -34.7 / -21.6
   * - measured figure, no trim
     - SS / FF
     - 338.7 / 209.5
     - 356.4 / 222.1
     - +17.6 / +12.6
   * - one level over, then trim
     - SS / FF
     - 410.5 / 255.4
     - 410.5 / 254.6
     - 0.0 / -0.8

The trim added one BUFx8 to five partitions, a BUFx8 and a BUFx6f to two, and
a BUFx2 to one; the single pins then lie within 8 ps of the aim.

Hold margins
------------

With the levels balanced, the top's margins rest on what remains. On
release 1.0 the worst functional hold fell by 12 ps from global route (25.2
ps) to sign-off at FF (13.0 ps), and the balance now leaves up to 3 ps
between the two levels. The functional margin is 15 ps and the shift margin
8 ps (3 ps of balance and 5 ps for routing on short hops), as the plan
derives.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 47)
     - This run
   * - Flat insertion, partitions less spine, SS / TT / FF
     - -28.5 / -21.1 / -17.0 ps
     - +2.5 / +1.7 / +1.0 ps
   * - Spine flip-flops, mean insertion at SS
     - 417.2 ps
     - 398.1 ps
   * - Top hold delay cells (on scan paths)
     - 855 (62)
     - 584 (26)
   * - Top hold at FF, func / shift
     - +13.0 / +13.0 ps
     - +9.0 / +9.0 ps
   * - Flat hold at FF, func / shift
     - +7.7 / +7.7 ps
     - +9.0 / +9.0 ps
   * - Top setup at SS, func / shift
     - +83.6 / +244.3 ps
     - +69.4 / +203.0 ps
   * - Flat setup at SS, func; read pipeline SS / FF
     - +53.0; +116.0 / +44.2 ps
     - +53.0; +99.9 / +42.3 ps
   * - Budget report, least margin: setup SS, hold SS, hold FF
     - 121.1, 23.8, 11.9 ps
     - 98.6, 10.1, 11.1 ps
   * - SLVT share at the top
     - 3.8%
     - 2.5%

The worst hold at the top, in both modes, is now a scan hop inside the
pairing unit (``u_pair.mag_distance[1]`` to ``u_pair.pos_distance[7]/SI``),
held to the 8 ps shift margin. The budget report's least hold margin at SS
moved to the result outputs of u_group1 (10.1 ps), since the partitions'
registers are now clocked 31 ps later against the pairing unit's capture
registers. The scan shift simulation passes on all 59 chains, and the
hand-off constraints read back within 0.001 ps.

Not done here: the per-partition residual of up to 8 ps is left, since the
budget and hold figures hold with it, and the balance is exact at SS only,
as the integration notes say of any tree.
