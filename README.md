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
between the columns (layout of run 51). The routed partition is in
`doc/images/zpr_group.png`.

**Main builds release 1.5,** the next full-layer revision, which has
release 1.4's register change in its RTL (`ID` stays 0x5A500101, since the
register behaviour is the same). The RTL freeze moved to the commit that
folded the change in. Release 1.4 is built from its tag: check out `v1.4`
beside this checkout and run `make signoff` there. Retired from main with
the fold-in: release 1.4's patch and fragment in `eco/`, its patched copy
(`eco-source`, `eco-cases`, `eco-synth`, `bench-seeds-zpr_eco`), its
sign-off configuration `signoff/zpr_eco.toml` and the level `zpr_eco` of
the hand-off. The ECO stage (`make eco ECO_FRAGMENT=...`), the reports on
an ECO's database and the spare table stay in the flow. The table below is
still release 1.4's until release 1.5 is signed off.

**Release 1.4. Status: signed off.** `make signoff` from a clean checkout
of the release commit 0ef8710 (tag `v1.4`, run 57) gives SIGNOFF PASS for
`zpr_group`, `zpr` and `zpr_eco`, every own step passes, and CI passes on
that commit. The spine's registers now lock the
configuration while jobs run: a write to `CFG`, or a write to `CTRL` that
changes `gate_en`, ends with PSLVERR, read data 0 and no effect while any
of `STATUS` bits 15 to 0 is set, and `ID` reads 0x5A500101, whose low byte
is the revision (1). The change is a metal-only ECO on release 1.3's routed
top: 17 spare gates in eight of the spine's clusters connected, 51 nets routed
again, the other 43,128 nets and every cell where they were, the base
layers, V7 to M9, the pins, their order, the outline and the clock tree
unchanged, and the partition not touched. The frozen RTL, bench and
scripts still rebuild release 1.3's database byte for byte; the RTL and
bench change is `eco/release_1_4.patch`, which make applies to a copy, and
the gate-level change is the fragment `eco/release_1_4.frag`. The ECO's own
sign-off configuration gives SIGNOFF PASS (run 55): equivalence of the
ECO's netlist with the resynthesized patched RTL, the frozen table against
release 1.3's final database, no cell added or removed, and the bench with
the new runs. Flat timing, the read pipeline, the budgets in all eight
contexts, the tree balance, the insertion table, the hand-off constraints
and their read-back were run again on the ECO's database, and `make
handoff` gives the ECO's top as the level `zpr_eco` beside release 1.3's.
`make signoff` from a clean checkout of commit 18eee51 (run 56) rebuilt the
partition, the base and the ECO byte for byte, and gave SIGNOFF PASS for
`zpr_group`, `zpr` and `zpr_eco` and a pass in every own step but the last:
the hand-off refused the ECO's tree balance report, which that step had
written before the ECO's SPEF. Commit 0ef8710 orders the steps, and run 57
is `make signoff` from a clean checkout of it: exit 0 after 2 hours 28
minutes, every layout byte for byte as before. CI passed on 18eee51 and on
0ef8710.

**Release 1.3** (tag `v1.3`, commit 6b236b8, run 53) laid both levels out
again from the frozen RTL with spare cells in their base layers: 26
clusters in the partition (four of them in the SRAM channels) and 52 in the
spine, 386 and 780 cells, each with two NAND2, two NOR2, a NAND3, a NOR3,
two inverters, an AOI22, an OAI22, an AO22, an XNOR2, a BUFx4, a scan
flip-flop and a tie-low cell, and added the ECO stage (`make eco`). Its
layout is release 1.4's base.

## Targets and results

Release 1.4 is release 1.3's layout (commit f94846a, RTL frozen at commit
5578c20, outlines frozen in the layout settings) with the ECO of
`eco/release_1_4.frag` on the top. Both layouts repeat byte for byte, so
the figures of release 1.3's base come from run 53, `make signoff` from a
clean checkout of release 1.3, and those after the ECO from run 55 in the
working folder (record 55 has every figure before and after). Where a
figure moved with the ECO, the row says so; every other figure is the same
on both databases. Run records are in `runs/`.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Core clock, SS 0.63 V 100 C, partition | 1.111 ns | setup +2.9 ps, hold +9.4 ps (FF), extracted, 5% OCV | 51, 53 | met |
| Core clock, top | 1.111 ns | setup +93.4 ps, hold +9.4 ps (FF), the same after the ECO | 51, 53, 55 | met |
| Flat timing across both levels | closed at 900 MHz | func setup +44.1 ps (SS), hold +9.4 ps (FF); read pipeline of all 64 pairs +164.2 ps (SS) and +65.6 ps (FF), no exception; the same on the ECO's database | 51, 53, 54, `make flat-timing`, `make eco-flat-timing` | met |
| Partition port budgets, all eight placed contexts | set once, held in every context and orientation | 768 figures (8 contexts, 12 port groups, setup at SS and hold at FF, both modes), none over budget; least margin 56.7 ps (hold at SS), 23.9 ps (hold at FF, `bank_wr` into `u_group4`), 135.6 ps (setup at SS); on the ECO's database none over, least margins the same | 51, 53, 54, `make port-budgets` | met |
| APB clock, asynchronous | 10 ns | met in both whole runs; crossings bounded by maximum delays | 51, 53 | met |
| Scan shift | 10 ns | shift setup +259.2 ps (top; +258.7 ps after the ECO), +1.69 ns (partition); all 59 chains flushed in simulation, the spare flip-flops (22 in the partition, 52 at the top) checked tied off and on no chain | 51, 53, `make scan-sim` | met |
| Setup / hold uncertainty | 30 / 8 ps | in the constraints of both modes; sdc check passes | 51, 53 | met |
| Port budgets (smp 400, cpk 500, pts 610, APB 4 ns) | specification | sdc and clocks checks pass; port registers within 9.2 ps (top) and 19.1 ps (partition) of their mean clock | 51, 53 | met |
| Hand-off constraints | self-contained, timing as the flow's | 12 files (2 levels, 2 modes, 3 corners) and 6 of the ECO's top; each alone gives the flow's slack at every endpoint and input port | 51, 53, 55, `make sdc-readback`, `make eco-sdc-readback` | met |
| Configuration lock and revision (release 1.4) | specification, Registers section | bench runs `test=cfg_lock` and `test=cfg_lock_timing` and the `ID` check pass on the patched RTL, and every run of the patched copy passes at seeds 1 to 3; the new runs fail on the frozen RTL | 54, 55, `make bench-seeds-zpr_eco` | met |
| Metal-only ECO (release 1.4) | no cell added, moved or removed; partition not touched; equivalent to the resynthesized patched RTL | 0 added, 0 removed, 0 moved, 0 resized; 51 nets routed again, 43,128 held; frozen base layers, V7 to M9, pins, pin order, outline and clock tree; equivalence of all outputs, registers and macro inputs; SIGNOFF PASS of the ECO's configuration | 55 | met |
| Bank read latency, every bank and group | at most 11 cycles, all equal | 8 cycles for all 64 pairs and both chirps | bench `test=latency`, `make latency-table` | met |
| Sustained rate | at most 530 cycles a pair | 513 | bench `test=workload` | met |
| 100 MS/s channels, descriptors at the 1,400-cycle bound | no pixel dropped | none dropped, a pair every 576 cycles (the samples' pace); drops begin at about 1,748 cycles | bench `test=rate` | met |
| SLVT share | at most 32% of cells | 3.6% partition, 3.5% top, final netlists | 51 (`make slvt-zpr_group`, `slvt-zpr`) | met |
| Static IR drop, partition | 1% | 0.42% | 51, 53 | met |
| Static IR drop, top | 2% | 0.94% | 51, 53 | met |
| DRC, LVS | clean | both levels clean (LVS traces metal and vias to the cells' pins; ASAP7 has no device-level deck) | 51, 53 | met |
| Coverage | 90% of lines and branches | 99.0% / 98.0% (top, before and after the ECO), 99.4% / 98.0% (partition) | 51, 53, 55 | met |
| Mutants | 26 of 30, and 14 of 20 in control logic | top 26 of 30 and 17 of 20 (before and after the ECO), partition 28 of 30 and 19 of 20 | 51, 53, 55 | met |
| Pairing unit turnaround | as the specification's Pairing section states | 55, 60, 52 and 56 cycles between the channel pairs 1 to 0, 3 to 2, 5 to 4 and 7 to 6, each as expected | bench `test=turnaround`, 48, 51 | met |
| Die area | at most 11,930 um2 (partition) and 118,030 um2 (top), the outlines at RTL freeze | 11,925.3 and 118,022.6 um2, frozen in the layout settings | 51 (goals) | met |
| Utilization | 56% at the floorplan | 56.1% of the partition core at the floorplan stage on the frozen outline (spares come after it); 61.2% at the end (cells and SRAMs), spine cells 29.7% of the area outside the partitions | 51 (floorplan and views stages, `make utilization`) | met |
| Hold delay cells | reported | 836 in the partition (29 on scan paths) and 1,519 at the top (54), 8,207 over the die (721 and 584 in release 1.2) | 51 | - |
| Clock insertion delay | reported | `clk` at SS: partition registers 205 to 229 ps from its clock pin; spine registers 368 to 380 ps from the top's clock pin, partition registers 368 to 399 ps flat, all with the 17.5 ps port driver; `pclk` 114 to 116 ps. SS, TT and FF in the integration notes | 51, 53, `make clock-insertion` | - |
| Clock balance between the levels | partitions' and spine's flip-flops within 10 ps at SS and FF | mean insertion flat, partitions less spine: +6.4 ps (SS), +4.4 ps (TT), +3.8 ps (FF); +4.5 ps and +2.3 ps at the clock tree stage, and on both final databases | 51, 53, 55, `make clock-insertion`, `make tree-balance`, `make eco-tree-balance` | met |
| Views' clock-tree arcs | each explained against the insertion table within 2 ps | 18 arcs (2 levels, 3 corners, min and max, both clocks at the top), largest residual 0.1 ps | 51, 53, `make view-arcs` | met |
| Spare cells | every placed cell within 20 um of a free spare of each kind | partition 26 clusters, 360 spares, farthest 17.5 um (AOI22); top 52 clusters, 728 spares, farthest 16.9 um (AO22); the spare flip-flop is not judged from the 2,190 cells in the SRAM channels (up to 48.8 um); after the ECO 17 spares used, top farthest 19.7 um (NOR3) | 51, 53, 55, `make spare-table`, `make eco-spare-table` | met, but see open |
| Size | about 214,000 cells, 32 SRAMs | 225,959 cells at synthesis over all levels, 32 SRAMs; 258,144 after layout, of which 3,868 spares (386 in each partition, 780 at the top) | 51 | - |

The SRAM timing view is typical only, so the figures of paths through it are
estimates, derated by 10%. The constraints set no slew limit on clock paths,
so no own measurement of clock-pin slew is made; the sign-off command reports
the worst clock slew (22.4 ps at the top, 47.4 ps in the
partition, run 51).

## What is closed and what is open

Closed:

- The specification, the reference model and the RTL of both levels, with
  the review table of every finding of the plan's review, the later cases
  and the review of the engineering-change plan (rows E12 to E16). The bench
  passes every run at both levels, including the 100 MS/s run at the
  descriptor bound (finding R7).
- Spare cells in both levels' base layers, placed after global placement
  and before the clock tree (`make spares-LEVEL`), with dont_touch on the
  gates and ties, and the spare flip-flops tied off, off the chains and out
  of the trees, kept on their LVT master through repair (records 51 and
  52). The spare table (`make spare-table`) is written from each level's
  final database and goes into the hand-off; it was seen to fail on a
  removed spare, a connected output, a half-used spare, an open clock pin,
  an unparsed line, a wrong master and a reach limit of 5 um.
- The ECO stage (`make eco`): the mapper puts a gate-level fragment on the
  nearest free spares that keep every cell in reach of the next change, the
  stage routes only the patched nets with every other net held as special
  wiring, stops on a router marker, an antenna fault or a changed cell, and
  compares every other net's wiring and every cell with the base. The trial
  with release 1.4's change on this base (record 52): 17 gates on spares
  within 18 um of their pins, 51 nets rerouted, 43,128 held and unchanged, no
  router marker, the frozen check against the base passing, the spare table
  after the patch passing, and setup and hold through the spares at least
  93.7 and 104.4 ps. The trial changed the spare plan before release.
- Release 1.4: the register lock and the `ID` revision in the
  specification and the reference model; the RTL and bench patch in `eco/`
  with its bench runs (`test=cfg_lock`, `test=cfg_lock_timing`, `ID`), each
  of which fails on the frozen RTL; the ECO on release 1.3's routed top,
  with its own sign-off configuration (`signoff/zpr_eco.toml`) and SIGNOFF
  PASS in its whole run (run 55): equivalence with the resynthesized
  patched RTL, the frozen table against release 1.3's final database, no
  cell added or removed, bench, mutants 26 of 30 and 17 of 20, coverage.
  On the ECO's database, flat timing, the read pipeline of all 64 pairs,
  the budgets in all eight contexts, the tree balance, the insertion table,
  the views' clock-tree arcs, the hand-off constraints and their read-back,
  the views and the spare table with the used spares named all pass;
  `make handoff` gives the ECO's top as `zpr_eco` beside release 1.3's,
  and the integration notes say what changed for software and the chip.
  `make signoff` builds the patched copy, its synthesis, the ECO and every
  check of it after those of the base.
- Both levels of release 1.3 signed off: SIGNOFF PASS in the whole runs of
  `make signoff` from a clean checkout of the release commit, the
  partition and then the top (run 53), every own check passing, exit 0
  after 97 minutes; the layouts came out byte for byte as in the working
  folder's run 51.
- `.ci/run` from a fresh clone of the release commit (tag `v1.3`) with an
  empty HOME: exit 0 in 18 minutes (record 53). At the
  top this covers LVS of the GDS merged with the partitions', the reset
  crossings, the gate-level runs from random starts, IR drop, DRC, timing in
  both modes at SS and FF, the goal on die area and the level check against
  the partition's run.
- The top's clock tree is balanced to the partitions' flip-flops, built for
  the partition's measured insertion plus one tree level and trimmed at each
  partition pin; both levels' flip-flops see `clk` within 7 ps of each
  other at SS, TT and FF.
- The views' clock-tree arcs are explained term by term against the
  insertion table (`make view-arcs`), and the integration notes say what the
  arcs contain and which figure a chip tree balances each level by.
- The partition's port budgets hold in all eight placed contexts and both
  orientations, at SS and FF in both modes (`make port-budgets`). The top's
  placement and repair read the partition's slow view held to the max
  budgets (record 46), and its hold repair at FF the fast view held to the
  min budgets (record 51).
- Flat timing across both levels with extracted parasitics, including the
  read pipeline of all 64 group and bank pairs.
- The hand-off (`make handoff`): GDS, LEF, Liberty, netlist and SPEF of both
  levels, a self-contained SDC for each level, mode and corner that times
  alike with the flow's constraints (`make sdc-readback`), the budgets table
  and report, flat timing reports, the clock insertion table and the
  clock-tree arc report, the scan chain table, the spare table of each
  level, the latency table and the integration notes, with a manifest of
  hashes.

Open:

- The channel clusters hold no flip-flop, as the plan has it, so 205
  flip-flops in the partition's SRAM channels, most of them bank registers
  in the port gap, are more than 20 um from a spare flip-flop (up to
  48.8 um). The spare table reports this distance and does not judge it.
- The partition's setup is +2.9 ps, on the `job_data` input ports (record
  51); it passes, with less margin than release 1.2's +19.9 ps.
- The top's hold delay cells rose from 584 to 1,519 with the hold repair on
  the min budgets, more than the repair needs for flat timing alone.
- The project has no equivalence job of its own at the top. The ECO's
  netlist is proved against the resynthesized patched RTL by the sign-off
  command's equivalence check in the ECO's whole run; the job that proved
  the trial's fragment directly against the patched RTL ran outside the
  repository and was not brought in.
- The ECO stage routes a net that loses pins again from scratch instead of
  trimming it, and reports the timing through the spares without judging
  it (the ECO's whole run judges it). The frozen check starts from the
  base's DEF, since the sign-off command cannot read the router's database
  format; M1 cannot be frozen, as the spares' new connections add vias
  from M1.
- The bench of release 1.4 never takes the procedure's retry path (a
  write refused after `STATUS` read 0, then read and written again), and
  no case aims a write at the cycle in which a counter carry delays the
  registers by one cycle; `test=cfg_lock_timing` sweeps writes across
  dispatches and the last record instead.
- After the trim, single partitions lie up to 8 ps from the aim, since the
  trim buffers come in steps of about 20 ps. The balance is set at SS.
- Survivors 5, 9, 14 and 21 of the top's full draw stay, with the answers of
  record 39; survivor 5 is equivalent after reset (`make mutant-proofs`),
  while the check's own proof stops at its fixed CPU limit of 20 s at this
  size.

## RTL freeze

The RTL is frozen at commit 5578c20, after the last changes that the runs
called for (records 36 to 39). Later changes go in as metal-only ECOs on the
frozen database: the RTL and bench change as a patch in `eco/`, and the same
change as a fragment of spare kinds that `make eco` maps onto the spares.
`eco/` holds release 1.4's change, which the ECO trial of record 52 used
and which release 1.4 is.

## Using the repository

The design needs the tools of this machine kind: the synthesis, place and
route, simulation and equivalence tools described in `tools/README.rst`,
OpenROAD and OpenSTA, Yosys, Verilator, KLayout, the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`, and the `signoff` command, which is the
project's sign-off.

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, four-state check, latency table, bench and mutants at both levels, the mutant equivalence proofs, the partition's flow through placement with its floorplan check and equivalence, the early sign-off run of both levels, and the patched copy's cases and its bench, also at seeds 1 to 3 |
| `make signoff` | every level from a clean checkout to GDS and views, the whole sign-off runs of both levels, the top's tree balance, flat timing with the budget report, the clock insertion table and the clock-tree arc report, the scan chain table, the scan shift simulation, the spare table, the SLVT share, the hand-off constraints and their read-back, the utilization; then the patched copy, its synthesis, cases and bench at seeds 1 to 3, the ECO, its whole sign-off run and its own checks; and the hand-off |
| `make eco-source`, `make eco-synth`, `make eco-cases`, `make bench-zpr_eco`, `make bench-seeds-zpr_eco` | the sources patched with `eco/release_1_4.patch` in `build/eco/src`, their synthesis, the patched cases checked against their generator, and the bench on the copy, also with every run at seeds 1 to 3 |
| `make signoff-zpr_eco` | the ECO's whole sign-off run (`signoff/zpr_eco.toml`) |
| `make eco-flat-timing`, `make eco-tree-balance`, `make eco-clock-insertion`, `make eco-view-arcs`, `make eco-views`, `make eco-spare-table`, `make eco-handoff-sdc`, `make eco-sdc-readback` | the own checks and reports on the ECO's database, in `build/eco/zpr` |
| `make eco ECO_FRAGMENT=FILE [ECO_LEVEL=zpr] [ECO_DIR=...]` | a metal-only ECO on a level's routed database: the fragment mapped onto free spares, only its nets routed, the comparison with the base and the GDS, in a build folder of its own |
| `make synth-zpr_group`, `make synth-zpr` | synthesis |
| `make gds-zpr_group`, `make gds-zpr` | every layout stage of a level to GDS |
| `make views-zpr_group`, `make views-zpr` | abstract and Liberty views, one session a corner |
| `make signoff-zpr_group`, `make signoff-zpr` | the whole sign-off run of a level |
| `make spare-table`, `make flat-timing`, `make port-budgets`, `make scan-sim`, `make slvt-zpr_group`, `make slvt-zpr`, `make latency-table`, `make mutant-proofs`, `make clock-insertion`, `make view-arcs`, `make tree-balance`, `make scan-table`, `make utilization` | the project's own checks and reports |
| `make handoff-sdc`, `make sdc-readback` | the self-contained constraints of each level, mode and corner, and their read-back against the flow's |
| `make handoff` | the hand-off views and reports in `build/handoff/`, with a manifest |
| `make doc-images` | the README's pictures |

Build products go to `build/`. The documents in `doc/` are the design plan,
the interface and behaviour specification, the design review table and the
integration notes. Run records, the table of runs and short excerpts of the
sign-off reports are in `runs/`.
