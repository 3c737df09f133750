Run 54: release 1.4 ECO, first whole run on the release 1.3 layout
==================================================================

The release 1.4 change was made as a metal-only ECO on the release 1.3 top
layout in the working folder (layout of run 51, found equal to run 53's in
record 53), and the ECO's own configuration ran whole once. This is work
towards release 1.4, not a release.

::

   make eco ECO_FRAGMENT=eco/release_1_4.frag    # build/eco/zpr, from build/zpr/layout/final.*
   make eco-synth                                # the patched copy, resynthesized
   signoff run signoff/zpr_eco.toml -j 6 --out build/signoff/zpr_eco

The layout stage mapped the 17 gates as in trial 4 of record 52 (the same
base and mapping), rerouted 51 nets, held the other 43,128 unchanged, and
its router check and antenna check found nothing. The patched copy
(``make eco-source``) holds the RTL and bench change of
``eco/release_1_4.patch``; its synthesis has 31,291 cells against the
base's 31,199.

The whole run::

   PASS  frozen       9 of 9 items passed, 196 s
   PASS  bench        16 of 16 items passed, 319 s
   PASS  equiv        6 of 6 items passed, 345 s
   PASS  slack        36 of 36 items passed, 457 s
   PASS  coverage     3 of 3 items passed, 770 s
   PASS  mutants      2 of 2 items passed, 2884 s
   PASS  drc          3 of 3 items passed, 2987 s
   PASS  goals        5 of 5 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for zpr_eco: run once with --record, and commit it
   SIGNOFF FAIL zpr_eco (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, faults

Every check but the record passed. The equivalence check proved the ECO's
netlist equal to the resynthesized patched RTL, the frozen check found no
change in the base layers, pins, pin order, outline, clock tree or supply
layers (``cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0
nets_rerouted=51``), and the goals of no cell added and none removed hold.
The bench ran all 12 runs on the patched RTL, the two new ones included.
Mutants: 26 of 30 and 17 of 20, with the survivors of release 1.2 (5, 9,
14, 21). Coverage 99.0% of lines and 98.0% of branches. Setup +93.4 ps and
hold +9.4 ps (FF), as the base's within 0.1 ps, IR drop 0.94%, DRC clean.
The whole run's log is excerpted in ``runs/excerpts/zpr_eco_signoff.txt``.

The record check fails because ``runs/signoff.csv`` has no row for the
ECO's configuration yet. A whole run with ``--record`` writes it; that run,
and ``make signoff`` with the ECO's steps, were not made in this session.

Flat timing across both levels and the budgets in all eight contexts were
then made on the ECO's database (``make eco-flat-timing``: the ECO's SPEF
beside the partition's), since a metal-only change can add no hold cell::

   flat: func slow worst setup slack 44.1 ps, total 0.0 ps
   flat: func fast worst hold slack 9.4 ps
   flat: func slow read pipeline, 64 pairs, worst slack 164.2 ps
   flat: func fast read pipeline, 64 pairs, worst slack 65.6 ps
   flat: shift slow worst setup slack 248.7 ps, total 0.0 ps
   port budgets: PASS, 768 figures in 4 of 4 reports, 0 over budget, 0 problems

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (run 53)
     - ECO (run 54)
   * - flat func setup (SS) / hold (FF)
     - +44.1 / +9.4 ps
     - +44.1 / +9.4 ps
   * - flat shift setup (SS / FF)
     - +249.8 / +673.8 ps
     - +248.7 / +673.5 ps
   * - read pipeline, SS / FF
     - +164.2 / +65.6 ps
     - +164.2 / +65.6 ps
   * - budgets, least margin
     - 56.7 ps (hold at SS), 23.9 ps (hold at FF)
     - the same; none over
   * - top setup (SS) / hold (FF), whole run
     - +93.4 / +9.4 ps
     - +93.4 / +9.4 ps
   * - cells added / removed / moved; nets rerouted
     - -
     - 0 / 0 / 0; 51

Only the shift setup moved, by 1.1 ps, on its worst path in both layouts,
from ``u_apb.request_word[0]`` to ``u_regs.response_rdata[13]``: the
fragment taps three gates of that address decode (not ``CTRL``, not
``CFG``, not ``ID``), which adds their load to it. Not run on the ECO's database yet: the tree balance and
insertion table, the hand-off constraints and their read-back, and ``make
handoff`` with the ECO's netlist, SPEF and GDS. ``make signoff`` does not
build the ECO yet.
