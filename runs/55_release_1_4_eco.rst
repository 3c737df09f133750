Run 55: release 1.4, the ECO's recorded whole run and its checks on the ECO's database
======================================================================================

The release 1.4 ECO of record 54 (the same base, fragment, mapping and
layout; nothing was laid out again) was signed off in the working folder
with ``--record``, and every own check and the hand-off were run on its
database. The base is release 1.3's layout (run 51, found equal to run 53's
in record 53).

::

   make signoff-zpr_eco SIGNOFF_FLAGS=--record          # signoff run signoff/zpr_eco.toml -j 6 --record
   make eco-tree-balance eco-views                      # 4 threads
   make eco-clock-insertion eco-view-arcs eco-handoff-sdc eco-sdc-readback
   make eco-spare-table bench-seeds-zpr_eco
   make port-budgets handoff

Flat timing and the budgets on the ECO's database are those of ``make
eco-flat-timing`` in record 54, on the same database; they were not run
again here.

Rerouted nets
-------------

The ECO stage's comparison (``build/eco/zpr/layout/reports/eco_compare.rpt``)
lists 51 nets routed again: the 17 new nets of the fragment
(``eco_cfg_block``, ``eco_cfg_locked``, ``eco_ctrl_block``,
``eco_ctrl_locked``, ``eco_error_next``, ``eco_group_busy``,
``eco_group_idle_high``, ``eco_group_idle_low``, ``eco_group_idle_mid``,
``eco_held_busy``, ``eco_held_idle_high``, ``eco_held_idle_low``,
``eco_held_idle_mid``, ``eco_idle``, ``eco_refuse_n``, ``eco_same_gate_en``,
``eco_value0``); 24 base nets that gain pins (``_0001_``, ``_0077_`` to
``_0084_``, ``_0105_`` to ``_0112_``, ``u_apb._002_``, ``u_regs._0525_``,
``u_regs._0577_``, ``u_regs._0578_``, ``u_regs._0586_``, ``u_regs._0587_``,
``u_regs._0597_``); and the nets that lose pins, the tie-low nets of the
eight clusters used (``spare_r06c0d``, ``r07c0d``, ``r07c1d``, ``r08c0``,
``r08c0d``, ``r08c1``, ``r08c1d``, ``r09c0``), ``net3723`` and
``u_regs._0599_``. The other 43,128 nets keep their pins and wiring. The
frozen check confirms that V7, M8, V8 and M9 are unchanged. Which lower
layers the rerouted nets use was counted once from the DEF by a step that
is not in the repository, and that count is not relied on.

Whole run
---------

::

   PASS  frozen       9 of 9 items passed, 182 s
   PASS  equiv        6 of 6 items passed, 219 s
   PASS  bench        16 of 16 items passed, 821 s
   PASS  coverage     3 of 3 items passed, 868 s
   PASS  mutants      2 of 2 items passed, 3081 s
   PASS  drc          3 of 3 items passed, 3161 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS zpr_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Every check passed; the verdict lines are in
``runs/excerpts/zpr_eco_signoff.txt``, and ``runs/signoff.csv`` holds the
new ``zpr_eco`` rows. Equivalence: all 100 outputs, 8,436 registers' next
states, clocks and resets and 1,648 macro inputs of the ECO's netlist
proved equal to the resynthesized patched RTL. Frozen: base layers, pins,
pin order, outline, clock tree, V7, M8, V8, M9, 0 changes each. Goals:
cells added 0, removed 0. Bench: all 12 runs, the new ``cfg_lock`` and
``cfg_lock_timing`` included. Mutants 26 of 30 and 17 of 20 (survivors 5, 9,
14, 21, as before). Coverage 99.0% of lines, 98.0% of branches.

``make bench-seeds-zpr_eco`` ran every bench run of the patched copy with
``+seed=1``, ``2`` and ``3``: 12 of 12 passed at each seed. The target was
seen to fail on a bad input: with a design file that reads the frozen RTL
under the patched bench (given through ``ECO_DESIGN``, run ``registers``
only), it stopped with ``BENCH FAIL: APB read 000 = 5a500100, expected
5a500101`` and ``bench seeds: FAIL``. That design file was made outside the
repository and is not kept.

Checks on the ECO's database
----------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (runs 51, 53)
     - ECO (run 55)
   * - top setup (SS) / hold (FF), whole run
     - +93.4 / +9.4 ps
     - +93.4 / +9.4 ps
   * - top shift setup (SS), whole run
     - +259.2 ps
     - +258.7 ps
   * - top clock skew / port skew / clock slew, whole run
     - 13.7 / 9.2 ps / 22.4 ps
     - 13.6 / 9.2 ps / 22.4 ps
   * - flat func setup (SS) / hold (FF)
     - +44.1 / +9.4 ps
     - +44.1 / +9.4 ps (run 54)
   * - flat shift setup (SS / FF)
     - +249.8 / +673.8 ps
     - +248.7 / +673.5 ps (run 54)
   * - read pipeline, 64 pairs, SS / FF
     - +164.2 / +65.6 ps
     - +164.2 / +65.6 ps (run 54)
   * - budgets, 768 figures
     - none over; least 23.9 ps (hold at FF), 56.7 ps (hold at SS)
     - none over; the same least margins, others within 0.1 ps (run 54's
       flat sessions)
   * - tree balance on the final database, partitions less spine, SS / FF
     - +4.5 / +2.3 ps
     - +4.5 / +2.3 ps (the report's figures equal)
   * - clock insertion, spine registers at SS (min / mean / max)
     - 368.3 / 372.5 / 380.1 ps
     - 368.3 / 372.6 / 380.1 ps; 6 of the table's figures move by 0.1 ps
   * - views' clock-tree arcs, largest residual
     - 0.1 ps
     - 0.1 ps, 18 arcs
   * - hand-off constraints of the top, read-back
     - 6 cases agree
     - 6 cases agree (worst func SS setup +92.3, hold +24.3 ps)
   * - views: LEF abstract
     - -
     - the same file as the base's (``make eco-views`` compares)
   * - spare table, farthest cell from a free spare
     - 16.88 um
     - 19.74 um (NOR3), PASS; 17 used spares named
   * - synthesis cells (reference) / logic cells
     - 31,191 / 31,131
     - 31,283 / 31,223 (the resynthesized patched RTL)
   * - crossings
     - 3,094
     - 3,096
   * - wire length / vias
     - 487,644 um / 482,984
     - 488,023 um / 483,226
   * - power (TT)
     - 285.40 mW
     - 285.40 mW
   * - cells added / removed / moved / resized; nets rerouted
     - -
     - 0 / 0 / 0 / 0; 51

The base's tree balance here is measured on release 1.3's final database
(``build/eco/zpr/tree_balance/base.rpt``), where the base's own report is
measured after its clock tree stage; both give +4.5 and +2.3 ps. The moves
of 0.1 ps in the insertion table and the budgets, and of 0.5 ps in the
top's shift setup, come with the rerouted nets' wiring, which the
extraction sees beside the held nets; the worst shift path in both
databases runs from ``u_apb.request_word[0]`` to
``u_regs.response_rdata[13]``, through the address decode that the
fragment taps.

Before ``make handoff``, the base's budget report was older than the
partition's SPEF for flat timing, which an earlier session had written
again from the same routed partition, and the hand-off refused it. ``make
port-budgets`` wrote the report again from the flat sessions already made
(PASS, 768 figures, none over); the flat sessions themselves were not run
again on that SPEF in the working folder. ``make handoff`` then
wrote 87 files, the ECO's top as level ``zpr_eco`` with GDS, LEF, Liberty
at three corners, netlist, SPEF, six constraint files and 22 reports.

Not run here: ``make signoff`` with the ECO's steps from a clean checkout
(records 56 and 57).
