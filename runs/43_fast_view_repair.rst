Run 43: top repair with the partition's fast view, sign-off version 1.6d
=======================================================================

The top's repair stages after the tree and on global routes load the slow and
the fast corner together. Until commit e6224b9 they read the partition's slow
timing view at both, so hold repair at FF saw the partition's slow
clock-to-output and hold times. The loader now takes a partition view for
each corner where the settings name one, and the top names the fast view for
the fast corner. The merged top GDS is also written without date records.

The changed loader made every stage of both levels run again, at 8 threads.
The partition's final netlist, GDS, abstract and all three Liberty views
came out byte for byte as in run 42. The top's layout changed, and its views
were written again, one session a corner.

The sign-off command is now version 1.6d. Both levels were run whole with
it, one after the other: ``zpr`` at 12 threads in 24 minutes, then
``zpr_group`` at 9 threads in 13 minutes.

::

   SIGNOFF OPEN zpr (not signed off): 29 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS zpr_group: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The mutant check of the top was first run alone with 1.6d, to try the
pending item again. The draw and the verdict are those of run 41: 25 of 30,
with survivors 5, 6, 9, 14 and 21. The check still runs each survivor's proof
under a CPU limit of 20 s, so survivor 5 stays unproved there, and the item
stays pending with its 'tool:' reason.

.. list-table::
   :header-rows: 1

   * - Figure, zpr
     - Run 41 (slow view at FF)
     - Run 43 (fast view at FF)
   * - setup slack, func SS
     - +105.8 ps
     - +103.7 ps
   * - hold slack, FF
     - +9.9 ps
     - +10.4 ps
   * - setup slack, shift SS
     - +227.1 ps
     - +192.8 ps
   * - IR drop, VSS
     - 0.94%
     - 0.94%
   * - worst clock slew, TT
     - 22.9 ps
     - 24.2 ps
   * - spine cell area
     - 6,162.1 um2
     - 6,083.1 um2
   * - hold slack of the top's own views session, SS
     - -2.6 ps
     - +11.2 ps

Flat timing across both levels (``make flat-timing``) passes on the new top
with each partition's SPEF:

.. list-table::
   :header-rows: 1

   * - Flat figure
     - Run 36
     - Run 43
   * - func setup, SS
     - +40.7 ps
     - +40.7 ps
   * - func hold, FF
     - +9.6 ps
     - +10.6 ps
   * - read pipeline, 64 pairs, SS / FF
     - +47.3 / +24.4 ps
     - +59.6 / +34.2 ps
   * - clock latency and skew, ``clk``, SS
     - 311 to 425 ps, 114 ps
     - 310 to 424 ps, 115 ps

The scan shift simulation passes on all 59 chains of the top, and the SLVT
share of the top's final netlist is 2.5% of 40,678 cells. The sign-off
figures file was renewed from a run of the top's placement, routing, slack,
power and size checks with ``--record``.
