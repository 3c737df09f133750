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

**Status: not signed off.** Both levels are synthesized at full size and
placed. Clock trees, routing, GDS, the whole sign-off run and flat timing
have not been run yet. The figures below come from the runs named in the
table, made on the RTL of commit 1085679 with the flow of commit 27aa1d2.

## Targets and results

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Core clock, SS 0.63 V 100 C | 1.111 ns | placed, ideal clock: partition WNS -22.2 ps, top 0 ps | 03 | open |
| APB clock, asynchronous | 10 ns | constrained; early sign-off run passes | 03 | open |
| Scan shift | 10 ns | constrained; not timed with a tree | - | open |
| Setup / hold uncertainty | 30 / 8 ps | in the SDC of both modes; early sdc check passes | 03 | open |
| Port budgets (smp 400, cpk 500, pts 610, APB 4 ns) | specification | in the SDC; early sdc check passes | 03 | open |
| Bank read latency, every bank and group | at most 11 cycles | 8 cycles for all 64 pairs, both chirps | bench `test=latency` | met in RTL simulation |
| Sustained rate | at most 530 cycles a pair | 513 | bench `test=workload` | met in RTL simulation |
| SLVT share | at most 32% of cells | 3.6% in the partition at synthesis | 01 | open until routed |
| Static IR drop | 3% a rail (1% partition, 2% top) | not measured | - | open |
| Size | about 214,000 cells, 32 SRAMs | 228,083 cells at synthesis (8 x 24,368 + 33,139), 32 SRAMs | 01 | - |
| Flat timing with extracted parasitics | closed at 900 MHz | not run | - | open |

## What is closed and what is open

Closed:

- The specification, the reference model and the RTL of both levels. The
  bench passes every run at both levels (`signoff run --only
  lock,design,bench`), and its runs reach 90% of lines and branches.
- Synthesis of both levels with registers kept; the placed partition with its
  scan flip-flops is proved equal to the RTL.
- Floorplan, power grid, scan insertion and placement of both levels, held to
  the floorplan and scan targets by `scripts/check_floorplan.py`; the early
  sign-off run passes on both levels.

Open (each stands in `signoff/pending` where the sign-off command judges it):

- Mutants at the top level: 23 of 30 caught over all modules, against 26.
- Clock trees, routing, GDS, timing views, IR drop, DRC and LVS, and the whole
  sign-off run of each level.
- Flat timing across both levels, the scan shift simulation through every
  chain, clock-pin slew, the SLVT share on the final netlist.
- A bench run at 100 MS/s with descriptors at the 1,400-cycle bound, which the
  review table asks for (finding R7).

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
| `make place-zpr_group`, `make place-zpr` | floorplan, power grid, scan and placement |
| `make bench`, `make mutants`, `make early` | parts of sign-off |
| `make doc-images` | the README's pictures |

Build products go to `build/`. The documents in `doc/` are the design plan,
the interface and behaviour specification, the design review table and the
integration notes. Run records and the table of runs are in `runs/`.
