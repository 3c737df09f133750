Run 32: buffers at the top's inputs
===================================

Run 31 failed one electrical item of sign-off, five inputs wired straight
into logic:

::

   fail port_buffers: 5 ports meet logic with no buffer or pad between: cpk_valid, pts_ready, scan_in[44], smp_valid[0], smp_valid[5]

Cause and fix
-------------

Placement's repair buffers a port only where its load or slew asks for it.
A new top stage after placement (``4_ports``) finds every input other than
the two clock ports whose net reaches anything but a buffer, puts a BUFx2
in the core next to the pin, and legalizes it. It buffered 194 inputs, most
of them in front of their port registers. The tree, global route and finish
stages then ran as before.

::

   ports: 194 inputs buffered
   PASS  electrical   13 of 13 items passed, 172 s
   PASS  slack        36 of 36 items passed, 173 s
   PASS  clocks       16 of 16 items passed, 444 s
   figures: period_ns=1.111 setup_slack_ns=0.10669 hold_slack_ns=0.010632

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Run 31
     - Run 32
   * - ports without a buffer
     - 5
     - 0
   * - setup slack, func SS
     - 115.3 ps
     - 106.7 ps
   * - setup slack, shift SS
     - 249.4 ps
     - 218.4 ps
   * - hold slack, FF
     - 7.3 ps
     - 10.6 ps
   * - clock skew of ``clk`` registers
     - 16.4 ps
     - 16.6 ps
   * - skew of port registers against their mean
     - 7.1 ps
     - 6.5 ps
   * - global route overflow after repair
     - 8 tracks on 8 edges
     - 6 tracks on 6 edges, all with free tracks
   * - router violations
     - 0
     - 0
   * - design area (cells, taps and partitions)
     - 101,775 um2
     - 101,787 um2

All eight timing groups of sign-off passed (verdict PARTIAL, since the rest
was left out). Not checked in this run: the partition's inside, which
sign-off times by its Liberty view, and drc, lvs, grid and ir.
