First synthesis and the lane count
==================================

The first synthesis of both levels counted cells by unit, at the slow corner
with LVT first and every register kept. The requirements accept six to eight
lanes, set from this synthesis to come nearest 25,000 cells a partition.

.. list-table:: Partition cells by lane count (first RTL)
   :header-rows: 1

   * - ``LANES``
     - Cells
   * - 6
     - 24,621
   * - 7
     - 27,651
   * - 8
     - 29,977

``LANES`` stays at 6. The seven- and eight-lane counts were made on copies of
the package outside the repository. After the lane product was split across
the two loop stages and the fit unit kept only the peak and its neighbours,
the partition synthesizes to 24,368 cells: six lanes of about 1,980 cells, the
fit unit 9,095, the coefficient generator 1,244 and the rest under 500 each.

The spine came out at 33,139 cells against the plan's estimate of 14,000:

.. code-block:: text

   u_pair        13685 cells   3659 registers
   u_dispatch     8958 cells   2226 registers
   u_xbar         3336 cells    865 registers
   u_ingest       2609 cells   1072 registers
   u_regs         2175 cells    528 registers

Most of it is storage that the specification asks for: the pairing unit's
per-channel result store and its two-pixel queue, the dispatcher's peak bins
and ready order, and the crossbar's pipeline registers. The estimate is
corrected, and the count stays inside the top's size limit of 28,000 cells
with its allowance of 1.5. The whole design holds
8 x 24,368 + 33,139 = 228,083 cells.

The spine's 8,353 ``clk`` flip-flops do not fit six scan chains of 1,000, as
the plan had it, so the spine has ten, and the top 59 scan chains in all.

Synthesis reported worst slack of -134.9 ps in the partition (the lane
product stage, unbuffered select nets of fanout 35 to 41) and -79.9 ps in the
spine, before any layout repair. Placement, below, resolves both.
