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

![Placed top level](doc/images/zpr.png)

The picture shows the top level after placement, with the eight partitions
as abstracts and the spine's cells between the columns (run 03). The placed
partition is in `doc/images/zpr_group.png`.

**Status: not signed off.** The partition `zpr_group` is signed off: its
whole sign-off run gives SIGNOFF PASS (run 15). The top level `zpr` is routed
to GDS and meets timing in every mode and corner, and flat timing across both
levels passes, but its whole sign-off run fails on LVS of the merged GDS, the
reset crossings, gate-level simulation and IR drop (run 35). Those items
stand in `signoff/pending`. The figures below come from the runs named in the
table, on the RTL of commit 29476c9 and the flow of commit c58b62f. A rebuild
of the partition from these commits gave its signed-off layout and GDS to the
byte.

## Targets and results

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Core clock, SS 0.63 V 100 C, partition | 1.111 ns | setup +45.2 ps, hold +12.9 ps (FF), extracted, 5% OCV | 15 | met, signed off |
| Core clock, top | 1.111 ns | setup +176.0 ps, hold +10.2 ps (FF) | 35 | met, top not signed off |
| Flat timing across both levels | closed at 900 MHz | func setup +40.7 ps, hold +10.4 ps; read pipeline of all 64 pairs +51.9 ps at SS, no exception | 35, `make flat-timing` | met |
| APB clock, asynchronous | 10 ns | met in the top's timing sign-off; crossings bounded by maximum delays | 35 | met |
| Scan shift | 10 ns | shift setup +264 ps (top), +5.2 ns (partition); every one of the 59 chains flushed in simulation | 15, 35, `make scan-sim` | met |
| Setup / hold uncertainty | 30 / 8 ps | in the constraints of both modes; sdc check passes | 15, 35 | met |
| Port budgets (smp 400, cpk 500, pts 610, APB 4 ns) | specification | sdc and clocks checks pass; port registers within 11.5 ps (partition) of their mean clock | 15, 35 | met |
| Bank read latency, every bank and group | at most 11 cycles | 8 cycles for all 64 pairs and both chirps | bench `test=latency` | met |
| Sustained rate | at most 530 cycles a pair | 513 | bench `test=workload` | met |
| SLVT share | at most 32% of cells | 4.3% partition, 3.6% top, final netlists | `make slvt-zpr_group`, `slvt-zpr` | met |
| Static IR drop, partition | 1% | 0.41% | 15 | met |
| Static IR drop, top | 2% | VDD 2.25%, VSS 3.26% | 35 | open |
| Size | about 214,000 cells, 32 SRAMs | 228,083 cells at synthesis (8 x 24,368 + 33,139), 32 SRAMs | 01 | - |

The SRAM timing view is typical only, so the figures of paths through it are
estimates, derated by 10%.

## What is closed and what is open

Closed:

- The specification, the reference model and the RTL of both levels, with
  the review table of every finding. The bench passes every run at both
  levels. Its runs reach 99% of lines and 98% of branches, and catch 26 of 30
  mutants at the top and 28 of 30 in the partition (run 04 lists the
  survivors that no legal stimulus can show).
- The partition, signed off (run 15). The placed partition with scan is also
  proved equal to its RTL by the project's own equivalence job in CI.
- The top's clock tree, routing, timing sign-off in both modes at SS and FF,
  flat timing, the scan shift simulation of all 59 chains, and the SLVT share.

Open:

- LVS of the top: the merged GDS misses the database's shapes and draws the
  partition unlike its library. The merge script of the top is at fault; the
  partition's own GDS passes LVS.
- Crossings of the top: synthesis maps the reset synchronizers' scan bypass
  into complex gates, through which the crossing search still sees the raw
  resets reach the registers in functional mode.
- Gate-level runs of the top: the top simulates the partitions as RTL, and
  one of their assertions fires from random start states before reset acts.
- IR drop of the top, above its 2% share at partition supply pins.
- DRC of the top: its item in run 35 had not finished when this README was
  written, so the top's DRC is unknown. The top's mutant item passed.
- A bench run at 100 MS/s with descriptors at the 1,400-cycle bound, which
  the review table asks for (finding R7).
- The structure check of the top failed in run 35 on 48 allowed constant
  scan outputs that no longer exist, since the partitions' chains now reach
  the top's scan outputs; the entry is removed and the check was not run
  again.
- The hand-off target that gathers GDS, LEF, Liberty, netlist, SPEF and SDC
  into one folder is not written yet; the views themselves are built under
  `build/` by the layout targets.

## Using the repository

The design needs the tools of this machine kind: the synthesis, place and
route, simulation and equivalence tools described in the README of `tools/`,
OpenROAD and OpenSTA, Yosys, Verilator, KLayout, the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`, and the `signoff` command, which is the
project's sign-off.

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, four-state check, bench and mutants at both levels, the partition's flow through placement with its floorplan check and equivalence, and the early sign-off run of both levels |
| `make synth-zpr_group`, `make synth-zpr` | synthesis |
| `make gds-zpr_group`, `make views-zpr_group`, `make gds-zpr` | every layout stage to GDS and the partition's timing views |
| `make signoff-zpr_group`, `make signoff-zpr` | the whole sign-off run of a level |
| `make flat-timing`, `make scan-sim`, `make slvt-zpr_group`, `make slvt-zpr` | the project's own checks |
| `make doc-images` | the README's pictures |

Build products go to `build/`. The documents in `doc/` are the design plan,
the interface and behaviour specification, the design review table and the
integration notes. Run records, the table of runs and short excerpts of the
sign-off reports are in `runs/`.
