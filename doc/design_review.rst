Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and who worked concrete cases through it. A second set of cases was found
later by reading the plan and the requirements. Each case below is entered with
its fix and the test or run that covers it. A case marked open has no passing
test or run yet, and stays listed in the README's open items.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - R1
     - A pixel without coarse peaks forms no job, so its buffer is never
       released and the channel drops every later pixel. Unequal peak
       counts, a fifth peak and descriptors of a dropped pixel are also
       undefined.
     - serious
     - Descriptors carry pixel number and a last flag, and every pixel ends
       with one. The dispatcher forms max(n_up, n_down) jobs, discards and
       counts surplus and unknown descriptors, and releases a buffer on
       closure with no open job.
     - bench run ``test=descriptors``: empty pixels, 3 up and 2 down, five
       peaks, a dropped pixel with its descriptors, an unknown pixel, counters
       read back
   * - R2
     - With eight lanes the lanes without a bin in pass two are gated while
       the next job's coefficients are loaded, so they start stale.
     - serious
     - Shadow coefficient registers run on the ungated clock.
     - bench run ``test=workload`` checks every record of every job against
       the reference model at the chosen ``LANES`` of 6, where no lane idles
       in pass two; at 7 and 8 lanes only a unit harness outside the
       repository was run
   * - R3
     - A core reset released in mid-pixel makes the ingest count samples
       across the chirp turn for good.
     - serious
     - A pixel starts at the first valid sample after 16 idle cycles. After
       a reset the ingest waits for such a start.
     - bench run ``test=reset_core``: ``rst_n`` released at several points
       of both chirps and of the gap, then exact records for the next complete
       pixel
   * - R4
     - A unit that is gated and idle when the synchronous reset arrives keeps
       stale state.
     - serious
     - Every clock gate's enable includes the synchronized reset. The minimum
       reset length covers the synchronizer, the partition's reset register
       and a gated edge.
     - bench runs ``test=reset_core`` and ``test=reset_cross`` at the minimum
       length with units idle and holding state; every run starts from an
       unknown state with both resets; the gate-level runs of both levels'
       sign-off, from three random starts and from all ones (run 43); the
       case after ``test=reset_core``, a core reset while every group's fit
       unit is idle and holds an untaken result, which catches the fit
       unit's gate held shut in reset (record 73)
   * - R5
     - A descriptor is accepted in the first edges of a reset and lost.
     - serious
     - Handshake outputs are cleared one edge before the domain's logic, so
       no port completes a transfer while its logic is in reset.
     - every bench run checks that ``cpk_ready``, ``pts_valid`` and
       ``apb_pready`` are low from the fourth edge of each reset; runs
       ``test=reset_core``, ``test=reset_apb`` and ``test=reset_cross`` assert
       the resets at random offsets in mid-transfer
   * - R6
     - Top M8 straps cannot reach the partitions' M6 supply pins, because M6
       and M8 are both horizontal and the partition rows do not repeat on the
       M8 pitch.
     - serious
     - Vertical M7 straps over each partition cross both the partition's M6
       pins and the top's M8 straps.
     - top grid, macros and ir checks of the sign-off run, with a drop of
       0.94% (run 43); layout picture
   * - R7
     - At full load with synchronous channels a coarse-peak latency above
       about 1,400 cycles drops pixels, so the pair rate cannot be shown with
       100 MS/s channels.
     - serious
     - Buffers are released at the last read, oldest pixel first. The
       specification states the 1,400-cycle bound. The rate is measured with
       the dispatch queue never empty.
     - bench run ``test=workload`` prints ``FIGURE cycles_per_pair``; bench
       run ``test=rate`` drives eight synchronous channels at 100 MS/s with
       every pixel's last descriptor at the 1,400-cycle bound and checks that
       no pixel is dropped
   * - R8
     - With one read every fourth cycle the up-chirp samples wait three
       cycles for the down word and reach the lanes after 11 cycles.
     - moderate
     - A group reads its up and down words in consecutive cycles of one slot
       pair in every eight cycles. Both chirps see 8 cycles.
     - bench run ``test=latency`` prints the 8 x 8 table for each chirp and
       ``FIGURE read_latency_cycles``, and fails on a pair not exercised
   * - R9
     - A job given only to a free group arrives several cycles after the last
       one ends, and loses part of the 144 spare cycles of each pair.
     - moderate
     - Each group holds one queued job, accepted from the start of pass two,
       with its coefficients loaded during the running pass.
     - bench run ``test=workload``, cycles per pair
   * - R10
     - With ``pts_ready`` held low, reads for the next pass are in flight
       while the fit unit has no room for their final states.
     - moderate
     - A group starts the first pass of a job only when no result waits at
       its result port, and lowers ``job_ready`` while one waits.
     - bench run ``test=backpressure``: ``pts_ready`` low for many pixels,
       then every expected record delivered exactly once
   * - R11
     - Lanes beyond six add no throughput, since every ``LANES`` value from 6
       to 11 takes two passes.
     - moderate
     - No change. Six to eight lanes are accepted after trial synthesis, and
       ``LANES`` is set from the first synthesis.
     - synthesis cell counts at 6, 7 and 8 lanes, in the run record of the
       first synthesis
   * - C1
     - The ingest counts pixels itself, so after a core reset its numbers
       never again match the descriptors' numbers, and every later pixel is
       dropped.
     - serious
     - Fixed. The pixel number comes from the sample source on ``smp_pixel``,
       sampled with each pixel's first sample.
     - bench run ``test=reset_core``: ``rst_n`` alone with the upstream
       numbering continuing, then exact records for the next pixel
   * - C2
     - Two pixels of one channel run in different groups and slot pairs, so
       the later one can finish first and be paired as the earlier one.
     - serious
     - Fixed. Jobs and results carry the pixel number and buffer. A result of
       a channel's next pixel is held at its group until the current pixel
       has been sent.
     - bench run ``test=descriptors``: two pixels of one channel in flight,
       records checked in the order in which the pixels became ready
   * - C3
     - Up-chirp descriptors that arrive before the pixel is fully written are
       discarded as unknown.
     - serious
     - Fixed. The ingest announces the pixel number at its first sample.
       Completion is signalled apart and only releases jobs.
     - bench run ``test=descriptors``: early up-chirp descriptors refined
   * - C4
     - Handshake outputs cleared asynchronously fall inside a running
       neighbour's setup window.
     - serious
     - Fixed. Each reset is synchronized for assertion as well as release.
       The handshake outputs are cleared from a clock edge, and the reset is
       specified to start there.
     - every bench run checks the handshake outputs from the fourth edge of
       each reset; the crossings check of the top's sign-off run holds each
       reset to its synchronizer, with each scan bypass as one kit cell
   * - C5
     - A core reset of the old minimum length passes before the APB side sees
       it, so an acknowledged write is replayed after the reset.
     - serious
     - Fixed. The minimum ``rst_n`` length is five ``pclk`` periods. The APB
       side ends a pending access with PSLVERR and withdraws its request
       while it sees the core in reset, and raises a new request only with
       the acknowledge low.
     - bench run ``test=reset_cross``: each reset alone and both together at
       minimum length in each of eight ``pclk`` cycles of a write and of a read
       crossing into ``clk``, then an access in the first cycle after
   * - C6
     - The balanced clock tree uses up the points port's output budget.
     - moderate
     - Not a fault of this design's timing convention. Port budgets count
       from the mean clock arrival at the block's registers, as the chip's
       tree balances them with the neighbours' registers, so insertion delay
       does not consume the budget. What remains is the skew of the port
       registers against the mean, held to 30 ps.
     - clocks and slack checks of the top's sign-off run
   * - C7
     - The partition's port budgets, 45% of the period for the outside from
       an estimate of 350 ps for the crossbar path, do not hold in the placed
       contexts: the spine's side of the job handshake and the bank read
       request takes up to 783 ps at SS, and the scan inputs 801 ps.
     - serious
     - Each port group gets the share that covers its worst context with
       50 ps to spare (55%, 70% or 75%), the partition's scan ports 75%, and
       the result outputs a hold of 25 ps. The plan gives the table.
     - flat timing's budget report of every context (``make port-budgets``,
       run 46)
   * - C8
     - The integration notes told the chip to balance the block's clock pin
       with the neighbours' registers, which would put the block's insertion
       delay (about 370 ps at SS) into the port budgets.
     - moderate
     - The notes now ask for the block's registers (clock pin plus the
       block's own insertion) to be balanced with the neighbours' registers,
       and give the insertion delay of each level at SS, TT and FF.
     - ``make clock-insertion`` (run 46)
   * - C9
     - Scan chains stitched before the clock tree joined flops on different
       leaves, so hold repair put about 1,900 delay cells on each
       partition's shift paths, on wires that also toggle in functional
       mode.
     - moderate
     - The chains are stitched again along the tree, and shift paths get a
       hold margin of their own.
     - record 45; scan shift simulation of all 59 chains and the
       equivalence and gate-level checks of both whole runs (run 46)
   * - C10
     - The bench checked the records of the pairing unit but not its
       turnaround, so a mutant that starts a waiting channel's pixel one
       cycle late survived the top's mutant check. The cycles per pixel set
       the unit's capacity, which the point packer depends on.
     - moderate
     - The specification's Pairing section states the unit's schedule and
       the gap at the point port between one pixel's last record and the
       first record of a pixel that was already waiting.
     - bench run ``test=turnaround`` (four channel pairs, gaps from the
       reference model); the top's mutant check, record 48
   * - C11
     - The top's tree balanced each partition by the maximum clock-tree arc
       of its view, the latest SRAM, and left the partitions' flip-flops
       28.5 ps earlier than the spine's at SS. The views' arcs were not set
       beside the insertion table, and the notes did not say which figure a
       chip tree should balance a block by.
     - moderate
     - The tree is built for the partition's measured insertion plus one
       tree level, and each partition's clock pin is trimmed to the
       measured figure; the top's hold margins go back to 15 and 8 ps. The
       notes say what the arcs contain and give the figure to balance by.
     - ``make view-arcs`` (every residual within 2 ps), ``make
       tree-balance`` (within 10 ps at the clock tree stage), the insertion
       table's flat rows; record 49

The plan's section on engineering changes (releases 1.3 and 1.4) had a
review of its own, with five findings. Each is entered below with its fix
and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - E12
     - The kit has no 2:1 mux, so a cluster that lists one cannot be built,
       and a spare flip-flop with dont_touch stops the tree builder at the
       clock tree stage of both levels.
     - serious
     - An AO22 with the cluster's inverter stands in for the mux. Only the
       spare gates and tie cells carry dont_touch. The spare flip-flops are
       tied off, and the flow puts them back on their LVT master after
       each repair, which had moved them to RVT in the first build.
     - the spare table of both levels (``make spare-table``: every spare
       present, every kind free); both levels' clock tree stages and whole
       runs with spares, records 51 and 53
   * - E13
     - Clearing ``enable`` mid-pixel leaves the pixel's later jobs
       undispatched, so its ``STATUS`` bit stays set and every ``CFG`` write
       is refused. Software that waits for ``STATUS`` to clear hangs.
     - moderate
     - The specification of release 1.4 states what a cleared ``enable``
       does to the lock and the procedure that works.
     - bench run ``test=cfg_lock`` of release 1.4 (cases pairing only,
       enable again and procedure: ``enable`` cleared mid-pixel, ``CFG``
       refused, ``enable`` set, the pixel finished and the write taken; the
       procedure under traffic), passing in the ECO's whole runs (records
       54 and 55) and in ``make signoff`` from clean checkouts (records 56
       and 57)
   * - E14
     - Resynthesizing the patched RTL changes whole cones, among them the
       read data multiplexer for ``ID``, in cell kinds that no cluster holds
       and in more gates than the clusters near the registers have.
     - serious
     - The patch is the difference only, a fragment of spare kinds attached
       to named pins of the base. Clusters hold NAND3 and NOR3, and are
       doubled from the dispatcher's status logic to the top end. The
       mapper keeps every placed cell in reach of a free spare of each kind.
     - ECO trial, record 52: 17 gates of 7 kinds, each on a free spare
       within 18 um of its pins, every placed cell still within 20 um of a
       free spare of each kind after the patch; the ECO's whole run of
       release 1.4 proves the ECO's netlist equivalent to the resynthesized
       patched RTL (equiv check, records 55 and 56), and the spare table
       after the ECO passes with the 17 used spares named (19.7 um, NOR3)
   * - E15
     - The ECO loads the ``gate_en`` net, which runs the spine's length and
       into all eight partitions, and an incremental route also moves
       neighbouring nets and the clock trunk, so the trimmed tree and the
       hold margins can break where no hold cell can be added.
     - serious
     - The fragment taps the ``gate_en`` flip-flop's own output. The ECO
       stage routes only the patched nets and holds every other net as
       fixed wiring, and compares every other net's wiring with the base.
     - ECO trial, record 52: 51 nets rerouted, the other 43,128 unchanged,
       no router marker; the frozen check against the base (cells and
       places, pins, pin order, outline, clock tree). On release 1.4's
       database (record 55): the frozen check passes, the tree balance
       equals the base's, the insertion table is within 0.1 ps of it, flat
       hold (+9.4 ps), the read pipeline and the 768 budget figures are the
       base's, and the views' LEF is the base's file
   * - E16
     - A grid over the partition's logic area leaves the hold buffers in the
       channels between the SRAMs about 40 um from a cluster.
     - moderate
     - A cluster stands in each channel between the SRAMs, and two in the
       gap before them. From release 1.5 every cluster holds a spare
       flip-flop.
     - the spare table: every placed cell of both levels within 20 um of a
       free spare of each kind, the flip-flop included, judged from every
       cell with no exclusion (17.1 um on release 1.5's first partition
       layout, 16.9 um on release 1.4's top); in release 1.4 the flip-flop
       was not judged from the cells in the SRAM channels (up to 48.8 um)

The plan's section Power and area recovery (release 1.5) had a review of
its own, with five findings, each entered below with its fix and the test
or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - R17
     - The sign-off command counts each SRAM at its Liberty power plus
       3 mW, and each partition at the top at its own run's figure, so the
       top's 285.4 mW is eight partitions at 34.4 mW and about 10 mW of
       spine cells. A target of the level's power less its SRAMs', taken
       from the project's report, mixed these constants into the logic and
       could never add up to the judged figure.
     - serious
     - The logic power of a level is ``power_mw`` less ``macro_power_mw``
       of the command's power check at TT, which each configuration names.
       The power report sums the command's per-instance table by unit and
       class.
     - run 58: both levels' reports of release 1.4's layout add up to
       ``power_mw`` within 0.001 mW with every instance placed; release
       1.5's report of run 61 adds up in the same way, with logic power 9.788 mW in the
       partition and 5.948 mW at the top
   * - R18
     - A gate in front of an SRAM clock saves power in the macros' share,
       outside the target, while its gate and enable count as logic. The
       tree step hangs each SRAM clock pin on a register leaf of its net,
       which a gated net lacks, so the step stops, and forced through it
       would clock the SRAM a gate delay late.
     - serious
     - The SRAM clocks stay as they are.
     - the clock tree stage of the release run, and the hold at the SRAM
       pins in the flow's timing, 26.4 ps on global routes after repair in
       release 1.4 and 22.7 ps on the extracted routes after power recovery
       in release 1.5 (run 61)
   * - R19
     - Synthesis ties an inferred gate's test enable low, so in scan shift
       the registers behind it hold and every chain through them fails.
     - serious
     - Every new gate is the project's ``zpr_clock_gate`` with its test
       enable on ``scan_en``, and none is inferred.
     - the scan shift simulation through every chain, which fails on a
       gate whose test enable is not ``scan_en``; seen to fail on five bad
       netlists (test enable tied low, on ``scan_mode``, on an inverted
       ``scan_en``, on a logic net, and at the top)
   * - R20
     - The top's extra hold delay cells sit on paths from partition
       outputs (``grp_rd``, ``bank_rd_data``, ``job_ready``), because the
       fast view held to a minimum output delay of 0 puts each output about
       30 ps earlier than the partition's own clock-to-output. Moving the
       hold into the partition's input registers would put delay in front
       of ``job_data``, the partition's worst setup path at +2.9 ps, and
       leave the top's cells where they are.
     - moderate
     - Negative minimum output budgets on those outputs, at the fast
       clock-to-output less the hold uncertainty and a margin (-20 ps for
       the reads, -5 ps for ``job_ready``). The input minimum budgets are
       kept, and all 768 budget figures are made again.
     - the budget report in all eight contexts (run 61: 768 figures, none over
       budget, least hold margin 16.6 ps at FF); the
       top's hold delay cells, 1,519 in release 1.4 and 352 in release 1.5 (record 60
       gives the three attempts)
   * - R21
     - Clock gating and dropped hold multiplexers take the synthesized cell
       area below what the frozen outline was sized for, so the floorplan
       check, which allows 55.5% to 56.5%, fails on that outline.
     - moderate
     - Area comes back after the floorplan. If synthesis leaves the
       window, the outline is derived again at 56% and the top's with it,
       with the pin order kept and the outline goals as upper bounds.
     - the floorplan check at 56.0% on the release's outline (partition
       core 149.256 x 74.790 um; the synthesized partition had fallen to
       54.7% on the old outline)
   * - R22
     - The procedure to change ``CFG`` or ``gate_en`` has a retry, taken
       when a pixel that was already complete is dispatched after the read
       of ``STATUS``. No case reached it, so a refusal that stayed in force,
       or a refused ``CTRL`` write that still changed ``enable``, would
       pass every run.
     - moderate
     - A case after ``test=cfg_lock``: the last descriptor of a complete
       pixel sent just after a ``STATUS`` read of 0, the refused write, the
       second read and the write taken, with ``CFG``, ``enable`` and the
       pixel's results checked against the model.
     - record 63: the case fails on the planted faults ``refusal_kept``
       and ``refused_ctrl_enable``, which every whole run of the top plants
       again (run 67)
   * - R23
     - A counter carry delays the registers by one cycle, and the lock
       must decide on ``STATUS`` of that later cycle. A lock that kept the
       earlier cycle's value passed every run, since no write met a carry.
     - moderate
     - Writes of ``CFG`` and ``CTRL`` aimed at the carry cycle from the
       ports, by a stream of discarded descriptors that counts
       ``DESC_DISCARDED`` to its carry, each way (taken and refused), the
       outcome decided by the model. The specification now says when a
       carry moves.
     - record 63: the planted fault ``lock_status_before_carry`` fails
       all four aimed writes and no release 1.5 run; planted again in every
       whole run of the top (run 67)
   * - R24
     - Nine mutant survivors of release 1.5's draws were named but seven
       were not analysed, so a missing check could hide behind them.
     - moderate
     - Each survivor applied by hand and read from the RTL. Control
       survivor 108 of the partition gets the run ``test=group_ready``;
       the top's survivor 14 is proved in the APB slave's context; six
       stay open with the reason why no legal stimulus shows them.
     - record 64, ``make mutant-proofs``, the mutants check of run 67
       (partition 20 of 20 in control logic); six survivors open in the
       README
   * - R25
     - An own check of ``make signoff`` that stopped failing on a bad
       input would still pass, since each was seen to fail only once, by
       hand. Planted in a copy of the project, a check whose target remakes
       its inputs would start a layout, because the copy lacks the large
       built files.
     - moderate
     - A planted fault for every own check in its level's configuration,
       run in each whole run. With ``CHECK_ONLY=1`` each check's target
       judges the files already built and fails on a missing one. Every own
       check runs before the first whole run.
     - record 65, and the faults check of both whole runs of run 67
   * - R26
     - The chip's budget needs the highest power, which is at FF, and the
       top's power check counts each partition at its whole run's TT
       figure at every corner.
     - moderate
     - Power runs of both levels at TT, SS and FF; the top's reports count
       each partition at its own run of the same corner and say which run
       each figure comes from.
     - record 66; run 67's power runs and reports, in the hand-off
   * - R27
     - A fresh clone holds no tags, so an instruction to check out a
       release's tag fails, and claims that rest on runs outside the
       repository cannot be repeated.
     - minor
     - The README names each release's commit beside its tag and builds a
       past release from its commit. Figures without a committed script
       and record were removed or marked as not kept. ``make layout-md5``
       writes the hashes that a rebuild is compared with.
     - run 67: the layouts' hashes equal run 61's list in
       ``runs/excerpts/layout_md5_1_5.txt``
   * - R28
     - With ``pts_ready`` low, the pairing unit holds a channel's first
       pixel at ``pts`` and its second at the groups, and the dispatcher
       withheld the channel's third ready pixel with four groups idle and
       the bank's slot pairs free. Every later ready pixel waited behind
       it, so the channel dropped pixels sooner than the dispatch rule of
       the interface specification allows.
     - serious
     - The pairing unit keeps each channel's head pixel and sixteen later
       entries shared by all channels in dispatch order, which hold every
       pixel that can be dispatched and not yet sent, and the dispatcher's
       hold is gone. A simulation assertion checks that a new later entry
       always finds room.
     - the case after ``test=turnaround`` (three pixels on channel 6,
       ``STATUS`` read after the third is ready, every record checked
       after the stall) fails on release 1.6's RTL; the planted fault
       ``third_pixel_withheld`` brings that RTL back in every whole run of
       the top; the case after ``test=reset_apb`` (four one-pair pixels on
       every channel with ``pts_ready`` low) fills the later entries and
       kills the mutant of their shift (runs 68 and 69)
   * - R29
     - CI ran the bench and mutants checks but not the coverage check, so
       a change that dropped stimulus or added RTL that no run reaches
       would pass CI with coverage under 90%.
     - moderate
     - The bench targets of ``make ci`` run the sign-off command's
       coverage check at both levels.
     - ``make ci`` on the commit of run 69 (record 69)
   * - R30
     - Fifteen sentences of the interface specification, the integration
       notes and the plan were false of the design, or left a question that
       a reader of the ports cannot settle: reset edges and wait states,
       buffer choice and abort order, ready latency, the turnaround after a
       stall, ``STATUS`` channel bits, counter latency, unnamed bits, and
       the top's scan port budget.
     - minor
     - Each sentence states what the design does, read from the RTL.
     - none: documents only; the plan's port-budget figures are run 69's
   * - R31
     - With ``pts_ready`` low a channel can have several pixels dispatched
       and unsent. The pairing unit matched a group's result to its
       channel's head by buffer, pixel number and job index, so the results
       of a later pixel with the head's number and buffer were taken for
       the head, and the head's records carried the later pixel's values.
     - serious
     - Each channel counts its dispatched pixels and the pixels that have
       left, and the pairing unit keeps, for each group, the counts of the
       pixels of its jobs in the order sent. A result is taken only when
       its group's oldest count is its channel's head count. Simulation
       assertions check the job counts and that a taken result carries its
       head's pixel number.
     - the case after ``test=reset_cross`` (pixels 17, 18 and 18 of channel
       4, all in buffer 0, every record checked after the stall) fails on
       release 1.7's RTL; the planted fault ``repeated_number_taken``
       brings release 1.7's match back in every whole run of the top
       (runs 70 and 71)
   * - R32
     - The sign-off command builds the bench without concurrent assertions,
       so the RTL's simulation assertions (the pairing unit's and the group
       controller's) were evaluated in the latency table's run only.
     - moderate
     - ``make bench-assertions`` runs every bench run of both levels under
       the simulator with assertions evaluated, in ``make check`` and
       ``make signoff``.
     - the planted fault ``job_count_kept`` fails 12 of the 13 runs in
       every whole run of the top; 13 of 13 pass on the release (runs 70 and 71)
   * - R33
     - The interface specification gave every access five wait states, or
       two with the core in reset, which is false next to a reset: an
       access whose first cycle with PENABLE high ends before edge 4 of the
       release of ``presetn`` is judged at edge 4, and an access pending in
       the core when ``rst_n`` is asserted takes three to five.
     - minor
     - The sections Clocks and resets and Registers state both cases, read
       from the APB slave's RTL.
     - none: documents only
   * - R34
     - The bench's edge tests scaled ``$realtime`` inside an expression,
       which the simulator of the sign-off command's bench takes as whole
       nanoseconds, so accesses and the races of ``test=cfg_lock_timing``
       that were meant to start at least 20 ps from a clock edge could
       start within it (5, 4 and 4 of the 32 races at seeds 1, 2 and 3).
     - moderate
     - Both edge tests read the time through a real variable. Every run
       checks once, 237 ps after the first ``clk`` edge, that the edge tests
       read that time within 1 ps and find it clear of the edges.
     - the check fails with the old form of the edge tests in every bench
       run of the partition, and passes in every run of both levels at
       seeds 1 to 3 in run 72 (record 72)
