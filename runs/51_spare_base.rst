Run 51: release 1.3 base, both levels laid out again with spare cells
=====================================================================

Both levels were laid out again from the frozen RTL with spare cells in
their base layers (the plan's section on spare cells), the partition first
and the top on its new views, in the working folder. Synthesis, the
floorplan, the power grid, scan and placement of both levels rebuilt byte
for byte as in release 1.2; the spare stage follows placement, and every
stage from the clock tree on was run again.

First build
-----------

The first build showed two faults, both in the spare flip-flops. The spare
stage tied only the pins of signal use, so every spare flip-flop's clock pin
was left open, and timing repair after the tree moved all 22 spare
flip-flops of the partition to RVT, since they have no timing paths and no
dont_touch. The stage now ties every input, clock included, and the flow
puts the spare flip-flops back on their LVT master after each repair::

   spares: 22 spare flip-flops put back on SDFHx1_ASAP7_75t_L
   spares: 0 spare flip-flops put back on SDFHx1_ASAP7_75t_L

The partition's flip-flops then measured 186.8 ps of insertion at SS and
114.7 ps at FF, against 187.2 and 115.4 ps in release 1.0, so the top's
settings were set to 187.0 and 114.7 ps before the top was laid out.

The ECO trial (record 52) then moved the top's second clusters from two
bands (155 um to the top end, and 30 to 100 um) to one band from 95 um to
the top end, and the top was laid out again.

Port budgets at FF
------------------

On that layout every whole-run check of the top passed, but the budget
report failed in two of 768 figures::

   grp_rd           out  hold       2.9     0.00     -2.9  u_group1     1  u_group1/grp_rd_addr[2]      u_xbar.request_addr[10]$_DFF_P_/D

The budget lets a partition output change as early as the mean clock
arrival at the partition's registers, but the top's hold repair at FF read
the partition's real fast view, whose clock-to-output is some 30 ps later,
so it saw no need for delay on the top's side. Release 1.2 passed with 11.1
ps of margin only because its placement left that path longer. The top's
repair at FF now reads the fast view with its port arcs held to the min
budgets (``scripts/budget_view.py --check hold``), as the slow view is held
to the max budgets for setup: clock-to-output lowered to the earliest
change that each min output budget allows, and input hold raised to what
each min input budget asks. The report then passed with 23.9 ps least
margin at FF. The top's hold delay cells rose from 584 to 1,519, most on
the paths from partition outputs to the crossbar and the pairing unit
(``u_xbar.request_addr``, ``u_xbar.grp_word``, ``u_pair.result_pixel``,
``u_pair.accept_word``) and on the top's input ports.

Whole runs
----------

::

   SIGNOFF PASS zpr_group: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL zpr (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

The top's only failure is the comparison with the figures recorded for
release 1.2 in ``runs/signoff.csv``::

   fail cell_area_um2: 6200.7, recorded as 6013.6 (within 120)
   fail setup_slack_ns: 0.093386, recorded as 0.069371 (within 0.0222)

Both moves follow from the new layout (780 spare cells and 935 more hold
cells; the setup paths of release 1.2 no longer bind). The record is renewed
by the whole runs of ``make signoff`` with ``SIGNOFF_FLAGS=--record`` (record
53). Every own step passed on the final layout: the tree balance, flat
timing, the budget report, the insertion table, the arc report, the scan
chain table, the scan shift simulation of all 59 chains, the spare table,
the SLVT share, the hand-off constraints and their read-back, the
utilization and the hand-off. A rebuild of both levels after a comment
change in the settings gave the same final DEF, GDS, netlists and views.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 50 (release 1.2)
     - Run 51 (release 1.3 base)
   * - partition setup (SS) / hold (FF)
     - +19.9 / +9.8 ps
     - +2.9 / +9.4 ps
   * - top setup (SS) / hold (FF)
     - +69.4 / +9.0 ps
     - +93.4 / +9.4 ps
   * - top shift setup (SS)
     - +203.0 ps
     - +259.2 ps
   * - flat func setup (SS) / hold (FF)
     - +53.0 / +9.0 ps
     - +44.1 / +9.4 ps
   * - read pipeline of all 64 pairs, SS / FF
     - +99.9 / +42.3 ps
     - +164.2 / +65.6 ps
   * - port budgets, 768 figures, least margin
     - 10.1 ps (hold at SS), 11.1 ps (hold at FF), 98.6 ps (setup at SS)
     - 56.7 ps (hold at SS), 23.9 ps (hold at FF), 135.6 ps (setup at SS); none over
   * - tree balance at the clock tree stage, SS / FF
     - 0.0 / -0.8 ps
     - +4.5 / +2.3 ps
   * - flat insertion, partitions less spine, SS / TT / FF
     - +2.5 / +1.7 / +1.0 ps
     - +6.4 / +4.4 / +3.8 ps
   * - clock-tree arcs, largest residual
     - 0.1 ps of 18 arcs
     - 0.1 ps of 18 arcs
   * - IR drop, partition / top
     - 0.47% / 0.93%
     - 0.42% / 0.94%
   * - SLVT share, partition / top
     - 3.3% / 2.5%
     - 3.6% / 3.5%
   * - DRC, LVS
     - clean
     - clean
   * - partition utilization at the floorplan / at the end
     - 56.1% / 60.8%
     - 56.1% / 61.2%
   * - outline goals (die area)
     - met
     - met, outlines unchanged
   * - scan chain table, scan shift simulation
     - 59 chains, 46,820 flip-flops; all flushed
     - the same table; all flushed
   * - hold delay cells, partition / top
     - 721 (35 on scan paths) / 584 (26)
     - 836 (29) / 1,519 (54)
   * - cells, partition / top
     - 26,494 / 39,818
     - 27,024 / 41,952, of which 386 / 780 spares (26,638 / 41,172 without)
   * - coverage, top
     - 99.0% / 98.0%
     - 99.0% / 98.0%
   * - mutants, partition / top
     - 28 of 30 and 19 of 20 / 26 of 30 and 17 of 20
     - the same
   * - clock slew, partition / top
     - 47.3 / 23.0 ps
     - 47.4 / 22.4 ps
   * - port register skew, partition / top
     - 18.6 / 7.0 ps
     - 19.1 / 9.2 ps
   * - cell area, partition / top; top power
     - 4,072.7 / 6,013.7 um2; 284.7 mW
     - 4,122.2 / 6,200.7 um2; 285.4 mW
   * - spare table, greatest judged distance
     - no spares
     - 17.5 um (partition), 16.9 um (top)

Why the figures moved
---------------------

The partition's setup fell from +19.9 to +2.9 ps on the ``job_data`` input
ports, whose paths hold two hold delay cells between the port and its
register. In release 1.2 timing repair had made the port register SLVT
(setup time 14.7 ps); in this layout it stayed RVT (24.6 ps), and the hold
cells ahead of it take 5 ps more. The partition's hold delay cells rose by
115, at the SRAM inputs (29), the registers that take the SRAM read data
(42), the ``job_data`` port registers (30) and the write data registers
(19). The spares legalized into sites among these cells and moved none by
more than 1.0 um, so the changes come from repair choosing differently on a
slightly different placement.

At the top, the hold repair on the partition's min budgets (above) added
delay on the paths into the crossbar and the pairing unit. It also moved
the binding setup path: the top's setup rose to +93.4 ps, while flat setup
fell to +44.1 ps (a path inside a partition, at the flat clock arrival),
and the read pipeline gained 64 ps at SS. The tree balance moved by 4.5 ps
at SS, within its 10 ps, because the trim buffers come in steps and the
placement under the spine's leaves changed. The budget margins grew because
the top now repairs every port's hold to the budget plus its margin.

Not run here: ``make signoff`` from a clean checkout (record 53).
