Run 61: release 1.5, both whole runs and every own check, before and after
==========================================================================

Both levels of release 1.5 were laid out in the working folder (the
partition of record 59, the top with the settings of record 60's third
attempt and every input's first buffer kept; layout commit 3ce8822) and
signed off with ``--record``, the partition first::

   make gds-zpr_group views-zpr_group            # 8 layout threads
   make signoff-zpr_group SIGNOFF_FLAGS=--record SIGNOFF_THREADS=6
   make gds-zpr views-zpr                        # 6 top threads
   make signoff-zpr SIGNOFF_FLAGS=--record TOP_SIGNOFF_THREADS=10
   make tree-balance flat-timing port-budgets clock-insertion view-arcs scan-table \
     scan-sim spare-table slvt-zpr_group slvt-zpr hold-cells utilization \
     handoff-sdc sdc-readback bench-seeds latency-table power-report

::

   SIGNOFF PASS zpr_group: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS zpr: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS  goals        4 of 4 items passed      (partition)
   PASS  goals        5 of 5 items passed      (top)

The verdict lines are in ``runs/excerpts/zpr_group_signoff_1_5.txt`` and
``zpr_signoff_1_5.txt``, the power reports in
``power_release_1_5_zpr_group.txt`` and ``power_release_1_5_zpr.txt``. The
other lines of this build that the tables below cite (slew, shift setup,
insertion, hold cells, overflow, and the layouts' SHA-256 as the whole runs
read them) are in ``runs/excerpts/records_1_5.txt``, each with the command
that printed it.

A first whole run of the top failed one item, which the repair on global
routes had caused by taking out the port buffer of ``cpk_valid``::

   FAIL  electrical   12 of 13 items passed
         fail port_buffers: 1 ports meet logic with no buffer or pad between: cpk_valid

The ports stage now gives every input's first buffer dont_touch, and the
top was laid out again from that stage (352 hold cells against 357).

Goals
-----

.. list-table::
   :header-rows: 1

   * - Goal
     - Release 1.4
     - Release 1.5
     - Bound
   * - partition logic power, TT
     - 12.229 mW (record 58)
     - 9.788 mW (-20.0%)
     - at most 11.006 mW
   * - top logic power, TT
     - 9.875 mW (record 58)
     - 5.948 mW (-39.8%)
     - at most 8.888 mW
   * - partition cell area
     - 4,122.2 um2
     - 3,915.3 um2
     - at most 4,122.2 um2
   * - top cell area
     - 6,200.7 um2
     - 5,726.3 um2
     - at most 6,200.7 um2
   * - top hold delay cells
     - 1,519
     - 352
     - at most 760
   * - partition setup
     - +2.9 ps
     - +22.4 ps
     - at least +10 ps

Where the top's logic power went: the dispatcher 3.148 to 1.357 mW, the
top tree 1.912 to 1.204 mW, the crossbar 2.406 to 1.703 mW, the registers
0.732 to 0.122 mW, the pairing unit 1.096 to 0.920 mW; the ingest rose from
0.574 to 0.640 mW (its registers were not gated, and the tree above them
changed). The SRAMs' and partitions' shares: 22.212 mW of the partition's
32.000 mW, and 255.999 mW (eight partitions at 32.000) of the top's 261.948
mW.

Before and after
----------------

Release 1.4's base layout is release 1.3's of record 51, which run 53
rebuilt and whose own steps it ran again with the same reports, and its top
is the ECO of records 54 and 55. A release 1.4 figure is record 51's unless
its cell names another source. The partition's insertion, the top's port
driver and the slew at the top's clock pin stand only in the tables of the
integration notes at commit 0ef8710 (tag ``v1.4``), which ``make
clock-insertion`` and ``make view-arcs`` generated from run 51's layout.

.. list-table::
   :header-rows: 1
   :widths: 24 22 22 32

   * - Figure
     - Release 1.4
     - Release 1.5
     - Reason for the move
   * - partition setup / hold (FF)
     - +2.9 / +9.4 ps
     - +22.4 / +7.9 ps
     - job port registers on SLVT from the plan and setup repair aimed at
       20 ps; hold: recovery changed 1,409 cells after the last hold repair
   * - top setup / hold (FF)
     - +93.4 / +9.4 ps
     - +52.8 / +7.3 ps
     - recovery gives the slack beyond its 15 ps margin to power; hold
       repaired to 5 ps with no padding (record 60)
   * - top shift setup, partition shift setup
     - +259.2 ps (+258.7 ps after the ECO, record 55); the partition's is
       in no record
     - +221.0 ps, +1.67 ns
     - recovery after routing; not analysed further
   * - flat setup (SS) / hold (FF)
     - +44.1 / +9.4 ps
     - +12.5 / +8.0 ps
     - the worst setup path is a lane's multiplier inside ``u_group4``,
       timed with the top's tree; the partition alone gives +22.4 ps, and
       recovery left its paths near its 12 ps margin
   * - read pipeline, all 64 pairs, SS / FF
     - +164.2 / +65.6 ps
     - +128.6 / +49.0 ps
     - recovery takes setup slack beyond its margin; at FF the top's hold
       repair now stops at 5 ps
   * - budgets, 768 figures in 8 contexts
     - none over; least 56.7 (hold SS), 23.9 (hold FF), 135.6 ps (setup)
     - none over; least 29.4 (hold SS, ``scan_in``), 16.6 (hold FF,
       ``bank_wr`` into ``u_group5``), 90.0 ps (setup, ``scan_in``)
     - the top's hold margin went from 15 to 5 ps and recovery took setup
       slack; every figure is within its budget
   * - tree balance at the clock tree stage, SS / FF
     - +4.5 / +2.3 ps
     - +0.5 / -0.4 ps
     - the tree built on the new partition's measured insertion (170.0 /
       104.3 ps)
   * - flat balance, partitions less spine, SS / TT / FF
     - +6.4 / +4.4 / +3.8 ps
     - +6.5 / +5.1 / +4.0 ps
     - within 10 ps at every corner
   * - views' clock-tree arcs
     - 18 arcs, residual 0.1 ps
     - 18 arcs, residual 0.1 ps; settings figures 170.0 / 104.3 ps against
       170.2 / 104.4 ps measured
     - none
   * - static IR drop, partition / top
     - 0.42% / 0.94%
     - 0.47% / 0.91%
     - not analysed; both within their shares of the 3%
   * - SLVT share, partition / top
     - 3.6% / 3.5%
     - 3.0% / 4.2%
     - recovery moves cells to higher thresholds, and the top's repairs
       ran with other margins; not analysed further, far under 32%
   * - DRC, LVS
     - clean
     - clean
     - none
   * - floorplan utilization, partition
     - 56.1%
     - 56.0%
     - outline derived again at 56% (record 59)
   * - die area, partition / top
     - 11,925.3 / 118,022.6 um2 (record 45; outlines unchanged in record 51)
     - 11,651.5 / 115,497.9 um2
     - the same; goals at most 11,930 and 118,030 um2 met
   * - scan chains, scan shift simulation
     - 59 chains, longest 836 (record 45; the same table in record 51);
       every chain flushed
     - 59 chains, 46,820 flip-flops, longest 836; every chain flushed, 30
       clock gates in the partition and 229 in the spine on ``scan_en``
     - the new gates; the chain table is made again
   * - coverage, lines / branches
     - 99.0 / 98.0% (top), 99.4 / 98.0% (partition, record 50; its RTL is
       unchanged in release 1.4)
     - 98.9 / 97.7% (top), 99.2 / 97.6% (partition)
     - the RTL changed; above 90%
   * - mutants
     - top 26/30, 17/20 (record 55); partition 28/30, 19/20
     - top 27/30, 17/20; partition 28/30, 19/20
     - the draw follows the RTL; survivors now 5, 14 and 32 at the top
   * - read latency, sustained rate, 100 MS/s, turnaround, ``cfg_lock``
     - 8 cycles for all 64 pairs; 513 cycles a pair; 576, none dropped;
       all pass (record 55 and its excerpt ``zpr_eco_signoff.txt``)
     - the same; every bench run passes at seeds 1 to 3 at both levels
     - none
   * - hold delay cells, partition / top
     - 836 / 1,519
     - 717 / 352
     - record 60 for the top; the partition's repair is unchanged, and
       its count fell with the new RTL and outline (not analysed further)
   * - synthesized cells, partition / top
     - 24,346 (record 59) / 31,283 (record 55)
     - 22,651 / 26,452
     - hold multiplexers behind the new gates dropped
   * - placed cells with and without spares, partition / top
     - 27,024 and 26,638 / 41,952 and 41,172
     - 25,018 and 24,613 / 35,630 and 34,880
     - fewer logic and hold cells; spares 405 and 750
   * - clock insertion at SS
     - partition registers 205.3 to 229.1 ps from its pin; spine 368.3 to
       380.1 ps (also record 55); top port driver 17.5 ps, slew at the
       top's clock pin 43.2 ps (tables at 0ef8710)
     - partition registers 188.6 to 214.3 ps; spine 385.9 to 408.0 ps;
       top port driver 27.4 ps, slew 64.3 ps
     - the partition's tree is shallower behind its gates; the move of the
       top's port driver was not looked into
   * - worst clock slew (sign-off, TT)
     - 22.4 ps (top), 47.4 ps (partition)
     - 26.7 ps (top), 57.8 ps (partition)
     - the partition's worst pin is ``u_bank.output_select[1]`` (CLK, on
       net ``clknet_leaf_13_clk``), the top's ``u_dispatch.up_bin[354]``;
       why the slew rose was not analysed; within the 60 ps limit
   * - global route overflow after the repair on global routes, partition
       / top
     - in no record
     - none / 8 tracks on 8 gcell edges, each one track over (1 on 1
       before the repair)
     - not analysed

Not run here
------------

``make handoff`` ran in the clean checkout of record 62, not here. The
reasons in the last column are readings of the reports, not separate
experiments, except where a record is named.
