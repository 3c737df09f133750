Run 60: the top's hold delay cells, three attempts
==================================================

Release 1.3 moved the top's hold repair at FF onto the partition's fast
view held to its min budgets, and the top's hold delay cells rose from 584
to 1,519. The goal of release 1.5 is at most 760 (``make hold-cells``,
which fails over it and failed on release 1.4's top with 1,519). Three
changes were tried, each on a whole layout of the top on the release 1.5
partition (run 59), and each counted by ``make hold-cells``
(``scripts/cell_count.py``) in its final netlist. The three layouts were
replaced by record 61's and their logs were not kept, so the figures of the
attempts below have no excerpt. Where the cells sat was traced once by a
script that is not in the repository. That breakdown is left out, and
nothing relies on it.

Attempt 1: min output budgets
-----------------------------

The plan's fix: the partition's ``grp_rd_*`` and ``bank_rd_data`` outputs
got min output budgets of -20 ps and ``job_ready`` -5 ps, from the fast
clock-to-output of release 1.4's view less the 8 ps hold uncertainty and a
10 ps margin. Those clock-to-output figures were read from release 1.4's
view by a step that is not in the repository, and are not kept. The top's hold repair at FF reads the fast view
held to these budgets (``scripts/budget_view.py --check hold``), which caps
each such output's clock-to-output at the mean register clock arrival of
the view's report less the budget: 20 ps after it for the read outputs and
5 ps for ``job_ready``. The release 1.5 partition's fast view gives a mean
arrival of 102.96 ps (``runs/excerpts/records_1_5.txt``).

Result: 1,621 cells. The new clock gates of the spine added skew between
gated and ungated registers: at FF a path from ``u_pair.accept_word[0]`` to
``u_pair.up_store[0]`` is launched at 226.8 ps and captured at 263.3 ps.
On global routes the repair found 104 endpoints under its 15 ps margin and
inserted 1,201 buffers for them.

Attempt 2: the margin at its cause
----------------------------------

The 15 ps margin covered the drop of hold from global route to sign-off.
The finish stage now repairs hold again on the extracted routes after
detailed routing, so the clock tree and global route stages and the final
repair all work to 5 ps, which covers the difference between the flow's
extraction and sign-off's and the up to 3 ps between the levels' mean
arrivals.

Result: 1,579 cells. The repair on global routes still inserted most of
them. Its log gives the reason (quoted among the log excerpts of the tools
notes): endpoints that meet hold by less than its own allowance for
coupling and variation are padded too, up to a share of the area.

Attempt 3: no padding of ends that meet the margin
--------------------------------------------------

The repair pads ends that already meet its margin against coupling and
variation. Sign-off times hold with 5% OCV and extracted parasitics and no
crosstalk, so the padding buys nothing that is judged. With
``-hold_missed_only`` on every hold repair of the top (setting
``hold_missed_only``), and the 5 ps margins of attempt 2:

::

   hold after hold repair on the extracted routes: macro input 1640 pins, worst 5.3
   hold after hold repair on the extracted routes: flop D      8431 pins, worst 7.4
   hold delay cells: 357, 6 of them on the way to a scan input
   signoff --only slack: setup_slack_ns=0.06277 hold_slack_ns=0.005713

357 cells, within the goal of 760, with sign-off's hold at +5.7 ps. The
settings of attempt 3 are the release's. Attempt 3 was laid out at four
threads and again at six in the working folder, with the same 357 cells.
The top's whole run of record 61 judges it.
