Integration notes
=================

This note is for you if you place Tremolite-ZPR in the SoC. It lists what the
block expects from its neighbours and what the hand-off views contain. The
behaviour at the ports is specified in the interface document
(Tremolite-ZPR interface and behaviour).

Neighbours
----------

.. list-table::
   :header-rows: 1

   * - Interface
     - Neighbour
     - What the block expects
   * - ``smp_*``
     - ADC interface, adjacent to the spine's bottom end
     - one sample per channel and cycle at most; the pixel number on
       ``smp_pixel`` with the first sample of each pixel, numbered as the
       upstream FFT numbers its descriptors; at least 16 idle cycles between
       pixels of a channel
   * - ``cpk_*``
     - upstream FFT
     - one descriptor ending every pixel, also a pixel without peaks; all
       descriptors of a pixel within 1,400 cycles of its last sample for
       full load without drops
   * - ``pts_*``
     - point packer, across the die
     - ``pts_ready`` may be held low for any time; records then wait in the
       block and samples keep being written until both buffers of a channel
       are held
   * - ``apb_*``
     - APB interconnect on ``pclk``
     - APB3 with wait states; an access while the core is in reset ends with
       PSLVERR
   * - ``scan_*``
     - test controller
     - ``scan_mode`` and ``scan_en`` low in functional mode; 59 chains, none
       longer than 1,000 flip-flops

Clocks and resets
-----------------

``clk`` and ``pclk`` are asynchronous to each other. The block's port budgets
count from the mean arrival of each clock at the block's own registers, so the
chip's clock tree must balance the block's clock pin with the registers of the
ADC interface, the upstream FFT and the point packer. The insertion delay
inside the block is reported in the timing views.

Hold ``rst_n`` low for at least 50 ns and ``presetn`` for at least 40 ns.
Either reset may be asserted alone at any time. Both are synchronized inside
the block for assertion and release, so the handshake outputs change only at
clock edges.

Placement and power
-------------------

The block is a hard macro with its ports on M5 and M7 at the two ends of the
spine. It uses M1 to M7 for signals and M8 and M9 for its supply straps. Feed
VDD and VSS from micro-bumps on M9 at a 50 um pitch for each rail, VDD and VSS
offset by 25 um. The block's grid is designed for a static drop within 3%
with this feed. The README gives the measured figure and the run that made
it.

Hand-off views
--------------

``make handoff`` writes the views of each level under ``build/handoff/``, in a
folder for ``zpr`` and one for ``zpr_group``. Each holds the GDS (the top's is
merged with the partitions'), the LEF abstract, Liberty at the slow, typical
and fast corners, the final netlist, the SPEF and the constraint files. The kit
has one set of extraction rules, so one SPEF serves every corner. The
constraints select their mode from ``SIGNOFF_MODE`` (``func`` or ``shift``).
The port budgets are the input and output delays of the top's and the
partition's port constraints.

The top's folder also holds ``reports/``: the flat timing reports of both
levels for each mode at SS and FF (summary with clock latency and skew, the
read pipeline of every group and bank pair, and the worst setup and hold
paths), and the bank read latency table from the bench's latency run. The
flat reports are the last ones that ``make flat-timing`` wrote, and
``make handoff`` refuses any that is older than the top's netlist or
parasitics.
``MANIFEST`` lists every file with its SHA-256 hash and the commit it was
built from. The SRAM timing view is typical only, so the Liberty figures that
include SRAM paths are estimates.
