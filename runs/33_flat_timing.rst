Run 33: flat timing of both levels
==================================

``make flat-timing`` links the routed top of run 32 with all eight
partitions as the routed partition's netlist, reads each level's extracted
SPEF (the partition's once for each instance, by its path), and times func
and shift at SS and FF with the committed constraints. The kit has one set
of extraction rules, so the slow and the fast corner read the same SPEF.

Cause of the first failure
--------------------------

On run 31 both shift runs failed with every register behind a clock gate
unconstrained:

::

   flat: shift slow unconstrained endpoints 56264
   flat: shift slow FAIL, 1 failing items

The kit's clock gate has its clock arcs conditioned on
``(ENA) + (!ENA * SE)``, and the timer passes no edge through a gate whose
enable is held high, which shift mode does to every gate. The script now
reads a copy of the flops' library with those conditions removed, as
sign-off does, and stops if it finds none to remove. The same failure shows
that the script's check of unconstrained endpoints fails on a bad input.

Results
-------

::

   flat: func slow worst setup slack 40.7 ps, total 0.0 ps
   flat: func fast worst hold slack 10.3 ps
   flat: func slow read pipeline, 64 pairs, worst slack 40.3 ps
   flat timing: PASS

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Worst setup
     - Worst hold
     - Read pipeline, worst
     - Unconstrained
   * - func SS
     - 40.7 ps
     - 28.7 ps
     - 40.3 ps
     - 0
   * - func FF
     - 278.8 ps
     - 10.3 ps
     - 18.3 ps
     - 0
   * - shift SS
     - 203.0 ps
     - 28.7 ps
     - 40.3 ps
     - 0
   * - shift FF
     - 663.8 ps
     - 10.3 ps
     - 18.3 ps
     - 0

The worst setup path lies inside the partitions (``u_fit.final_chirp`` to
``u_fit.curvature[31]`` in ``u_group1`` and ``u_group3``), against 106.7 ps
for the top alone. The read pipeline is reported for all 64 pairs of group
and bank, in four register-to-register segments, without exceptions:

.. list-table::
   :header-rows: 1

   * - Segment (func)
     - Worst setup, SS
     - Worst hold, FF
   * - group g request register to crossbar request register
     - 470.4 ps (group 3, bank 4)
     - 18.3 ps (group 1, bank 0)
   * - crossbar request register to bank b's request register
     - 187.1 ps (group 0, bank 5)
     - 105.4 ps (group 6, bank 1)
   * - bank b's read data register to crossbar data register
     - 202.2 ps (group 6, bank 0)
     - 68.6 ps (group 4, bank 5)
   * - crossbar data register to group g's word register
     - 261.1 ps (group 7, bank 0)
     - 57.9 ps (group 5, bank 0)

Not checked here: the typical corner, and whether every pair's path exists
in the check that reports "no timed path", which has not yet been seen to
fail.
