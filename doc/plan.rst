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
main sizes and margins. It describes release 1.8. Release 1.3 added spare
cells to both levels, and release 1.4 was a metal-only change of the spine's
registers on release 1.3's top. Release 1.5 takes back power and area
(section Power and area recovery) and lays out both levels again. Release
1.7 changes how the pairing unit keeps the order of dispatched pixels, and
release 1.8 how it tells a channel's dispatched pixels apart. Both lay out
the top again on release 1.5's partition. Release 1.4 is built from its commit 0ef8710c4812
(tag ``v1.4``).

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
its pin plus the partition's own insertion, 170.0 ps at SS and 104.3 ps at
FF without derates, so each pin must be reached that much earlier than the
spine's registers.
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
60 ps clock slew limit. The SRAM clocks are never gated. The APB clock has
its own small tree at the top end.

There are two kinds of clock gate, both the wrapper ``zpr_clock_gate`` with
its test enable on ``scan_en``. The unit gates sit at each lane, the fit
unit, the coefficient generator, each ingest channel and the pairing unit,
and close while their unit is idle if ``CTRL.gate_en`` is set. The group
gates of release 1.5 clock a group of registers that load together only
when they load, whatever ``gate_en`` holds: 22 in the partition and 220 in
the spine, listed under Power and area recovery. Synthesis infers none.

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
and the spine's side gets most of the period. The table gives the spine's
side of each group as flat timing reads it in the worst context at SS in
``func`` (``make flat-timing port-budgets``, the group's worst setup figure,
run 71). Each share covers it with 50 ps or more to spare:

.. list-table::
   :header-rows: 1

   * - Port group
     - Direction
     - Worst context read
     - Share
     - Budget in ``func``
   * - ``job_ready``
     - out
     - 734 ps
     - 82%
     - 911 ps
   * - ``job_valid``, ``job_data``
     - in
     - 743 ps
     - 77%
     - 855 ps
   * - ``bank_rd_valid``, ``bank_rd_sel``, ``bank_rd_addr``
     - in
     - 718 ps
     - 75%
     - 833 ps
   * - ``scan_in``, ``scan_out``
     - in, out
     - 750 ps, with the top's scan ports at 40%
     - 75%
     - 833 ps
   * - ``bank_rd_data``, ``res_valid``, ``res_data``
     - out
     - 675 ps
     - 70%
     - 778 ps
   * - ``grp_rd_*``, ``grp_word*``, ``cfg_*``, ``rst_n``
     - out, in
     - 656 ps
     - 70%
     - 778 ps
   * - ``bank_wr_*``, ``res_ready``
     - in
     - 500 ps
     - 55%
     - 611 ps

In ``shift`` the same shares apply to the 10 ns period. The top gives its own
scan ports 40% of the period (4 ns in shift), so that the partition's scan
ports also cover the top's scan wiring. The minimum delay of every input is 0,
except the scan inputs, which may change 10 ps before the mean arrival. The
minimum delays of the outputs say how long past the mean arrival each output
is held:

.. list-table::
   :header-rows: 1

   * - Outputs
     - Held past the mean arrival
     - Reason
   * - ``res_valid``, ``res_data``
     - 25 ps
     - the pairing unit's capture registers sit up to 19 ps later than the
       partitions' at SS
   * - ``grp_rd_*``, ``bank_rd_data``
     - 20 ps
     - fast clock-to-output of 40 and 42 ps, less margins (from release
       1.5)
   * - ``job_ready``
     - 5 ps
     - fast clock-to-output of 26 ps, less margins (from release 1.5)
   * - every other output
     - 0
     -

Release 1.5 derives the read and ready figures from release 1.4's fast
view, which gives clock-to-output 40, 42 and 26 ps past the mean register
arrival for the group reads, the bank read data and ``job_ready``. Less the
8 ps hold uncertainty and a 10 ps margin, and rounded down to a multiple
of 5 ps, these give 20, 20 and 5 ps. Through release 1.4 these outputs were
budgeted at 0, about 30 ps earlier than the partition's own clock-to-output,
so the top's hold repair padded paths that the partition already held. The
input minimum delays stay, so no hold delay moves in front of the
partition's input registers, and all 768 budget figures are made again.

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
148 x 74 um. The layout settings hold the outline as figures, so that a
later netlist moves neither the partition's pins nor the top. The floorplan
stage reports the utilization that results, and the floorplan check fails
when an outline differs from its figures or the partition's utilization at
the floorplan lies outside 55.5% to 56.5%. The SRAMs stand 24 nm above the
core edge, so that their M4 pins lie on routing tracks.

At the first RTL freeze the synthesized netlist had 3,592 um2 of cells,
which gave a core of 151.20 x 75.60 um at 56.0%. Release 1.5's clock gating
took the synthesized cells to 3,442.6 um2 and the floorplan on that outline
to 54.7%, so ``scripts/outline.py`` derives the outline again at 56%, rounded
to rows and sites, and the top's with it. With the 2,809 um2 of SRAM this
gives a core of 149.256 x 74.790 um, 56.0% at the floorplan, and a die of
151.416 x 76.950 um, or 11,651.5 um2, within the goal of at most 11,930 um2.
The outline goals of both levels stay upper bounds.

Its east edge (in R0) faces the spine and carries every port, in one
top-to-bottom order. The group read and job ports lie in the upper half, the
bank ports in the lower half and the clock at the middle, so that the order
also works mirrored. The edge carries about 385 pins. On M4 (48 nm pitch) and
M6 (64 nm pitch) the 75 um edge has about 1,540 and 1,150 tracks, so two layers
leave every pin at least three tracks of its own. An M6 pin over an M6 supply
strap pair, or in the gap between its two nets, finds no access point, so
such a pin takes M4 at the same height and the order along the edge is
kept.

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
5.034 um and hold no cells. That width steps the rows by 81.984 um, 427
pitches of 0.192 um, so the partition pins of every row land on the top's M4
and M6 tracks. The spine is 50 um wide, rounded up to 50.004 um by the site
grid, which the first global route confirmed with its rows 38% full and an
overflow of 6 tracks, all with free tracks beside them. The die is
354.996 x 325.350 um, or 115,497.9 um2, within the goal of at most
118,030 um2. These figures are held in the layout settings with the
partition's outline.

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
and one for its ``pclk`` domain. The spine's 8,589 ``clk`` flip-flops (run 71) need at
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
the spine's own (2.3 ps at SS on run 71's layout). The shift paths into the
scan inputs get 8 ps at both levels (in the partition the same 5 ps and 3 ps
for routing, at the top the 3 ps of balance and 5 ps for routing), since they
are short hops that change little from the estimate to extraction. In ``shift`` mode every clock
gate is open, because its test enable is ``scan_en``, and both reset
synchronizers are bypassed. Each bypass select is
an instantiated AO22 cell of the kit with an inverter on ``scan_mode``, kept
through synthesis. Merged into other gates it kept a redundant term through
which the raw reset still reached registers with ``scan_mode`` held at 0.

The scan shift simulation (``scripts/scan_shift.py``) flushes every chain of
both levels. Before it shifts, it traces the test enable of every clock
gate, and at the top each partition's ``scan_en`` pin, back to the level's
``scan_en`` port through buffers and pairs of inverters, and fails on a gate
reached any other way. It was seen to fail on five bad netlists: a test
enable tied low, on ``scan_mode``, on an inverted ``scan_en`` or on a logic
net, and a wrong test enable at the top. Its random burst is twice the
longest chain, so a gate left closed also fails the shift itself.

Threshold voltages
------------------

Cells are mapped to LVT first, which gives the flip-flops and clock buffers.
RVT serves area and leakage recovery. SLVT is used where timing repair needs
it and where the plan gives it, at most 32% of cells, measured by the
project's own script.

The partition's job port registers (``u_ctrl.job_data_port*`` and
``u_ctrl.job_valid_port*``) take SLVT from the plan (the settings'
``planned_vt``), and the flow puts them back on it after every repair.
Release 1.4's repair had left them RVT, and the partition's setup at
+2.9 ps. The partition's setup repair aims at 20 ps past the edge, since
detailed routing took up to 13 ps of it on release 1.5's first layout and
the goal is +10 ps at sign-off.

After detailed routing the flow times the extracted routes and recovers
power. Every cell with setup slack beyond a margin of 12 ps in the partition
and 15 ps at the top moves to a higher threshold voltage or a smaller drive
of the same footprint. The spare flip-flops and the planned registers are
then put back, and the few nets whose pins moved are routed again. The
result is saved as stage ``7_recover``, before the fill. On release 1.5's
first partition layout the sign-off setup slack was +22.4 ps and the hold
slack +7.9 ps.

Spare cells
-----------

Releases 1.0 to 1.2 have no spare cells, so a fix after tape-out would need
every mask. From release 1.3 both levels carry clusters of spare cells in
their base layers, so that a change after tape-out can be made as a
metal-only ECO on the routed layout. The RTL, the partition's function and
every target are unchanged by the spares.

A cluster holds two NAND2, two NOR2, one NAND3, one NOR3, two inverters, one
AOI22, one OAI22, one AO22, one XNOR2, one buffer of drive 4 and one scan
flip-flop (SDFHx1, the design's own kind), all LVT, and one tie-low cell that
holds every spare input. The kit has no 2:1 mux, so an AO22 with the
cluster's inverter stands in for one. Every cluster holds the whole set,
also those in the SRAM channels and the port gap. Spares are named
``spare_CLUSTER_KIND_N`` and drive nothing. The gates and tie cells carry dont_touch through repair and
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
     - core, 149.3 x 74.8 um
     - 8 x 4 points at 18.9 um, reach 13.4 um; the 8 points on the SRAMs
       and the 2 in the port gap dropped (3 um keep-out)
     - 27: 22 on the grid, 3 in the SRAM channels, 2 in the port gap
     - 378 and 27 tie cells, 1.6% of the partition's final cells
   * - top
     - spine rows, 47.95 x 323.2 um
     - 2 x 15 points at 24.0 x 21.8 um, reach 16.2 um; doubled from 95 um
       to the top end
     - 50: 30 on the grid, 20 second clusters
     - 700 and 50 tie cells, 2.0% of the top's final cells

In the partition each of the three channels between the SRAMs gets a
cluster 16 um above the SRAMs' lower edge, since the hold buffers at the
SRAM pins stand the whole height of the channel and the grid clusters above
the SRAMs reach only its upper part. The bank logic in the 12 um gap between
the last SRAM and the ports runs the SRAMs' whole 42 um height, so the gap
gets as many clusters as keep every point within 17 um of one (the 20 um
less 3 um for the cluster's extent and the legalizer): two, at a quarter
and three quarters of the SRAMs' height. At the top a second cluster stands
half a pitch above each grid point from 95 um to the top port end. The registers, the APB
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
over 20 um. Every kind, the flip-flop included, is judged from every placed
cell of both levels, with no exclusion. On release 1.5's first partition
layout the farthest cell was 17.1 um from a free spare, and release 1.4's
top, read with the same table, gives 16.9 um. In release 1.4 the channel
clusters held no flip-flop, and the bank registers in the port gap lay up to
48.8 um from one.

Engineering changes
-------------------

A change after tape-out is made as a metal-only ECO on the routed
database, by a stage of its own (``make eco ECO_FRAGMENT=FILE``) in a build
folder of its own. The frozen RTL, bench and scripts stay as they are, so
that make rebuilds the base byte for byte. The change comes as a patch of
the RTL and bench in ``eco/``, and as a gate-level fragment of spare kinds
attached to named pins of the base: resynthesis of the patched RTL changes whole cones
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
spares used. The stage and these reports on an ECO's database stay in the
flow.

Release 1.4 was such a change on release 1.3's top. Its patch, fragment,
sign-off configuration, patched copy and make targets are kept at commit
0ef8710c4812 (tag ``v1.4``), from which release 1.4 is built, and ``eco/`` holds no change at
present. Release 1.5 is a full-layer revision with that change in its RTL,
so its ``make signoff`` and ``make handoff`` have no ECO level.

Power and area recovery
-----------------------

Release 1.5 takes back power and area that the first layouts gave away. The
function is release 1.4's, and the targets, the pins and their order, the
clocks, the modes and the limits stay as they are. The bench and its cases
are those of release 1.4, and every change after the fold-in keeps the bench
passing at seeds 1 to 3, equivalence with its RTL and the mutant scores.

Measurement
~~~~~~~~~~~

The power that counts is the sign-off command's power check: the final
netlist with its parasitics, on the bench's workload (``test=workload``) at
1.111 ns, at the corner that each level's configuration names (``[vars]
power_corner = "TT"`` and ``[power] corner = "$power_corner"``). Its
``power_mw`` counts each SRAM at its Liberty power plus the 3 mW that the
specification gives it, and at the top each partition at its own run's
figure, eight times. These make up ``macro_power_mw``. The logic power of a
level is therefore ``power_mw`` less ``macro_power_mw``, which is the
partition's own cells, or at the top the spine's.

The power report (``scripts/power_report.py``) sums the command's
per-instance table by unit and by class, and checks that the sum equals
``power_mw`` within 0.001 mW. It fails on an instance that no rule places,
a missing file or column, an unreadable line, or a sum that does not match.
The power at a register's clock pin is estimated for each cell type from the
table's quiet flip-flops (energy per clock toggle), or else from Liberty.
``make power-runs-zpr_group`` and ``make power-runs-zpr`` run the power
check of a level at TT, SS and FF side by side (``-D power_corner=...``),
each into a folder of its own, and write the three reports. The top's
reports count each partition at its own run of the same corner, since the
command counts it at its whole run's TT figure at every corner. FF gives the
highest power. ``make power-report`` writes the TT reports of both levels
from runs already made.

.. list-table::
   :header-rows: 1

   * - Level
     - Units
   * - partition
     - lanes, coefficient generator, fit unit, bank logic, fetch, group
       control, SRAMs, clock tree, physical and spare
   * - top
     - ingest, dispatcher, crossbar, pairing unit, registers (``u_regs``,
       ``u_apb`` and the reset synchronizers), top tree, port feedthroughs
       (the scan port buffers between the ports and the partitions),
       partitions, physical and spare

The classes are clock tree and clock gates, register clock pins, other
sequential, combinational, hold delay cells, leakage, SRAMs and partitions.

Baseline
~~~~~~~~

The baseline is release 1.4's layout at TT (run 58):

.. list-table::
   :header-rows: 1

   * - Level
     - ``power_mw``
     - ``macro_power_mw``
     - Logic power
     - Goal, 10% less
   * - partition
     - 34.441
     - 22.212
     - 12.229
     - 11.006
   * - top
     - 285.404
     - 275.528 (8 partitions at 34.441)
     - 9.875
     - 8.888

In the partition the lanes take 8.72 mW, of which 4.03 mW is combinational,
2.05 mW register clock pins and 1.27 mW the tree below their gates. The fit
unit takes 2.09 mW, but only 0.09 mW of it is data: 1.25 mW is clock pins
and 0.74 mW tree, because its unit gate is open for the whole fit while most
of its registers hold. At the top the dispatcher takes 3.15 mW, 3.14 mW of
it clock pins and tree, the crossbar 2.41 mW, the top tree 1.91 mW, the
pairing unit 1.10 mW and the registers 0.73 mW. Hold delay cells draw
0.015 mW in the partition and 0.029 mW at the top, and leakage 0.015 mW and
0.033 mW.

At SS the logic draws less than at TT, by about (0.63 / 0.7)^2, because SS
runs at 0.63 V: the partition of release 1.5 draws 7.838 mW of logic at SS
against 9.788 mW at TT. FF is the corner of the highest power.

Clock gating of register groups
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Register clock pins and the tree below the unit gates take nearly all of
the fit unit's, the dispatcher's and the registers' power, and a third of
the lanes', so registers that load together get a gate of their own. Every new gate is ``zpr_clock_gate``
(ICGx2) with its test enable on ``scan_en``, so scan shift opens it and
shift timing sees the registers behind it. Synthesis would tie an inferred
gate's test enable low and stop the chains, so none is inferred. Each gate's
enable is timed by the gating check.

.. list-table:: Group gates in the partition (22)
   :header-rows: 1

   * - Unit
     - Registers
     - Bits
     - Gates
     - Enable
   * - fit unit
     - snapshot of the lanes' states
     - 1,080
     - 1
     - ``pass_end`` or ``advance``
   * - fit unit
     - job fields
     - 44
     - 1
     - end of the first pass
   * - fit unit
     - peak tracking
     - 394
     - 1
     - state ``FIT_TRACK``
   * - fit unit
     - interpolation
     - 333
     - 1
     - states ``SPREAD`` to ``NORMALIZE``
   * - fit unit
     - ``res_data``
     - 92
     - 1
     - ``!reset_n`` or ``load_result``
   * - each lane
     - ``shadow_up``, ``shadow_down``
     - 18 + 18
     - 2, 12 in all
     - their coefficient writes
   * - fetch
     - ``up_hold``, ``down_hold``
     - 48 + 48
     - 2
     - their loads
   * - group control
     - ``queue_job``
     - 38
     - 1
     - ``accept``
   * - group control
     - ``run_job``
     - 38
     - 1
     - ``start_job``
   * - group control
     - coefficient request
     - 21
     - 1
     - ``start_coef``

.. list-table:: Group gates in the spine (220)
   :header-rows: 1

   * - Unit
     - Registers
     - Bits
     - Gates
     - Enable
   * - dispatcher
     - ``up_bin`` and ``down_bin`` table, one gate per entry
     - 128 x 10
     - 128
     - the entry's load
   * - dispatcher
     - pixel numbers
     - 16 x 8
     - 16
     - ``claim_hit``
   * - dispatcher
     - descriptor fields
     - 24
     - 1
     - ``cpk_taken``
   * - dispatcher
     - bin staging
     - 17
     - 1
     - ``desc_valid``
   * - dispatcher
     - job data and notice
     - 51
     - 1
     - ``go``
   * - crossbar
     - ``grp_word`` of each group
     - 8 x 64
     - 8
     - a return hit
   * - crossbar
     - ``request_sel`` and ``request_addr`` of each group
     - 8 x 10
     - 8
     - ``grp_rd_valid``
   * - registers
     - each counter
     - 7 x 33
     - 7
     - an increment, a carry or any register access
   * - registers
     - latency records
     - 8 x 28
     - 8
     - a result from the group
   * - registers
     - latency inputs
     - 11
     - 1
     - an accepted result
   * - pairing unit
     - ``up_store`` and ``down_store``, one gate per entry
     - 32 x 70
     - 32
     - the entry's load
   * - pairing unit
     - accepted word and group
     - 95
     - 1
     - any grant
   * - pairing unit
     - result tags
     - 8 x 14
     - 8
     - ``res_valid``

A group whose registers have a synchronous reset has ``!rst_n`` in its
enable. The group gates follow their load enables and do not open when
``CTRL.gate_en`` is 0, which still controls only the unit gates. No result
changes. The crossbar's ``grp_word`` now holds its last word while
``grp_word_valid`` is low, where it was 0 before, and the fetch unit reads it
only with valid. The synthesized partition went from 24,350 to 22,655 cells
(3,600.1 to 3,442.6 um2 of cell area), and the spine from 31,291 to 26,460
(4,895.1 to 4,367.9 um2).

Top hold repair
~~~~~~~~~~~~~~~

Release 1.4's top had 1,519 hold delay cells, most of them on the paths
from the partition outputs into the crossbar and the pairing unit and on the
top's input ports. The cells on the partition outputs padded paths that the
partition already holds, because the fast view held to a minimum output
delay of 0 put each output about 30 ps earlier than its own
clock-to-output. The read and ready outputs now have negative minimum
output delays (section Clocks and resets), and the top's hold repair at FF
reads the fast view held to them. The hold cells draw little power, so the
gain is in cell count and area. ``make hold-cells`` fails if the top has
more than 760 hold delay cells.

Vt and size recovery
~~~~~~~~~~~~~~~~~~~~

Power recovery after detailed routing, the planned SLVT of the job port
registers and the partition's 20 ps setup repair are described under
Threshold voltages. Hold cells and leakage draw under 0.1 mW at either
level, so this lever, like the hold repair, gives back cell area and cell
count more than power.

Area and the outline
~~~~~~~~~~~~~~~~~~~~

Clock gating removes hold multiplexers already in synthesis. The rest of
the area comes back after the floorplan, from hold cells and sizing. Because
the synthesized partition left the window of 55.5% to 56.5%, its outline
and the top's were derived again at 56% (section Floorplan), with the pin
order kept. The top's bump feed points were written again for the smaller die.

Goals
~~~~~

The goals stand in each level's sign-off configuration, not in the limits.

.. list-table::
   :header-rows: 1

   * - Goal
     - Partition
     - Top
   * - logic power at TT (``power_mw`` - ``macro_power_mw``)
     - at most 11.006 mW
     - at most 8.888 mW
   * - cell area (``cell_area_um2``)
     - at most 4,122.2 um2
     - at most 6,200.7 um2
   * - setup slack (``setup_slack_ns``)
     - at least +10 ps
     - as the limits
   * - hold delay cells (``make hold-cells``)
     - reported
     - at most 760, half of release 1.4's 1,519

Every other figure of release 1.4's table is held. What does not change:

* the SRAM clocks, because their power is the macros', outside the target,
  and the tree step hangs each SRAM clock pin on a register leaf of its
  net, which a gated net lacks;
* the pins and their order, the clocks, the modes and every limit;
* ``ID``, which stays 0x5A500101, because its revision byte names the
  register behaviour, which release 1.5 keeps.
