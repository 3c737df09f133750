Run 46: partition port budgets in all eight contexts, final whole runs
=====================================================================

The partition's ports were budgeted once, with 45% of the period (500 ps at
900 MHz) for the outside, from an estimate of 350 ps for the crossbar path.
The new budget report (``make port-budgets``, from each flat timing session)
reads the spine's side of every partition pin in each of the eight placed
contexts. For an input it is the latest arrival at the pin less the mean
clock arrival M of that partition's registers in that context; for an output
it is the period plus M less the latest time at which the top can take the
data. Setup is read at SS and hold at FF, in both modes.

First reading
-------------

On the layout of run 43, 105 of 768 figures were over budget. The worst
contexts at SS in ``func``:

.. list-table::
   :header-rows: 1

   * - Port group
     - Worst context
     - Budget
   * - ``job_ready``
     - 782.7 ps (``u_group3``)
     - 500 ps
   * - ``bank_rd_valid``, ``bank_rd_sel``, ``bank_rd_addr``
     - 772.9 ps (``u_group3``)
     - 500 ps
   * - ``job_valid``, ``job_data``
     - 745.3 ps (``u_group3``)
     - 500 ps
   * - ``bank_rd_data``
     - 685.4 ps (``u_group3``)
     - 500 ps
   * - ``res_valid``, ``res_data``
     - 604.3 ps (``u_group0``)
     - 500 ps
   * - ``scan_in``, ``scan_out``
     - 801.3 ps
     - 444 ps

The results also needed 18.7 ps of hold past M at SS, where the budget gave
none. Flat timing still passed, because the partition's side of each port is
only a register and a short wire, so the spine could spend what the partition
left. The scan ports failed by construction: the top gives its own scan ports
40% of the period, and the partition's chains reach them through the top's
wiring.

Budgets
-------

The first new budgets gave each group the share that covered its worst
context by about 50 ps (commit f12cb22). Once the partition was laid out to
them, the spine's side moved: where the partition now left less time, the
top's repair had less to do, and the returned words went from 527 ps to
621 ps against 611 ps. A partition scan input also arrived 3.8 ps before M at
FF::

   port budgets: func slow FAIL, 192 checks, 1 over budget, 0 problems, least margin -9.7 ps (u_group7 grp_word setup)
   port budgets: func fast FAIL, 192 checks, 1 over budget, 0 problems, least margin -3.8 ps (u_group3 scan_in hold)

The second set (commit ad13eb9) gives group reads and returned words 70% and
takes scan inputs up to 10 ps early. The plan gives the table of shares.

The third reading (commit ad13eb9) failed again, now on ``job_ready`` at
837.6 ps against 833 ps. Each new budget moved the figures, because the top's
repair only holds each whole path to the period. Where the partition's side
got shorter, the top's side grew into the time left, by 12 to 95 ps between
layouts (``cfg_*`` from 604 to 733 ps, the partition scan outputs from 800
to 846 ps once the top's own scan ports got 30%). Widening shares alone
cannot close this: the top's side can always grow to what the partition
leaves.

Fix by class
------------

The top's placement and repair now read, at the slow corner, the partition's
routed view with every budgeted port held to its budget
(``scripts/budget_view.py``). Each input's setup arcs are raised to at least
the period less the setup uncertainty, the partition's mean register arrival
and the input's budget, and each output's clock-to-output arcs to at least
the mean arrival plus the period less the output's budget. The top therefore
sees the partition use its whole share and keeps its own side of every port
within budget. The partition's views session now reports the mean register
arrival (183.6 ps at SS), and the budgets are read from the partition's
constraints as the timer would read them. The fast view, used for hold
repair, sign-off and the top's own views stay as written. With the budget
view the report passed in all four sessions, least margin 17.1 ps. That
layout had also given the top's own scan ports 30% of the period, which the
top's timing sign-off refused, since the locked limits fix them at 4 ns in
shift::

   fail input_delay/shift: scan_in[0], scan_in[10], scan_in[11] and 56 more: [0, 3] ns against the mean clock arrival at SS (min at most 0, max at least 4)

They went back to 40% (commit 78aecf5), and the budget view now holds the
top's scan wiring to what the partition's 75% leaves. Budgets, from the
partition's constraints of commit 26d246d and later:

.. list-table::
   :header-rows: 1

   * - Port group
     - Share
     - ``func``
     - ``shift``
   * - ``job_ready``
     - 82%
     - 911 ps
     - 8,200 ps
   * - ``job_valid``, ``job_data``
     - 77%
     - 855 ps
     - 7,700 ps
   * - ``bank_rd_valid``, ``bank_rd_sel``, ``bank_rd_addr``, ``scan_in``, ``scan_out``
     - 75%
     - 833 ps
     - 7,500 ps
   * - ``bank_rd_data``, ``res_valid``, ``res_data``, ``grp_rd_*``, ``grp_word*``, ``cfg_*``, ``rst_n``
     - 70%
     - 778 ps
     - 7,000 ps
   * - ``bank_wr_*``, ``res_ready``
     - 55%
     - 611 ps
     - 5,500 ps

Final layout
------------

Two more faults showed on the way and were fixed at their cause:

- The partition's whole run failed the clock slew limit at TT, 61.6 ps
  against 60 ps at ``u_fetch.step[2]``, because the clock tree stage had hung
  two SRAM clock pins on the same register leaf. Each memory now takes the
  nearest leaf that carries no memory yet (commit 3426a83). Clock sign-off
  of the partition passes again.
- Flat timing read -0.2 ps, then -1.9 ps, of hold at FF from ``smp_pixel``
  and ``smp_data`` into the ingest. Flat timing counts the top's port budgets
  from the mean arrival of both levels' registers, which sat 17 ps earlier at
  FF than the spine's own mean that the top's repair and sign-off use. The
  top's hold margins are now 25 ps for functional paths and 12 ps for the
  paths into the scan inputs (commit 1060b13).

The partition and the top were rebuilt at commit 1060b13, with the top's
timing sign-off, flat timing with the budget report, and the project's
checks run on that layout in the working folder:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 43 layout
     - Run 46 layout
   * - port budget figures over budget (of 768)
     - 105
     - 0, least margin 11.9 ps (FF, ``u_group3`` scan input hold), 23.8 ps at SS
   * - partition timing sign-off, setup / hold
     - +45.2 / +12.9 ps
     - +19.9 / +9.8 ps
   * - top timing sign-off, setup / hold
     - +103.7 / +10.4 ps
     - +83.6 / +13.0 ps
   * - flat, func setup SS / hold FF
     - +40.7 / +10.6 ps
     - +53.0 / +7.7 ps
   * - flat read pipeline, SS / FF
     - +59.6 / +34.2 ps
     - +116.0 / +44.2 ps
   * - hold delay cells, partition / top (on scan paths)
     - 2,516 (1,928) / 1,373 (781)
     - 721 (35) / 855 (62)
   * - SLVT share, partition / top
     - 4.3% / 2.5%
     - 3.3% / 3.8%
   * - floorplan utilization of the partition core
     - 56.0%
     - 56.1%

The partition's setup slack is lower because its port paths now have the
narrower inside share that the budgets leave. The scan shift simulation
passed on all 59 chains. The whole sign-off runs of this layout are those of
run 47, ``make signoff`` from a clean checkout of commit 1060b13.

The synthesis now sees the new port budgets, so the partition's synthesized
cell area moved from 3,591.9 to 3,600.1 um2 and the frozen core holds it at
56.1%, within the floorplan check's 0.5 points of 56%.
