Tremolite-ZPR design plan
=========================

Tremolite-ZPR refines the coarse beat-frequency peaks of eight FMCW receive
channels on a fine grid and pairs up-chirp with down-chirp peaks into points.
Eight copies of one hardened lane-group partition sit in two columns of four
on either side of a central spine. Each partition holds one channel's sample
bank and one group of Goertzel lanes. Any group can read any bank through the
spine's crossbar, so the dispatcher can give a peak pair to whichever group is
free. The behaviour at the ports and registers is specified in the interface
document (Tremolite-ZPR interface and behaviour). This document covers the
structure, the floorplan, the clocks, the power grid and test, and derives the
main sizes and margins. It describes release 1.3, whose RTL is frozen at
commit 5578c20 and whose layout, with spare cells in both levels, is built
by commit f94846a.

The block is built in ASAP7 for 900 MHz (1.111 ns) at SS, 0.63 V, 100 C. The
sample memories are the kit's ``fakeram_256x64`` (16.72 x 42 um, pins on one
long edge on M4). Its timing view is typical only, so every figure that rests
on it is an estimate, and the timing runs derate it by 10%.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Contents
   * - top (spine and integration)
     - ``zpr``
     - 1
     - ingest writer, dispatcher, crossbar, pairing unit, registers, the
       eight partitions
   * - lane-group partition
     - ``zpr_group``
     - ``u_group0`` to ``u_group7``
     - sample bank with four SRAMs, fetch, coefficient generator, ``LANES``
       lanes, fit unit, group control

Group g holds the bank of channel g. The groups are instantiated one by one,
so their instance names stay plain. ``LANES`` is set in the package only.

Units
-----

.. list-table:: Partition ``zpr_group``
   :header-rows: 1

   * - Unit
     - Module
     - Function
   * - bank
     - ``zpr_bank``
     - four SRAMs behind ``zpr_sram_256x64`` (buffers A and B, each with an
       up-chirp and a down-chirp memory), one write and one read each cycle to
       different memories
   * - fetch
     - ``zpr_fetch``
     - unpacks each returned word and drives the broadcast sample bus with one
       sample each cycle, up and down chirp in turn
   * - coefficient generator
     - ``zpr_coef``
     - iterative CORDIC that computes 2cos(w) for every lane, bin and chirp of
       the next pass and loads the lanes' shadow registers over the broadcast
       coefficient bus
   * - lanes
     - ``zpr_lane``
     - the second-order recursion for both chirps, interleaved, with a product
       stage and an add stage, so each recursion step gets exactly two cycles
   * - fit unit
     - ``zpr_fit``
     - power of every bin with one sequential multiplier, peak search,
       parabolic interpolation with a sequential divider, result register
   * - group control
     - ``zpr_group_ctrl``
     - running and queued job, slot-pair read schedule, pass sequencing, read
       latency measurement

.. list-table:: Spine
   :header-rows: 1

   * - Unit
     - Module
     - Function
   * - ingest writer
     - ``zpr_ingest``
     - pixel framing of the eight streams, buffer claim, word packing and
       bank writes
   * - dispatcher
     - ``zpr_dispatch``
     - descriptor matching, job forming, slot pairs, dispatch and buffer
       release
   * - crossbar
     - ``zpr_xbar``
     - request and data registers at mid-spine, 8:1 selects both ways
   * - pairing unit
     - ``zpr_pair``
     - per-channel pixel store, cost matrix, 24-assignment search, point
       records
   * - registers
     - ``zpr_apb``, ``zpr_regs``
     - APB slave in ``pclk``, registers and counters in ``clk``, joined by a
       four-phase request and acknowledge handshake

SRAMs, clock gates and synchronizers are used only through their wrappers
``zpr_sram_256x64``, ``zpr_clock_gate`` and ``zpr_sync`` or
``zpr_reset_sync``.

Throughput
----------

A pass reads both chirps, one sample a cycle, so it takes 2,048 cycles, and a
pair takes two passes, 4,096 cycles. Eight groups sustain one pair per 530
cycles only if each group completes a pair within 8 x 530 = 4,240 cycles,
which leaves 144 cycles a pair for everything that is not a sample.

The group spends them as follows:

* Between the two passes of a job there is no gap, because the reads for pass
  two are issued one read latency ahead and use the same slot pair.
* Between jobs the queued job's first read waits for its own slot pair at
  least eight cycles after the last up-chirp read of the running job. The gap
  in the sample stream is therefore 0 to 7 cycles.
* The queued job is accepted from the start of pass two, and its pass-one
  coefficients take 2 x ``LANES`` CORDIC runs of about 22 cycles, 264 cycles
  at six lanes, well inside the 2,048 cycles of pass two.
* The fit unit works on one job while the lanes run the next, so it adds no
  time to the pair.

So a group completes a pair every 4,096 to 4,103 cycles under full load, and
the block one pair every 512 to 513 cycles, against the limit of 530.

The double buffer sets a second bound. At 100 MS/s a pixel lasts
2,048 x 9 = 18,432 cycles. Eight synchronous channels with four jobs each give
32 jobs, or 32 x 530 = 16,960 cycles of work. A buffer is needed again one
pixel after its own pixel ends, so all of a pixel's descriptors must arrive
within 18,432 - 16,960 = 1,472 cycles of its last sample. The interface
document states 1,400 cycles, which leaves the dispatch and release
latencies as margin. The sustained rate is measured with the dispatch queue
never empty, by driving samples faster than 100 MS/s.

Bank read path
--------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Place
     - Register
   * - 0
     - group g
     - read request register, drives ``grp_rd_*``
   * - 1
     - mid-spine
     - crossbar request register
   * - 2
     - bank b
     - bank request register, drives the SRAM address
   * - 3
     - bank b
     - SRAM output register, inside the macro
   * - 4
     - bank b
     - read data register, drives ``bank_rd_data``
   * - 5
     - mid-spine
     - crossbar data register, after the 8:1 select
   * - 6
     - group g
     - word register on ``grp_word``
   * - 7
     - group g
     - broadcast sample register
   * - 8
     - lanes
     - lane input register

A request reaches the lanes as data after 8 cycles, against the limit of 11.
Every stage lies on every bank and group alike, so all 64 pairs have one
latency. Each group reads its up-chirp and down-chirp words in consecutive
cycles of its slot pair, so both chirps see the same 8 cycles. No path of the
read pipeline has a multicycle exception. The three spare cycles are kept for
a register that flat timing may call for on the longest crossbar wires; such a
stage would be added for every bank and group alike.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Domain
   * - ``clk``
     - ``clk``
     - 1.111 ns in ``func``, 10 ns in ``shift``
     - everything except the APB slave
   * - ``pclk``
     - ``pclk``
     - 10 ns
     - APB slave, asynchronous to ``clk``

The top's ``clk`` port is at the top end of the spine. A trunk runs to
mid-spine, from which the tree reaches the spine's registers and the eight
partition clock pins. A partition's registers are clocked at the arrival at
its pin plus the partition's own insertion, 187.0 ps at SS without derates,
so each pin must be reached that much earlier than the spine's registers.
The tree builder takes that figure from the clock-tree arcs of the view it
reads, and places a pin only in steps of a tree level, some 30 ps at SS. The
top's tree is therefore built on a copy of the partition view whose arcs
hold the measured insertion plus one level, which leaves every partition
early, and buffers are then put in front of each partition's pin until pin
plus insertion meets the spine's mean at SS. The means of both levels'
registers then lie within 7 ps of each other at every corner. Partition
trees start at the middle of the port edge. Each
SRAM's clock pin is hung on the nearest register leaf after the tree is
built, so that it is clocked with the registers that write it, and no leaf
takes two SRAMs, since two SRAM clock pins slowed a leaf's edge past the
60 ps clock slew limit. Clock gates
sit at each lane, the fit unit, the coefficient generator, each ingest channel
and the pairing unit. The APB clock has its own small tree at the top end.

Port budgets count from the mean arrival of the clock at the block's own
registers, because the chip's tree balances them with the registers of the
neighbouring blocks. The insertion delay therefore does not consume a port's
budget. What remains is the skew of the port registers against that mean,
which is held to 30 ps. For the point output this gives
1,111 - 610 - 30 = 471 ps for clock-to-output, the port buffer and the wire,
with no share for the tree.

The partition's ports are budgeted once for all eight placed contexts and
both orientations. Every partition port is registered at the boundary, so
the partition's side needs only a register, its hold delay and a short wire,
and the spine's side gets most of the period. The shares come from the
spine's side as flat timing read it in every context at SS, with 60 ps or
more to spare:

.. list-table::
   :header-rows: 1

   * - Port group
     - Direction
     - Worst context read
     - Share
     - Budget in ``func``
   * - ``job_ready``
     - out
     - 838 ps
     - 82%
     - 911 ps
   * - ``job_valid``, ``job_data``
     - in
     - 792 ps
     - 77%
     - 855 ps
   * - ``bank_rd_valid``, ``bank_rd_sel``, ``bank_rd_addr``
     - in
     - 758 ps
     - 75%
     - 833 ps
   * - ``scan_in``, ``scan_out``
     - in, out
     - 831 ps, with the top's scan ports at 40%
     - 75%
     - 833 ps
   * - ``bank_rd_data``, ``res_valid``, ``res_data``
     - out
     - 713 ps
     - 70%
     - 778 ps
   * - ``grp_rd_*``, ``grp_word*``, ``cfg_*``, ``rst_n``
     - out, in
     - 626 ps
     - 70%
     - 778 ps
   * - ``bank_wr_*``, ``res_ready``
     - in
     - 518 ps
     - 55%
     - 611 ps

In ``shift`` the same shares apply to the 10 ns period. The top gives its own
scan ports 30% of the period, so that the partition's scan ports also cover
the top's scan wiring. The minimum delay of every input is 0, except the
scan inputs, which may change 10 ps before the mean arrival, and every
output may change at the mean arrival, except the results, which are held
25 ps past it because the pairing unit's capture registers sit up to 19 ps
later than the partitions' at SS.

The top's repair holds each whole path to the period, so on its own it lets
the spine's side grow into whatever time the partition leaves. The top's
placement and repair therefore read the partition's slow view with every
budgeted port held to its budget: each input's setup arcs are raised to the
period less the setup uncertainty, the partition's mean register arrival and
the budget, and each output's clock-to-output arcs to the mean arrival plus
the period less the budget. Its hold repair at FF reads the fast view held
the other way: each output's clock-to-output arcs are lowered to the mean
arrival less the output's minimum output delay, and each input's hold arcs
raised to the mean arrival plus its minimum input delay, so that the top's side
keeps every hold budget in every context. Read with the real fast view, the
top's side of ``grp_rd_addr`` fell 2.9 ps short of its hold budget in one
context of the release 1.3 base. Sign-off reads the views as written. The first
budgets gave every group 45% from an estimate of 350 ps for the crossbar
path, and the spine took up to 783 ps in the placed contexts. The hand-off
carries the budget table and the report of every context.

Each reset is synchronized in its own domain for assertion and release
(``zpr_reset_sync``). The synchronizer's second stage clears the domain's
handshake port registers and its third stage, registered once more in each
partition, clears the logic one edge later. The interface document gives the
edges and the minimum lengths. The minimum ``rst_n`` length of 50 ns is set by
the APB side: it needs up to three ``pclk`` edges to see the core reset, one
more to withdraw a pending request, and the request must be low before the
core leaves reset, 4 x 10 ns plus margin.

Every exception between the clocks is a ``set_max_delay`` with
``-ignore_clock_latency`` and a hold false path, on synchronizer inputs only.

Floorplan
---------

The partition is a 2:1 rectangle sized at 56% utilization, cells and SRAMs
over the core. The plan's estimate was 3,300 um2 of cells and
4 x 702 = 2,809 um2 of SRAM, so a core of 6,109 / 0.56 = 10,909 um2, or about
148 x 74 um. At RTL freeze the synthesized netlist had 3,592 um2 of cells and
2,809 um2 of SRAM, which give a core of 151.20 x 75.60 um at 56.0% (rounded
to rows and sites) and a die of 153.36 x 77.76 um, or 11,925 um2. This
outline is frozen: the layout settings hold it as figures, so that a later
netlist moves neither the partition's pins nor the top. The floorplan stage
reports the utilization that results, and the floorplan check fails when an
outline differs from its figures. The SRAMs stand 24 nm above the core edge,
so that their M4 pins lie on routing tracks.

Its east edge (in R0) faces the spine and carries every port, in one
top-to-bottom order. The group read and job ports lie in the upper half, the
bank ports in the lower half and the clock at the middle, so that the order
also works mirrored. The edge carries about 385 pins. On M4 (48 nm pitch) and
M6 (64 nm pitch) the 74 um edge has about 1,540 and 1,150 tracks, so two layers
leave every pin at least three tracks of its own.

The four SRAMs stand in one row along the bottom edge, flush with it, next to
the port edge, in MY so that their pins face the ports, each with a channel of
about 6 um for pin access and hold buffers. The row is
4 x 16.72 + 3 x 6 = 85 um long and 42 um tall. The bank logic sits between the
SRAMs and the ports. The fetch unit, group control and fit unit sit near the
port edge above the SRAMs, and the lanes run along the long axis with the
broadcast bus between them.

The top places ``u_group0`` to ``u_group3`` bottom to top in the west column in
R0, and ``u_group4`` to ``u_group7`` in the east column in MY, so groups r and
r+4 form the mirrored pair of row r. Mirroring about the vertical axis keeps
the pin order along the edge, so the spine meets both partitions of a row at
the same heights. The plain channels between the partitions of a column are
5.184 um and hold no cells. That width steps the rows by 82.944 um, 432
pitches of 0.192 um, so the partition pins of every row land on the top's M4
and M6 tracks. The spine is 50 um wide, rounded up to 50.004 um by the site
grid, which the first global route confirmed with its rows 38% full and an
overflow of 6 tracks, all with free tracks beside them. The die is
358.884 x 328.860 um, or 118,023 um2. These figures are frozen in the layout
settings with the partition's outline.

The sample ports and ingest writer lie at the bottom end of the spine, the
crossbar at mid-height, and the coarse-peak, point and APB ports with the
dispatcher, pairing unit and registers at the top end. The longest crossbar
wire runs from a partition edge at the far end of a column to mid-spine, about
160 um. At SS with repeaters this costs about 150 ps of the 1,111 ps, and each
hop is a full register stage.

Partitions route signals on M1 to M6 and keep their supply on M6 and below.
The top routes signals on M2 to M7 and crosses the partitions only vertically
on M7. Partition pins are on M4 and M6. Top ports are on M5 and M7 at the
spine's two ends.

Power
-----

The partition grid has M1 and M2 rails, M5 and M6 straps, and straps over the
SRAMs that reach their M4 supply pins. Its supply pins are its M6 straps. M6
and M8 are both horizontal, and the partition rows do not repeat on the M8
pitch, so the top joins them through vertical M7 straps over each partition
that cross both the partition's M6 pins and the top's M8 straps. The top adds
M8 and M9 straps over the whole die and the usual M1, M2, M5 and M6 grid in
the spine. The M7 straps over the partitions leave most of their M7 tracks to
the top's signals.

The top is fed at micro-bump sites on M9 at a 50 um pitch for each rail, VDD
and VSS offset by 25 um, each modelled as source points along the M9 straps
under the bump. Each SRAM is taken as 3 mW. The static drop limit of 3% per
rail is shared out as 1% in the partition and 2% at the top, because the
drops of the two levels add.

The partition's abstract draws each M6 supply stripe as abutting pieces no
longer than the M7 strap pitch (10.8 um). The drop analysis at the top feeds
a block's current in at the middle of each pin shape, and a stripe drawn as
one shape put a whole row's current into the single strap over the middle of
the partition (3.3% at the partition pins). In pieces, the current enters
along the stripe as the partition's own grid draws it.

Test
----

Every flip-flop is a scan flip-flop (SDFH). The synthesized netlist maps to
plain flip-flops with a scan twin, and the layout flow swaps them after the
floorplan and stitches the chains by location after a first global
placement. A partition has six chains. The top brings every partition chain
out on its own scan ports and adds ten chains for the spine's ``clk`` domain
and one for its ``pclk`` domain. The spine's 8,350 ``clk`` flip-flops need at
least nine chains of 1,000, and ten leave room for growth. No chain is longer than 1,000 flip-flops and
no chain ends on a synchronizer's first stage.

Once the clock tree is built, the chains of each clock domain are stitched
again along the tree. The domain's flip-flops are handed to its chains by
clock leaf, in bands along the core, and each chain visits its leaves from
the latest clock arrival to the earliest, with the flip-flops of one leaf in
order of distance. A shift hop then either stays on one leaf, where the
common path removes nearly all skew, or goes to an earlier leaf, so that it
is never captured later than it is launched. Stitched by location alone, a
hop between leaves saw about 20 ps of skew at FF, and the ``Q`` to ``SI``
connection, whose clock-to-output is about 30 ps at FF, needed a delay cell
to meet the 8 ps hold uncertainty, the hold time and the repair margin.

Hold repair uses a margin for each mode. Functional paths keep 15 ps in the
partition, because flat timing reads hold inside a partition about 5 ps worse
than the partition alone. The top keeps 15 ps too: on the release 1.0 layout
its worst functional hold fell by 12 ps from global route to sign-off at FF,
and the balanced tree leaves up to 3 ps between the mean arrival of both
levels' registers, from which flat timing counts the top's port budgets, and
the spine's own. The shift paths into the scan inputs get 8 ps at both
levels (in the partition the same 5 ps and 3 ps for routing, at the top the
3 ps of balance and 5 ps for routing), since they are short hops that change
little from the estimate to extraction. In ``shift`` mode every clock
gate is open and both reset synchronizers are bypassed. Each bypass select is
an instantiated AO22 cell of the kit with an inverter on ``scan_mode``, kept
through synthesis. Merged into other gates it kept a redundant term through
which the raw reset still reached registers with ``scan_mode`` held at 0.

Threshold voltages
------------------

Cells are mapped to LVT first, which gives the flip-flops and clock buffers.
RVT serves area and leakage recovery. SLVT is used only where timing repair
needs it, at most 32% of cells, measured by the project's own script.

Spare cells
-----------

Releases 1.0 to 1.2 have no spare cells, so a fix after tape-out would need
every mask. From release 1.3 both levels carry clusters of spare cells in
their base layers, and every change after the RTL freeze is made as a
metal-only ECO on the frozen layout. The RTL, the partition's function and
every target are unchanged by the spares.

A cluster holds two NAND2, two NOR2, one NAND3, one NOR3, two inverters, one
AOI22, one OAI22, one AO22, one XNOR2, one buffer of drive 4 and one scan
flip-flop (SDFHx1, the design's own kind), all LVT, and one tie-low cell that
holds every spare input. The kit has no 2:1 mux, so an AO22 with the
cluster's inverter stands in for one. A memory channel cluster holds the
gates and the buffer only. Spares are named ``spare_CLUSTER_KIND_N`` and
drive nothing. The gates and tie cells carry dont_touch through repair and
the tree. The flip-flops cannot, because a dont_touch flip-flop stops the
tree builder, so timing repair would move them to RVT with the other cells
that have no timing paths; the flow puts them back on their LVT master after
each repair. Their clock, scan enable, data and scan input are tied low, so
they are on no scan chain and in no clock tree, and the chain table, the
scan shift simulation and the tree balance do not change.

The spares are placed by a stage of their own after global placement and
before the clock tree, so the partition's floorplan, its 56% and its
abstract stay as they were. Each cluster is set on a grid point and
legalized with its neighbours, which moved no cell by more than 1.0 um.
Reach is measured from the centre of every placed cell to the centre of the
nearest free spare of each kind, and must stay within 20 um. A grid point
reaches half the diagonal of its pitch, and the pitch leaves about 3 um of
that for the cluster's own extent and the legalizer.

.. list-table::
   :header-rows: 1

   * - Level
     - Area covered
     - Grid
     - Clusters
     - Spare cells
   * - partition
     - core, 151.2 x 75.6 um
     - 8 x 4 points at 18.9 um, reach 13.4 um; the 8 points on the SRAMs
       and the 2 in the port gap dropped (3 um keep-out)
     - 22 full, 4 in the SRAM channels
     - 360 and 26 tie cells, 1.4% of the level's 27,024 cells
   * - top
     - spine rows, 47.95 x 326.7 um
     - 2 x 15 points at 24.0 x 21.8 um, reach 16.2 um; doubled from 95 um
       to the top end
     - 30 full, 22 second clusters
     - 728 and 52 tie cells, 1.9% of the level's 41,952 cells

In the partition the three channels between the SRAMs and the 12 um gap
between the last SRAM and the ports each get a channel cluster 16 um above
the SRAMs' lower edge, since the hold buffers at the SRAM pins stand the
whole height of the channel and the grid clusters above the SRAMs reach
only its upper part. At the top a second cluster stands half a pitch above
each grid point from 95 um to the top port end. The registers, the APB
bridge and the pairing unit lie above 164 um, and the dispatcher's job and
status logic meets them between 100 and 160 um. These are the places where
control changes are likeliest. The dispatcher's bulk lies lower, at 47 to
92 um, and has the plain grid. The band first began at 155 um, but the ECO
trial (record 52) used five of the NOR3 between 140 and 200 um, after which
a cell of the pairing unit was 29.5 um from a free one.

The spare table (``make spare-table``) is written from each level's final
database: each cluster's place and cells, the cells still free, and for each
kind the greatest distance from a placed cell to a free spare. It fails on a
missing, unknown or half-used spare, a kind with none free, or a distance
over 20 um. The channel clusters hold no flip-flop, so for cells inside an
SRAM channel the distance to a spare flip-flop is reported and not judged.
The bank registers in the port gap lie up to 48.8 um from one, and a change
that needs a flip-flop there must take a longer wire.

Engineering changes
-------------------

A change after the RTL freeze is made as a metal-only ECO on the routed
database, by a stage of its own (``make eco``) in a build folder of its
own. The frozen RTL, bench and scripts stay as they are, so that make
rebuilds the base byte for byte. The change comes as a patch of the RTL and
bench in ``eco/``, and as a gate-level fragment of spare kinds attached to
named pins of the base: resynthesis of the patched RTL changes whole cones
in cell kinds that no cluster holds, so the fragment carries only the
difference, and equivalence with the resynthesized patched RTL proves it.

The mapper places each fragment gate at the centroid of the pins its nets
join, and gives it the nearest free spare of its kind within 20 um whose use
leaves every placed cell within 20 um of another free spare of the kind, so
that the next change still finds spares in reach. The stage applies the
connections to the routed database, holds every other net as fixed wiring
(as special wiring, since the router moves wiring marked fixed), routes only
the patched nets, and stops on a router marker, an antenna fault or a cell
added, moved or removed. It then compares every cell and every other net's
wiring with the base, and streams the GDS. An ECO has its own sign-off
configuration with the same limits and a frozen table against the base
(cells and their places, pins, pin order, outline, the clock tree unless a
spare flip-flop is used, and the supply layers). Because no hold cell can be
added, flat timing, the tree balance and the budgets are made again on the
ECO's database, with the insertion table, the views, the hand-off
constraints and their read-back, and the spare table, which names the
spares used. ``make signoff`` builds the patched copy, its synthesis, the
ECO, its whole run and these checks after the base's, and ``make handoff``
gives the changed level beside the base's as a level of its own.

