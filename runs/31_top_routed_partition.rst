Run 31: top on the routed partition's views
===========================================

The top was laid out again from its floorplan on the routed partition's
abstract and slow view, with the partition's clock tree, global route and
finish stages. The views give the partition's clock pin 2.5 fF and an
insertion delay of 173 to 207 ps at the slow corner, so the tree clocked the
eight partition pins early by that much. The tree step reported a latency of 154.6 to 384.3 ps and a skew of 229.7
ps over all sinks, and 15.3 ps over the tree of ``clk`` that its skew bound
covers (its lines are among the log excerpts of the tools notes).

The tree of ``clk`` runs as one trunk from the port's root buffer at the top
end of the spine (y = 327 um) to its first branch buffer at mid-spine
(x = 181, y = 191 um), and branches from there to both ends. Each partition
pin has a leaf buffer of its own. ``pclk`` has a tree of 14 buffers at the
top end (latency 117 to 118 ps).

Sign-off of timing
------------------

The timing groups of sign-off passed but for one item:

::

   FAIL  electrical   12 of 13 items passed, 199 s
           fail port_buffers: 5 ports meet logic with no buffer or pad between: cpk_valid, pts_ready, scan_in[44], smp_valid[0], smp_valid[5]
   PASS  slack        36 of 36 items passed, 203 s
   PASS  clocks       16 of 16 items passed, 534 s
   figures: period_ns=1.111 setup_slack_ns=0.1153 hold_slack_ns=0.007307

Placement's repair buffers a port only where its load or slew asks for it,
so five inputs with light loads kept their pins wired straight into logic
(``scan_in[44]`` straight into partition 7). A top stage after placement now
puts a BUFx2 next to the pin of every input that still meets logic, clock
ports aside, and legalizes it (run 32).

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, slowest or fastest corner)
     - Run 31
   * - setup slack, func SS
     - 115.3 ps
   * - setup slack, shift SS
     - 249.4 ps
   * - hold slack, func and shift FF
     - 7.3 ps
   * - clock skew of ``clk`` registers
     - 16.4 ps
   * - skew of port registers against their mean
     - 7.1 ps
   * - clock slew at typical
     - 21.6 ps
   * - router violations
     - 0
   * - global route overflow after repair
     - 8 tracks on 8 gcell edges, all with free tracks

Not checked here: the partition's inside (sign-off times it by its Liberty
view), drc, lvs, grid, ir and the GDS. The partition's fast view was not read
by the flow, which repairs hold at the fast corner with the slow view.
