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
between the columns (layout of run 43). The routed partition is in
`doc/images/zpr_group.png`.

**Status: not signed off.** The partition `zpr_group` is signed off: its
whole sign-off run gives SIGNOFF PASS (run 43, sign-off version 1.6d). The
top level `zpr` passes 29 checks of its whole run and ends SIGNOFF OPEN
(run 43). Its one open item is the mutant check of the full draw, 25 of 30
caught against 26, which stands in `signoff/pending` with a reason that
starts with 'tool:'. One survivor is equivalent, and the project's own proof
(`make mutant-proofs`, with the equivalence tool) stands in for the check's
proof, which stops at a fixed CPU limit at the top's size, again in version
1.6d. The other four survivors cannot be shown at the top's ports (record
39). Flat timing across both levels, the scan shift simulation of all 59
chains and the SLVT share pass.

## Targets and results

Figures come from the runs named in the table, on the RTL frozen at commit
5578c20. The partition's layout is that of run 36, which the flow of commit
e6224b9 rebuilds byte for byte; the top's layout is that of run 43, built by
the flow of commit e6224b9. Run records are in `runs/`.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Core clock, SS 0.63 V 100 C, partition | 1.111 ns | setup +45.2 ps, hold +12.9 ps (FF), extracted, 5% OCV | 43 | met |
| Core clock, top | 1.111 ns | setup +103.7 ps, hold +10.4 ps (FF) | 43 | met |
| Flat timing across both levels | closed at 900 MHz | func setup +40.7 ps (SS), hold +10.6 ps (FF); read pipeline of all 64 pairs +59.6 ps (SS) and +34.2 ps (FF), no exception | 43, `make flat-timing` | met |
| APB clock, asynchronous | 10 ns | met in both whole runs; crossings bounded by maximum delays | 43 | met |
| Scan shift | 10 ns | shift setup +192.8 ps (top), +5.2 ns (partition); all 59 chains flushed in simulation | 43, `make scan-sim` | met |
| Setup / hold uncertainty | 30 / 8 ps | in the constraints of both modes; sdc check passes | 43 | met |
| Port budgets (smp 400, cpk 500, pts 610, APB 4 ns) | specification | sdc and clocks checks pass; port registers within 9.1 ps (top) and 11.5 ps (partition) of their mean clock | 43 | met |
| Bank read latency, every bank and group | at most 11 cycles, all equal | 8 cycles for all 64 pairs and both chirps | bench `test=latency`, `make latency-table` | met |
| Sustained rate | at most 530 cycles a pair | 513 | bench `test=workload` | met |
| 100 MS/s channels, descriptors at the 1,400-cycle bound | no pixel dropped | none dropped, a pair every 576 cycles (the samples' pace); drops begin at about 1,748 cycles | bench `test=rate` | met |
| SLVT share | at most 32% of cells | 4.3% partition, 2.5% top, final netlists | 43 (`make slvt-zpr_group`, `slvt-zpr`) | met |
| Static IR drop, partition | 1% | 0.41% | 43 | met |
| Static IR drop, top | 2% | 0.94% | 43 | met |
| DRC, LVS | clean | both levels clean (LVS traces metal and vias to the cells' pins; ASAP7 has no device-level deck) | 43 | met |
| Coverage | 90% of lines and branches | 99.0% / 98.0% (top), 99.4% / 98.0% (partition) | 43 | met |
| Mutants | 26 of 30, and 14 of 20 in control logic | top 25 of 30 and 17 of 20, partition 28 of 30 and 19 of 20 | 43 | open at the top (pending, 'tool:'), met in the partition |
| Utilization | 56% at the floorplan | partition 62.2% of its core at the end (cells and SRAMs), spine cells 29.2% of the area outside the partitions | 36 (partition), 43 (top), views stage | - |
| Clock latency and skew | reported | `clk` at SS: partition 165 to 217 ps (53 ps skew, SRAM clock pins included); top 116 ps at the partitions' clock pins, which the tree balances with their own insertion, to 374 ps at the spine's registers; flat across both levels 310 to 424 ps, 115 ps skew. `pclk` 20 ps flat | 36 (partition), 43 (top and flat; views stage, `make flat-timing`) | - |
| Size | about 214,000 cells, 32 SRAMs | 225,987 cells at synthesis over all levels, 32 SRAMs | 43 | - |

The SRAM timing view is typical only, so the figures of paths through it are
estimates, derated by 10%. The constraints set no slew limit on clock paths,
so no own measurement of clock-pin slew is made; the sign-off command reports
the worst clock slew (24.2 ps at the top, 38.3 ps in the partition, run 43).

## What is closed and what is open

Closed:

- The specification, the reference model and the RTL of both levels, with
  the review table of every finding of the plan's review and the later
  cases. The bench passes every run at both levels, including the 100 MS/s
  run at the descriptor bound (finding R7).
- The partition, signed off (run 43).
- At the top: LVS of the GDS merged with the partitions', the reset
  crossings, the gate-level runs from random starts, IR drop, DRC, timing in
  both modes at SS and FF, and the level check against the partition's run
  (run 43).
- The top's repair after the tree and on global routes uses the partition's
  timing view of each corner (run 43).
- Flat timing across both levels with extracted parasitics, including the
  read pipeline of all 64 group and bank pairs, the scan shift simulation of
  all 59 chains, the SLVT share, and the hand-off views of both levels
  (`make handoff`, with a manifest of hashes).
- `make signoff` from a fresh checkout (79 minutes), which rebuilds every
  hand-off file, the top's merged GDS included, byte for byte as in run 43,
  and `.ci/run` with an empty HOME (17 minutes at commit fefcf2f, exit 0),
  both run 44.

Open:

- The top's mutant check of the full draw: 25 of 30 against 26 (run 43).
  Survivor 5 is equivalent, proved after reset by `make mutant-proofs`
  (with the equivalence tool, not by the sign-off command, whose proof stops
  at a fixed CPU limit of 20 s at this size). Survivors 6, 9, 14 and 21
  change nothing at the top's ports that the specification fixes (record
  39). A bench check of the partition outputs in reset catches 21, but
  sign-off's design check rejects a bench that reaches inside the design.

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
| `make signoff` | every level from a clean checkout to GDS and views, both whole sign-off runs, flat timing, the scan shift simulation, the SLVT share and the hand-off views |
| `make synth-zpr_group`, `make synth-zpr` | synthesis |
| `make gds-zpr_group`, `make gds-zpr` | every layout stage of a level to GDS |
| `make views-zpr_group`, `make views-zpr` | abstract and Liberty views, one session a corner |
| `make signoff-zpr_group`, `make signoff-zpr` | the whole sign-off run of a level |
| `make flat-timing`, `make scan-sim`, `make slvt-zpr_group`, `make slvt-zpr`, `make latency-table`, `make mutant-proofs` | the project's own checks |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels, the flat timing reports and the latency table in `build/handoff/`, with a manifest |
| `make doc-images` | the README's pictures |

Build products go to `build/`. The documents in `doc/` are the design plan,
the interface and behaviour specification, the design review table and the
integration notes. Run records, the table of runs and short excerpts of the
sign-off reports are in `runs/`.
