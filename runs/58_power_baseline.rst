Run 58: power baseline of release 1.4
=====================================

Release 1.5 takes back power and area, so the power was measured before any
change, on release 1.4's layout: the partition of run 53 and the top after
the ECO of run 55. The figure judged is the sign-off command's power check
(final netlist with its parasitics, the bench's workload ``test=workload``
at 1.111 ns, corner TT). Its ``power_mw`` counts each SRAM at its Liberty
power plus the specification's 3 mW, and at the top each partition at its
own run's figure, eight times. The logic's power of a level is therefore
``power_mw`` less ``macro_power_mw``.

The project's power report (``scripts/power_report.py``, ``make
power-report``) sums the command's per-instance table by unit and by class,
and was run on the release 1.4 runs without running the command again::

   make power-report POWER_RUN_zpr_group=RELEASE14/signoff/zpr_group \
     POWER_NETLIST_zpr_group=RELEASE14/zpr_group/layout/final.v \
     POWER_RUN_zpr=RELEASE14/signoff/zpr_eco POWER_NETLIST_zpr=RELEASE14/eco/zpr/layout/final.v

``RELEASE14`` stands for the build folder of runs 53 and 55. Both reports add up to the judged figure within 0.000001 mW, and every
instance landed in a unit. The tables are in
``runs/excerpts/power_baseline_zpr_group.txt`` and ``power_baseline_zpr.txt``.

.. list-table::
   :header-rows: 1

   * - Level
     - ``power_mw``
     - ``macro_power_mw``
     - Logic
     - Goal of release 1.5 (10% less)
   * - ``zpr_group``
     - 34.441
     - 22.212 (4 SRAMs at 2.553 + 3)
     - 12.229
     - 11.006
   * - ``zpr``
     - 285.404
     - 275.528 (8 partitions at 34.441)
     - 9.875
     - 8.888

Where the power goes
--------------------

In the partition, the lanes take 8.72 mW, of which 4.03 mW is their
recursion's combinational logic, 2.05 mW their registers' clock pins, 1.27
mW the tree below their gates and 1.37 mW the rest of their registers. The
fit unit takes 2.09 mW, and only 0.09 mW of it is data: 1.25 mW is clock
pins and 0.74 mW tree, because its unit gate opens for the whole fit and its
2,113 registers, most of them the snapshot of the lanes' states, hold on
nearly every cycle. Fetch, group control and bank logic spend 0.59 mW on
clock pins. Hold delay cells draw 0.015 mW, and leakage 0.015 mW.

In the spine, the dispatcher takes 3.15 mW, of which 3.14 mW is clock pins
(2.36) and tree (0.78): its 2,226 registers are clocked every cycle and
almost never change. The top tree takes 1.91 mW (19%), the crossbar 2.41
mW (1.06 mW combinational, 0.95 mW clock pins), the pairing unit 1.10 mW and
the registers block 0.73 mW, nearly all clock pins again. The top's 1,519
hold delay cells draw 0.029 mW.

Levers that follow from this:

- clock gating of register groups with a common enable, in the fit unit,
  the lanes, fetch and group control, and in the dispatcher, the registers,
  the crossbar and the pairing unit (the largest shares);
- the top's hold repair and the Vt and size recovery, which give back cell
  area and cell count rather than power (hold cells and leakage are under
  0.1 mW at either level).

Seen to fail
------------

The report was run on six bad inputs, made by hand from the partition's
table and run folder and not kept, and make returned non-zero each time: an
instance renamed so that no rule places it ("no unit for instance
unused_inverter"), a row removed ("1 instances of
the netlist are not in the table"), an internal power set to 0 ("the
classes sum to 34.4357 mW against power_mw 34.4410 mW"), a column cut
("missing column total_w"), an unreadable line and an empty run folder.

SS corner
---------

The configurations name the power corner through the variable
``power_corner`` (TT). ``signoff run signoff/zpr_group.toml --only power -D
power_corner=SS`` was run once on the same partition, but its report was
not kept as an excerpt, so its figures are not given here and nothing
relies on them. Release 1.5's power at SS comes from ``make
power-ss-zpr_group`` and ``power-ss-zpr`` (record 62). The SRAM view is
typical only, so its share is an estimate at either corner.

Not run
-------

The top's SS figure on release 1.4 was not made.
