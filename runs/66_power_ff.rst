Run 66: power of both levels at TT, SS and FF
=============================================

Release 1.5 measured power at TT and SS only, and the top counted each
partition at its whole run's TT figure at either corner. This run adds FF,
the corner of the highest power, and counts the partitions at their own
figure of each corner. The layouts are release 1.5's (run 61), and nothing
was laid out again.

The power check ran at each corner into its own folder under
``build/signoff-power/``, three runs side by side with one thread each::

   signoff run signoff/zpr_group.toml --only power -D power_corner=FF -j 1 \
     --out build/signoff-power/zpr_group_ff
   make power-runs-zpr THREADS=4

The partition's three runs (TT, SS, FF) took 17.4 minutes side by side.
``make power-runs-zpr`` ran the top's three and wrote their reports in 10.8
minutes. ``make
power-reports-zpr_group`` wrote the partition's reports, and ``make
power-activity`` the unit activity. The command accepts ``FF`` as the power
corner: its power step read the kit's 15 FF Liberty files (0.77 V, 0 C),
and the SRAMs' typical view as at every corner. ``signoff validate`` does
not judge the corner's name, and passed with a made-up one too.

Figures
-------

The TT runs equal release 1.5's whole runs to the last digit (31.999905 and
261.947615 mW), and the SS runs equal release 1.5's SS runs in
``build/signoff-power-ss`` in the same way. ``Command`` is
the check's own ``power_mw``. ``Report`` is the power report's total, in
which the top counts each partition at the partition's run of the same
corner; every report passed its sums.

.. list-table:: Power in mW
   :header-rows: 1

   * - Level
     - Corner
     - Command
     - Macros (command)
     - Logic
     - Report
   * - ``zpr_group``
     - TT
     - 32.000
     - 22.212
     - 9.788
     - 32.000
   * - ``zpr_group``
     - SS
     - 30.049
     - 22.212
     - 7.838
     - 30.049
   * - ``zpr_group``
     - FF
     - 35.074
     - 22.212
     - 12.862
     - 35.074
   * - ``zpr``
     - TT
     - 261.948
     - 255.999
     - 5.948
     - 261.948
   * - ``zpr``
     - SS
     - 261.000
     - 255.999
     - 5.001
     - 245.396
   * - ``zpr``
     - FF
     - 263.674
     - 255.999
     - 7.675
     - 288.263

The block's total is the top's report: 261.948 mW at TT, 245.396 mW at SS
and 288.263 mW at FF. The top's FF report says::

   zpr_group counts with 35.0735 mW, power_mw of build/signoff-power/zpr_group_ff (corner FF)
     the sign-off command counted it with 31.9999 mW, power_mw of build/signoff/zpr_group (corner TT)
   blocks' figures less counted         24.5889  (8 x (35.0735 - 31.9999))
   sum of classes                      288.2629  (differs by -0.000000)

   By kind in mW            internal   switching     leakage       SRAMs       total
   zpr own cells              4.8991      2.7547      0.0209      0.0000      7.6747
   zpr_group, each of 8       7.1875      5.6658      0.0083     22.2119     35.0735
   whole level               62.3990     48.0812      0.0874    177.6954    288.2629

From TT to FF the whole block's internal power rose from 47.358 to 62.399
mW and its switching power from 36.757 to 48.081 mW. Leakage fell from
0.137 to 0.087 mW, because FF is characterized at 0 C, and the SRAMs stayed
at 177.695 mW, the one estimate at every corner. In the partition at FF the
lanes take 11.02 of the 12.86 mW of logic.

Unit activity
-------------

From the TT runs' activity, which is the same at every corner
(``test=workload``, 77,777.777 ns, 70,007 cycles at 1.111 ns). The register
share is the clock pin toggles of a unit's flip-flops over those of the
``clk`` port.

.. list-table::
   :header-rows: 1

   * - Unit
     - Flip-flops
     - Registers clocked
     - Main gate open
   * - lanes
     - 1,992
     - 83.6%
     - 93.7%
   * - coefficient generator
     - 147
     - 13.3%
     - 13.3%
   * - fit unit
     - 2,113
     - 5.4%
     - 57.5%
   * - fetch
     - 202
     - 74.7%
     - 46.8% (hold registers)
   * - bank logic
     - 153
     - 100.0%
     - SRAMs selected 6.6%, written 0.7%
   * - group control
     - 191
     - 49.2%
     - 0.02% to 0.05%
   * - ingest
     - 1,072
     - 28.3%
     - 11.9% a channel
   * - dispatcher
     - 2,226
     - 32.5%
     - 0.37% (descriptor, bins)
   * - crossbar
     - 865
     - 47.6%
     - 23.4% a group
   * - pairing unit
     - 3,659
     - 14.2%
     - 3.1% (engine)
   * - registers
     - 614
     - 12.4%
     - 0.6% (counters)

Seen to fail
------------

The power report failed with exit 1 when the counted run named the
partition's SS run instead of its whole run ("the classes sum to 245.3962 mW
against power_mw 261.0002 mW"), on a partition run at SS in the top's TT
report without ``--block-other-corner``, on a counted block that no ``--block`` names, and on a
partition run whose table and ``report.json`` came from different corners
("do not add up to the block's power_mw"). The unit activity failed on an
activity file without the ``clk`` port, one without a clock gate's output,
and an empty run folder.

The hand-off script, run with the Makefile's arguments into a folder under
``/tmp``, took the four FF reports and wrote 64 files. Its latency table had
to be a fresh copy, since the build folder's ``latency_table.rpt`` is older
than the top's SPEF, which ``make handoff`` mends by running its
``latency-table`` prerequisite first.

Not run
-------

``make signoff`` and ``make handoff`` were not run. The top's power run
still reads the partition's whole run, so the partition's whole run must
come before ``make power-runs-zpr``, and every power report must be written
after flat timing, since the hand-off refuses a report older than its
level's SPEF.
