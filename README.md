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
between the columns (layout of runs 46 and 47). The routed partition is in
`doc/images/zpr_group.png`.

**Release 1.1. Status: signed off.** Both levels end SIGNOFF PASS in their
release runs (`signoff run ... --release`, run 48, sign-off version 1.6d),
the partition `zpr_group` first, on the layout of release 1.0. The bench has
a new run that checks the pairing unit's turnaround between channels, which
the specification's Pairing section now states. With it the top's mutant
check catches 26 of 30 of the full draw, the bar, and its pending row is
gone (record 48). Flat timing across both levels, the partition's port
budgets in all eight placed contexts, the scan shift simulation of all 59
chains, the SLVT share and the read-back of the hand-off constraints pass
(runs 46 and 47).

## Targets and results

Release 1.1 is the layout of release 1.0, built by commit fadd081, with the
RTL frozen at commit 5578c20 and the outlines frozen in the layout settings.
Only the bench, the reference model and the specification changed since.
The layout figures come from run 47, `make signoff` from a clean checkout of
commit fadd081: both levels rebuilt, both whole sign-off runs (partition
first, figures renewed with `--record`), flat timing with the budget report,
and every own check and hand-off step. Run 46 is the same layout built in the
working folder. The bench, coverage and mutant figures and the verdicts come
from run 48, the release runs of both levels on that layout at commit
b35cc3b. Run records are in `runs/`.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Core clock, SS 0.63 V 100 C, partition | 1.111 ns | setup +19.9 ps, hold +9.8 ps (FF), extracted, 5% OCV | 47 | met |
| Core clock, top | 1.111 ns | setup +83.6 ps, hold +13.0 ps (FF) | 47 | met |
| Flat timing across both levels | closed at 900 MHz | func setup +53.0 ps (SS), hold +7.7 ps (FF); read pipeline of all 64 pairs +116.0 ps (SS) and +44.2 ps (FF), no exception | 46, 47, `make flat-timing` | met |
| Partition port budgets, all eight placed contexts | set once, held in every context and orientation | 768 figures (8 contexts, 12 port groups, setup at SS and hold at FF, both modes), none over budget; least margin 11.9 ps (hold at FF), 23.8 ps at SS | 46, 47, `make port-budgets` | met |
| APB clock, asynchronous | 10 ns | met in both whole runs; crossings bounded by maximum delays | 47 | met |
| Scan shift | 10 ns | shift setup +244.3 ps (top), +1.69 ns (partition); all 59 chains flushed in simulation | 47, `make scan-sim` | met |
| Setup / hold uncertainty | 30 / 8 ps | in the constraints of both modes; sdc check passes | 47 | met |
| Port budgets (smp 400, cpk 500, pts 610, APB 4 ns) | specification | sdc and clocks checks pass; port registers within 12.4 ps (top) and 18.6 ps (partition) of their mean clock | 47 | met |
| Hand-off constraints | self-contained, timing as the flow's | 12 files (2 levels, 2 modes, 3 corners); each alone gives the flow's slack at every endpoint and input port within 0.001 ps | 46, 47, `make sdc-readback` | met |
| Bank read latency, every bank and group | at most 11 cycles, all equal | 8 cycles for all 64 pairs and both chirps | bench `test=latency`, `make latency-table` | met |
| Sustained rate | at most 530 cycles a pair | 513 | bench `test=workload` | met |
| 100 MS/s channels, descriptors at the 1,400-cycle bound | no pixel dropped | none dropped, a pair every 576 cycles (the samples' pace); drops begin at about 1,748 cycles | bench `test=rate` | met |
| SLVT share | at most 32% of cells | 3.3% partition, 3.8% top, final netlists | 46, 47 (`make slvt-zpr_group`, `slvt-zpr`) | met |
| Static IR drop, partition | 1% | 0.47% | 47 | met |
| Static IR drop, top | 2% | 0.93% | 47 | met |
| DRC, LVS | clean | both levels clean (LVS traces metal and vias to the cells' pins; ASAP7 has no device-level deck) | 47 | met |
| Coverage | 90% of lines and branches | 99.0% / 98.0% (top), 99.4% / 98.0% (partition) | 48 | met |
| Mutants | 26 of 30, and 14 of 20 in control logic | top 26 of 30 and 17 of 20, partition 28 of 30 and 19 of 20 | 48 | met |
| Pairing unit turnaround | as the specification's Pairing section states | 55, 60, 52 and 56 cycles between the channel pairs 1 to 0, 3 to 2, 5 to 4 and 7 to 6, each as expected | bench `test=turnaround`, 48 | met |
| Die area | at most 11,930 um2 (partition) and 118,030 um2 (top), the outlines at RTL freeze | 11,925.3 and 118,022.6 um2, frozen in the layout settings | 47 (goals) | met |
| Utilization | 56% at the floorplan | 56.1% of the partition core at the floorplan stage on the frozen outline; 60.8% at the end (cells and SRAMs), spine cells 29.1% of the area outside the partitions | 46 (floorplan and views stages, `make utilization`) | met |
| Hold delay cells | reported | 721 in the partition (35 on scan paths) and 855 at the top (62), 6,623 over the die (21,501 before record 45) | 46 | - |
| Clock insertion delay | reported | `clk` at SS: partition registers 206 to 229 ps from its clock pin; spine registers 404 to 423 ps from the top's clock pin, partition registers 377 to 417 ps flat, all with the 28.7 ps port driver; `pclk` 118 to 120 ps. SS, TT and FF in the integration notes | 46, `make clock-insertion` | - |
| Size | about 214,000 cells, 32 SRAMs | 225,959 cells at synthesis over all levels, 32 SRAMs | 47 | - |

The SRAM timing view is typical only, so the figures of paths through it are
estimates, derated by 10%. The constraints set no slew limit on clock paths,
so no own measurement of clock-pin slew is made; the sign-off command reports
the worst clock slew (20.3 ps at the top, 47.3 ps in the
partition, run 47).

## What is closed and what is open

Closed:

- The specification, the reference model and the RTL of both levels, with
  the review table of every finding of the plan's review and the later
  cases. The bench passes every run at both levels, including the 100 MS/s
  run at the descriptor bound (finding R7).
- Both levels signed off: SIGNOFF PASS in the release runs of the partition
  and then the top (run 48), on the layout of release 1.0. At the top this
  covers LVS of the GDS merged with the partitions', the reset crossings,
  the gate-level runs from random starts, IR drop, DRC, timing in both modes
  at SS and FF, the goal on die area and the level check against the
  partition's run.
- The pairing unit's schedule is stated in the specification, and the bench
  run ``test=turnaround`` checks its turnaround between channels from the
  point port (record 48). The top's mutant check catches 26 of 30.
- The partition's port budgets hold in all eight placed contexts and both
  orientations, at SS and FF in both modes (`make port-budgets`, runs 46 and 47). The
  top's layout reads the partition's view held to those budgets (record 46).
- Hold repair at its cause: the scan chains follow the clock tree, and shift
  paths have their own hold margin (record 45). Delay cells fell from 21,501
  to 6,623 over the die.
- Flat timing across both levels with extracted parasitics, including the
  read pipeline of all 64 group and bank pairs.
- The hand-off (`make handoff`): GDS, LEF, Liberty, netlist and SPEF of both
  levels, a self-contained SDC for each level, mode and corner that times
  alike with the flow's constraints (`make sdc-readback`), the budgets table
  and report, flat timing reports, clock insertion and scan chain tables, the
  latency table and the integration notes, with a manifest of hashes.
- `make signoff` from a clean checkout of commit fadd081 (run 47, 75
  minutes): both levels rebuilt byte for byte as in the working folder, both
  whole sign-off runs with the locked limits, every own check and the
  hand-off, exit 0.
- `.ci/run` from a fresh clone of the release commit (tag `v1.1`) with an
  empty HOME: exit 0 in 17 minutes (record 48).

Open:

- The top's tree reaches the partitions' flip-flops 28.5 ps (SS) to 17 ps
  (FF) earlier than the spine's, and the top keeps 25 ps of functional and
  12 ps of shift hold margin for that difference (record 45).
- The views' clock-tree arcs are not yet set beside the insertion table,
  and the integration notes do not say which figure a chip tree should
  balance the block by.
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
| `make signoff` | every level from a clean checkout to GDS and views, both whole sign-off runs, flat timing with the budget report, the clock insertion and scan chain tables, the scan shift simulation, the SLVT share, the hand-off constraints and their read-back, the utilization and the hand-off |
| `make synth-zpr_group`, `make synth-zpr` | synthesis |
| `make gds-zpr_group`, `make gds-zpr` | every layout stage of a level to GDS |
| `make views-zpr_group`, `make views-zpr` | abstract and Liberty views, one session a corner |
| `make signoff-zpr_group`, `make signoff-zpr` | the whole sign-off run of a level |
| `make flat-timing`, `make port-budgets`, `make scan-sim`, `make slvt-zpr_group`, `make slvt-zpr`, `make latency-table`, `make mutant-proofs`, `make clock-insertion`, `make scan-table`, `make utilization` | the project's own checks and reports |
| `make handoff-sdc`, `make sdc-readback` | the self-contained constraints of each level, mode and corner, and their read-back against the flow's |
| `make handoff` | the hand-off views and reports in `build/handoff/`, with a manifest |
| `make doc-images` | the README's pictures |

Build products go to `build/`. The documents in `doc/` are the design plan,
the interface and behaviour specification, the design review table and the
integration notes. Run records, the table of runs and short excerpts of the
sign-off reports are in `runs/`.
