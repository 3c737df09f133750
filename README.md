# Tremolite-ZPR

Tremolite-ZPR is the zoom-spectrum peak refiner and chirp-pair solver of an
FMCW lidar SoC. It takes eight channels of raw beat samples and the coarse
peaks that the upstream FFT found in them, recomputes each peak on a grid of
twelve Goertzel bins, refines it by parabolic interpolation, and pairs
up-chirp with down-chirp peaks into point records. It is built in ASAP7 for
900 MHz at SS, 0.63 V, 100 C, as eight copies of one hardened lane-group
partition (`zpr_group`, each with four 256x64 SRAMs and six lanes) in
mirrored pairs around a spine (`zpr`) that holds the ingest writer, the
dispatcher, an 8x8 crossbar of 64-bit read words, the pairing unit and the
registers.

![Routed top level](doc/images/zpr.png)

The picture shows the routed top level without its power grid, with the
eight partitions drawn as their abstracts and the spine's cells and wiring
between the columns (layout of runs 49 and 50). The routed partition is in
`doc/images/zpr_group.png`.

**Release 1.2. Status: signed off.** Both levels end SIGNOFF PASS in the
whole runs of `make signoff` from a clean checkout of commit 42c203c (run
50, sign-off version 1.6d), the partition `zpr_group` first. The top's
clock tree now reaches each partition's clock pin earlier than the spine's
flip-flops by the partition's measured insertion, so both levels' flip-flops
see `clk` within 3 ps of each other at SS, TT and FF, where release 1.1 had
the partitions' flip-flops 28.5 ps early at SS. The top's hold margins are
back to 15 ps functional and 8 ps shift, and its hold delay cells fell from
855 to 584 (record 49). The views' clock-tree arcs are set beside the
insertion table term by term, and the integration notes say which figure a
chip tree balances the block by. The partition's layout is that of release
1.0, rebuilt byte for byte. Flat timing across both levels, the partition's
port budgets in all eight placed contexts, the scan shift simulation of all
59 chains, the SLVT share and the read-back of the hand-off constraints
pass.

## Targets and results

Release 1.2 is the layout of commit 42c203c, with the RTL frozen at
commit 5578c20 and the outlines frozen in the layout settings. The figures
come from run 50, `make signoff` from a clean checkout of that commit: both
levels rebuilt, both whole sign-off runs (partition first, figures renewed
with `--record`), flat timing with the budget report, the tree balance and
clock-tree arc reports, and every own check and hand-off step. Run 49 is the
same layout built in the working folder, with the figures before and after
in record 49. Run records are in `runs/`.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Core clock, SS 0.63 V 100 C, partition | 1.111 ns | setup +19.9 ps, hold +9.8 ps (FF), extracted, 5% OCV | 50 | met |
| Core clock, top | 1.111 ns | setup +69.4 ps, hold +9.0 ps (FF) | 49, 50 | met |
| Flat timing across both levels | closed at 900 MHz | func setup +53.0 ps (SS), hold +9.0 ps (FF); read pipeline of all 64 pairs +99.9 ps (SS) and +42.3 ps (FF), no exception | 49, 50, `make flat-timing` | met |
| Partition port budgets, all eight placed contexts | set once, held in every context and orientation | 768 figures (8 contexts, 12 port groups, setup at SS and hold at FF, both modes), none over budget; least margin 10.1 ps (hold of the result outputs at SS), 11.1 ps (hold at FF), 98.6 ps (setup at SS) | 49, 50, `make port-budgets` | met |
| APB clock, asynchronous | 10 ns | met in both whole runs; crossings bounded by maximum delays | 50 | met |
| Scan shift | 10 ns | shift setup +203.0 ps (top), +1.69 ns (partition); all 59 chains flushed in simulation | 49, 50, `make scan-sim` | met |
| Setup / hold uncertainty | 30 / 8 ps | in the constraints of both modes; sdc check passes | 50 | met |
| Port budgets (smp 400, cpk 500, pts 610, APB 4 ns) | specification | sdc and clocks checks pass; port registers within 7.0 ps (top) and 18.6 ps (partition) of their mean clock | 50 | met |
| Hand-off constraints | self-contained, timing as the flow's | 12 files (2 levels, 2 modes, 3 corners); each alone gives the flow's slack at every endpoint and input port within 0.001 ps | 49, 50, `make sdc-readback` | met |
| Bank read latency, every bank and group | at most 11 cycles, all equal | 8 cycles for all 64 pairs and both chirps | bench `test=latency`, `make latency-table` | met |
| Sustained rate | at most 530 cycles a pair | 513 | bench `test=workload` | met |
| 100 MS/s channels, descriptors at the 1,400-cycle bound | no pixel dropped | none dropped, a pair every 576 cycles (the samples' pace); drops begin at about 1,748 cycles | bench `test=rate` | met |
| SLVT share | at most 32% of cells | 3.3% partition, 2.5% top, final netlists | 49, 50 (`make slvt-zpr_group`, `slvt-zpr`) | met |
| Static IR drop, partition | 1% | 0.47% | 50 | met |
| Static IR drop, top | 2% | 0.93% | 50 | met |
| DRC, LVS | clean | both levels clean (LVS traces metal and vias to the cells' pins; ASAP7 has no device-level deck) | 50 | met |
| Coverage | 90% of lines and branches | 99.0% / 98.0% (top), 99.4% / 98.0% (partition) | 48, 50 | met |
| Mutants | 26 of 30, and 14 of 20 in control logic | top 26 of 30 and 17 of 20, partition 28 of 30 and 19 of 20 | 48, 50 | met |
| Pairing unit turnaround | as the specification's Pairing section states | 55, 60, 52 and 56 cycles between the channel pairs 1 to 0, 3 to 2, 5 to 4 and 7 to 6, each as expected | bench `test=turnaround`, 48, 50 | met |
| Die area | at most 11,930 um2 (partition) and 118,030 um2 (top), the outlines at RTL freeze | 11,925.3 and 118,022.6 um2, frozen in the layout settings | 50 (goals) | met |
| Utilization | 56% at the floorplan | 56.1% of the partition core at the floorplan stage on the frozen outline; 60.8% at the end (cells and SRAMs), spine cells 28.9% of the area outside the partitions | 50 (floorplan and views stages, `make utilization`) | met |
| Hold delay cells | reported | 721 in the partition (35 on scan paths) and 584 at the top (26), 6,352 over the die (855 at the top in release 1.1) | 49 | - |
| Clock insertion delay | reported | `clk` at SS: partition registers 206 to 229 ps from its clock pin; spine registers 389 to 406 ps from the top's clock pin, partition registers 389 to 426 ps flat, all with the 28.7 ps port driver; `pclk` 118 to 120 ps. SS, TT and FF in the integration notes | 49, 50, `make clock-insertion` | - |
| Clock balance between the levels | partitions' and spine's flip-flops within 10 ps at SS and FF | mean insertion flat, partitions less spine: +2.5 ps (SS), +1.7 ps (TT), +1.0 ps (FF); 0.0 ps and -0.8 ps at the clock tree stage | 49, 50, `make clock-insertion`, `make tree-balance` | met |
| Views' clock-tree arcs | each explained against the insertion table within 2 ps | 18 arcs (2 levels, 3 corners, min and max, both clocks at the top), largest residual 0.1 ps | 49, 50, `make view-arcs` | met |
| Size | about 214,000 cells, 32 SRAMs | 225,959 cells at synthesis over all levels, 32 SRAMs | 47, 50 | - |

The SRAM timing view is typical only, so the figures of paths through it are
estimates, derated by 10%. The constraints set no slew limit on clock paths,
so no own measurement of clock-pin slew is made; the sign-off command reports
the worst clock slew (23.0 ps at the top, 47.3 ps in the
partition, run 50).

## What is closed and what is open

Closed:

- The specification, the reference model and the RTL of both levels, with
  the review table of every finding of the plan's review and the later
  cases. The bench passes every run at both levels, including the 100 MS/s
  run at the descriptor bound (finding R7).
- Both levels signed off: SIGNOFF PASS in the whole runs of `make signoff`
  from a clean checkout, the partition and then the top (run 50), and
  before that in the release runs of release 1.1 (run 48). At the top this
  covers LVS of the GDS merged with the partitions', the reset crossings,
  the gate-level runs from random starts, IR drop, DRC, timing in both modes
  at SS and FF, the goal on die area and the level check against the
  partition's run.
- The top's clock tree is balanced to the partitions' flip-flops: built for
  the partition's measured insertion plus one tree level, then each
  partition's clock pin trimmed to the measured figure (record 49). Both
  levels' flip-flops see `clk` within 3 ps of each other at SS, TT and FF,
  and the top's hold margins rest on the drift from estimate to extraction
  again (15 and 8 ps).
- The views' clock-tree arcs are explained term by term against the
  insertion table (`make view-arcs`), and the integration notes say what the
  arcs contain and which figure a chip tree balances each level by.
- The pairing unit's schedule is stated in the specification, and the bench
  run ``test=turnaround`` checks its turnaround between channels from the
  point port (record 48). The top's mutant check catches 26 of 30.
- The partition's port budgets hold in all eight placed contexts and both
  orientations, at SS and FF in both modes (`make port-budgets`, runs 49 and 50). The
  top's layout reads the partition's view held to those budgets (record 46).
- Hold repair at its cause: the scan chains follow the clock tree, and shift
  paths have their own hold margin (record 45). Delay cells fell from 21,501
  to 6,623 over the die.
- Flat timing across both levels with extracted parasitics, including the
  read pipeline of all 64 group and bank pairs.
- The hand-off (`make handoff`): GDS, LEF, Liberty, netlist and SPEF of both
  levels, a self-contained SDC for each level, mode and corner that times
  alike with the flow's constraints (`make sdc-readback`), the budgets table
  and report, flat timing reports, the clock insertion table and the
  clock-tree arc report, the scan chain table, the latency table and the
  integration notes, with a manifest of hashes.
- `make signoff` from a clean checkout of commit 42c203c (run 50, 90
  minutes): both levels rebuilt byte for byte as in the working folder (the
  partition as in release 1.0), both whole sign-off runs with the locked
  limits, every own check and the hand-off, exit 0. The clone's commit
  785f579 has the same tree before a rebase onto the release 1.1 documents
  (record 50).
- `.ci/run` from a fresh clone of the release commit (tag `v1.2`) with an
  empty HOME: exit 0 in 17 minutes (record 50).

Open:

- After the trim, single partitions lie up to 8 ps from the aim, since the
  trim buffers come in steps of about 20 ps; the mean is within 3 ps. The
  balance is exact at SS, as any tree's is at one corner.
- Survivors 5, 9, 14 and 21 of the top's full draw stay, with the answers of
  record 39; survivor 5 is equivalent after reset (`make mutant-proofs`),
  while the check's own proof stops at its fixed CPU limit of 20 s at this
  size.

## RTL freeze

The RTL is frozen at commit 5578c20, after the last changes that the runs
called for (records 36 to 39). Later changes to `rtl/` go in as ECOs
on the frozen database.

## Using the repository

The design needs the tools of this machine kind: the synthesis, place and
route, simulation and equivalence tools described in `tools/README.rst`,
OpenROAD and OpenSTA, Yosys, Verilator, KLayout, the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`, and the `signoff` command, which is the
project's sign-off.

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, four-state check, latency table, bench and mutants at both levels, the mutant equivalence proofs, the partition's flow through placement with its floorplan check and equivalence, and the early sign-off run of both levels |
| `make signoff` | every level from a clean checkout to GDS and views, both whole sign-off runs, the top's tree balance, flat timing with the budget report, the clock insertion table and the clock-tree arc report, the scan chain table, the scan shift simulation, the SLVT share, the hand-off constraints and their read-back, the utilization and the hand-off |
| `make synth-zpr_group`, `make synth-zpr` | synthesis |
| `make gds-zpr_group`, `make gds-zpr` | every layout stage of a level to GDS |
| `make views-zpr_group`, `make views-zpr` | abstract and Liberty views, one session a corner |
| `make signoff-zpr_group`, `make signoff-zpr` | the whole sign-off run of a level |
| `make flat-timing`, `make port-budgets`, `make scan-sim`, `make slvt-zpr_group`, `make slvt-zpr`, `make latency-table`, `make mutant-proofs`, `make clock-insertion`, `make view-arcs`, `make tree-balance`, `make scan-table`, `make utilization` | the project's own checks and reports |
| `make handoff-sdc`, `make sdc-readback` | the self-contained constraints of each level, mode and corner, and their read-back against the flow's |
| `make handoff` | the hand-off views and reports in `build/handoff/`, with a manifest |
| `make doc-images` | the README's pictures |

Build products go to `build/`. The documents in `doc/` are the design plan,
the interface and behaviour specification, the design review table and the
integration notes. Run records, the table of runs and short excerpts of the
sign-off reports are in `runs/`.
