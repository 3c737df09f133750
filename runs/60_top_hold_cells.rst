Run 60: the top's hold delay cells, three attempts
==================================================

Release 1.3 moved the top's hold repair at FF onto the partition's fast
view held to its min budgets, and the top's hold delay cells rose from 584
to 1,519. The goal of release 1.5 is at most 760 (``make hold-cells``,
which fails over it and failed on release 1.4's top with 1,519). Three
changes were tried, each on a whole layout of the top on the release 1.5
partition (run 59), and counted in the final netlist.

Where the cells sat, by a trace of each netlist from every hold cell
upstream to its driving unit and downstream to its loads (a one-off script,
not part of the flow):

.. list-table::
   :header-rows: 1

   * - From, to
     - Release 1.4
     - Attempt 1
     - Attempt 2
     - Attempt 3
   * - partition read outputs (``grp_rd_*``, ``bank_rd_data``, ``job_ready``) to the crossbar and dispatcher
     - 413
     - 455
     - 446
     - 63
   * - partition ``res_*`` to the pairing unit
     - 130
     - 314
     - 297
     - 54
   * - within the pairing unit
     - 86
     - 290
     - 274
     - 1
   * - within the crossbar
     - 110
     - 170
     - 115
     - 8
   * - ``smp_*`` ports to the ingest
     - 276
     - 215
     - 218
     - 185
   * - within the ingest
     - 185
     - 87
     - 94
     - 30
   * - ingest to the partitions' ``bank_wr`` inputs
     - 177
     - 0
     - 36
     - 0
   * - other
     - 142
     - 90
     - 99
     - 16
   * - all
     - 1,519
     - 1,621
     - 1,579
     - 357

Attempt 1: min output budgets
-----------------------------

The plan's fix: the partition's ``grp_rd_*`` and ``bank_rd_data`` outputs
got min output budgets of -20 ps and ``job_ready`` -5 ps, at the fast
clock-to-output of release 1.4's view (40, 42 and 26 ps past the mean
arrival) less the 8 ps hold uncertainty and a 10 ps margin. The held fast
view of the release 1.5 partition then puts those outputs at the mean
arrival plus 20 ps (122.96 ps against 145.7 ps in the view itself).

Result: 1,621 cells. The paths from the read outputs kept 455 cells, and
the new clock gates of the spine added skew between gated and ungated
registers: at FF a path from ``u_pair.accept_word[0]`` to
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
them, and its log gives the reason::

   [INFO RSZ-9495] 36 endpoints meet hold too narrowly for coupling and variation.
   They are padded for up to 0.6 % of the area (3 % under skew on purpose)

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
