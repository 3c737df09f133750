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

The picture shows the routed top level of release 1.5 without its power
grid, with the eight partitions drawn as their abstracts and the spine's
cells and wiring between the columns (run 61). The routed partition is in
`doc/images/zpr_group.png`.

**Release 1.5. Status: SIGNOFF PASS at both levels in `make signoff`
from a clean checkout (run 62), with every goal of the release met; the
hand-off step of that run failed on the order of the steps, which commit
6d76f8b (tag `v1.5`) fixes, and then passed in the same folder.** A clean
run of 6d76f8b itself was not made (see Open). CI passes on 6d76f8b from a
fresh clone with an empty HOME (record 62). Release 1.5 is the block's next
full-layer revision. Its RTL has release 1.4's register change (a write to
`CFG`, or to `CTRL` that changes `gate_en`, is refused with PSLVERR while
any of `STATUS` bits 15 to 0 is set; `ID` stays 0x5A500101, since its
revision byte names that behaviour), and both levels were laid out again to
take back power and area:

- Clock gating of register groups with a common enable: 22 gates in the
  partition (the fit unit's snapshot, tracking and interpolation registers,
  the lanes' shadow coefficients, fetch and group control) and 220 in the
  spine (the dispatcher's bin table, pixel numbers and job registers, the
  crossbar's returned words, the registers' counters and latency records,
  the pairing unit's stores and tags). Each is the project's clock-gate
  cell with its test enable on `scan_en`; the SRAM clocks are as they
  were. The scan shift simulation fails on a gate whose test enable is not
  `scan_en`.
- The top's hold repair at its cause: min output budgets of -20 ps on the
  partition's `grp_rd_*` and `bank_rd_data` and -5 ps on `job_ready`, at
  the fast clock-to-output less a margin; the top's margin of 5 ps with a
  hold repair on the extracted routes; and no padding of ends that already
  meet it (record 60).
- Vt and size recovery after detailed routing, on cells with setup slack
  beyond a margin, and SLVT on the job port registers from the plan.
- The outlines derived again at 56%, since the gating took the partition's
  floorplan to 54.7%: partition 151.416 x 76.950 um, top 354.996 x
  325.350 um, the pin order kept.
- A spare flip-flop in every cluster, two clusters in the port gap, and a
  spare table that judges every kind from every placed cell.

Against release 1.4, the logic's power (`power_mw` less `macro_power_mw`
at TT) fell from 12.229 to 9.788 mW in the partition (-20.0%) and from
9.875 to 5.948 mW in the spine (-39.8%); cell area from 4,122.2 to 3,915.3
um2 and from 6,200.7 to 5,726.3 um2; the top's hold delay cells from 1,519
to 352; the partition's setup rose from +2.9 to +22.4 ps. Record 58 has the
baseline, records 59 and 60 each lever's gain, and record 61 the before and
after of every figure with its reason.

Release 1.4 was the same register change as a metal-only ECO on release
1.3's routed top. Retired from main with the fold-in: release 1.4's patch
and fragment in `eco/`, its patched copy and targets, its sign-off
configuration `signoff/zpr_eco.toml` and the hand-off level `zpr_eco`. The
ECO stage (`make eco ECO_FRAGMENT=...`), the reports on an ECO's database
and the spare table stay in the flow.

## Releases

Each release is built from its commit, since a clone may hold no tags.
Clone this repository into a folder beside this checkout, so that the
sign-off command's lock check reads the same locked files, check out the
commit and run `make signoff` there, for example
`git clone REPOSITORY zpr-1.4 && cd zpr-1.4 && git checkout 0ef8710c4812 && make signoff`.

| Release | Commit | Tag | Record of its release run |
|---|---|---|---|
| 1.0 | 9801f37420b3 | `v1.0` | 47 (started at 1060b13, with two fixes of the hand-off scripts pulled in before its hand-off steps) |
| 1.1 | 3466183fe4ea | `v1.1` | 48 (release runs on release 1.0's layout) |
| 1.2 | 26f7603b86f8 | `v1.2` | 50 (of 785f579, whose tree differs from the release commit in documents and records only) |
| 1.3 | 6b236b8e83b5 | `v1.3` | 53 |
| 1.4 | 0ef8710c4812 | `v1.4` | 57 |
| 1.5 | 6d76f8ba0639 | `v1.5` | 62 (of 16524b6, which differs in the order of `make signoff`'s steps only) |

## Targets and results

The figures are those of run 61, the working folder's layout of commit
3ce8822, signed off with `--record`; `make signoff` from a clean checkout
(run 62) rebuilt both layouts byte for byte and gave the same figures. Run
records are in `runs/`.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Core clock, SS 0.63 V 100 C, partition | 1.111 ns | setup +22.4 ps, hold +7.9 ps (FF), extracted, 5% OCV | 61 | met |
| Core clock, top | 1.111 ns | setup +52.8 ps, hold +7.3 ps (FF) | 61 | met |
| Flat timing across both levels | closed at 900 MHz | func setup +12.5 ps (SS), hold +8.0 ps (FF); read pipeline of all 64 pairs +128.6 ps (SS) and +49.0 ps (FF), no exception | 61, `make flat-timing` | met |
| Partition port budgets, all eight placed contexts | set once, held in every context and orientation | 768 figures (8 contexts, 12 port groups, setup and hold at SS and at FF, both modes), none over budget; least margin 29.4 ps (hold at SS), 16.6 ps (hold at FF, `bank_wr` into `u_group5`), 90.0 ps (setup at SS) | 61, `make port-budgets` | met |
| APB clock, asynchronous | 10 ns | met in both whole runs; crossings bounded by maximum delays | 61 | met |
| Scan shift | 10 ns | shift setup +221.0 ps (top), +1.67 ns (partition); all 59 chains flushed in simulation; 30 clock gates in the partition and 229 in the spine checked on `scan_en`; the spare flip-flops (27 in the partition, 50 at the top) tied off and on no chain | 61, `make scan-sim` | met |
| Setup / hold uncertainty | 30 / 8 ps | in the constraints of both modes; sdc check passes | 61 | met |
| Port budgets (smp 400, cpk 500, pts 610, APB 4 ns) | specification | sdc and clocks checks pass; every input port buffered (electrical check) | 61 | met |
| Hand-off constraints | self-contained, timing as the flow's | 12 files (2 levels, 2 modes, 3 corners); each alone gives the flow's slack within 1 ps at every endpoint and input port | 61, `make sdc-readback` | met |
| Configuration lock and revision | specification, Registers section | bench runs `test=cfg_lock` and `test=cfg_lock_timing` and the `ID` check pass; every bench run of both levels passes at seeds 1 to 3 | 61, `make bench-seeds` | met |
| Bank read latency, every bank and group | at most 11 cycles, all equal | 8 cycles for all 64 pairs and both chirps | 61 (bench `test=latency`), `make latency-table` | met |
| Sustained rate | at most 530 cycles a pair | 513 | 61 (bench `test=workload`) | met |
| 100 MS/s channels, descriptors at the 1,400-cycle bound | no pixel dropped | none dropped, a pair every 576 cycles (the samples' pace) | 61 (bench `test=rate`) | met |
| Pairing unit turnaround | as the specification's Pairing section states | each gap from the reference model's turnaround; the bench fails a gap that differs (channel pairs 1 to 0, 3 to 2, 5 to 4 and 7 to 6) | 61 (bench `test=turnaround`) | met |
| SLVT share | at most 32% of cells | 3.0% partition, 4.2% top, final netlists | 61 (`make slvt-zpr_group`, `slvt-zpr`) | met |
| Static IR drop, partition | 1% | 0.47% | 61 | met |
| Static IR drop, top | 2% | 0.91% | 61 | met |
| DRC, LVS | clean | both levels clean (LVS traces metal and vias to the cells' pins; ASAP7 has no device-level deck) | 61 | met |
| Coverage | 90% of lines and branches | 98.9% / 97.7% (top), 99.2% / 97.6% (partition) | 61 | met |
| Mutants | 26 of 30, and 14 of 20 in control logic | top 27 of 30 and 17 of 20, partition 28 of 30 and 19 of 20 | 61 | met |
| Die area | at most 11,930 um2 (partition) and 118,030 um2 (top) | 11,651.5 and 115,497.9 um2, derived again at 56% and frozen in the layout settings | 61 (goals) | met |
| Utilization | 56% at the floorplan | 56.0% of the partition core at the floorplan stage (spares come after it); 60.8% at the end (cells and SRAMs), spine cells 27.9% of the area outside the partitions | 61 (`make utilization`) | met |
| Logic power, TT (release 1.5 goal) | partition at most 11.006 mW, top at most 8.888 mW | 9.788 mW (of 32.000 mW with the SRAMs), 5.948 mW (of 261.948 mW with the partitions); SS in the integration notes | 61 (goals, `make power-report`) | met |
| Cell area (release 1.5 goal) | at most 4,122.2 um2 (partition), 6,200.7 um2 (top) | 3,915.3 and 5,726.3 um2 | 61 (goals) | met |
| Top hold delay cells (release 1.5 goal) | at most 760 | 352 (9 on scan paths); 717 in the partition | 60, 61 (`make hold-cells`) | met |
| Partition setup (release 1.5 goal) | at least +10 ps | +22.4 ps | 61 (goals) | met |
| Clock insertion delay | reported | `clk` at SS: partition registers 188.6 to 214.3 ps from its clock pin; spine registers 385.9 to 408.0 ps from the top's clock pin, partition registers 393.0 to 429.8 ps flat, with the 27.4 ps port driver; `pclk` 115.3 to 116.8 ps. SS, TT and FF in the integration notes | 61, `make clock-insertion` | - |
| Clock balance between the levels | partitions' and spine's flip-flops within 10 ps at SS and FF | +0.5 ps (SS) and -0.4 ps (FF) at the clock tree stage, judged by `make tree-balance`; on the final layout the insertion table's means of the partitions' and the spine's registers differ by 6.5 ps (SS), 5.1 ps (TT) and 4.0 ps (FF), which no check judges | 61, `make tree-balance`, `make clock-insertion` | met at the tree stage |
| Views' clock-tree arcs | each explained against the insertion table within 2 ps | 18 arcs, largest residual 0.1 ps; the top's settings figures 170.0 and 104.3 ps against 170.2 and 104.4 ps measured | 61, `make view-arcs` | met |
| Spare cells | every placed cell within 20 um of a free spare of each kind | partition 27 clusters, 378 spares, farthest 17.0 um (BUF), the flip-flop included from every cell; top 50 clusters, 700 spares, farthest 16.8 um (AO22) | 61, `make spare-table` | met |
| Size | about 214,000 cells, 32 SRAMs | 207,544 logic cells over all levels (the sign-off command's count, buffers and ties aside), 32 SRAMs; placed, 25,018 cells in each partition and 35,630 at the top, of which 405 and 750 are spares | 61 (size check, `make spare-table`) | - |

The SRAM timing view is typical only, so the figures of paths through it are
estimates, derated by 10%, and the SRAMs' power is the same estimate at
every corner. The constraints set no slew limit on clock paths, so no own
measurement of clock-pin slew is made; the sign-off command reports the
worst clock slew (26.7 ps at the top, 57.8 ps in the partition, against its
60 ps at the typical corner).

## What is closed and what is open

Closed:

- Release 1.5's function: release 1.4's register change in the RTL, bench
  and cases, which equal the locked copies; every bench run of both levels
  passes at seeds 1 to 3.
- The power report (`make power-report`, `power-ss-LEVEL`): the sign-off
  command's per-instance table summed by unit and class, adding up to
  `power_mw`, failing on an instance it cannot place; seen to fail on six
  bad inputs (record 58). Both levels' reports at TT and SS go into the
  hand-off.
- The levers of the plan's section Power and area recovery, each measured:
  clock gating (records 59 and 61), the top's hold repair at its cause in
  three attempts (record 60), Vt and size recovery after routing and the
  planned SLVT of the job port registers (record 59); the outlines derived
  again at 56% (record 59).
- Every goal of release 1.5 in the levels' configurations, and every other
  figure of release 1.4's table held, with a reason for each move (record
  61). Review rows R17 to R21 name their tests and runs.
- Spare flip-flops within reach of every placed cell, judged with no
  exclusion; the ECO stage and the reports on an ECO's database stay.
- Earlier releases' closed items (records 47 to 57): the balanced trees,
  the views' arcs, the port budgets in all eight contexts, flat timing, the
  hand-off.

Open:

- `make signoff` from a clean checkout of commit 16524b6 (run 62) gave
  SIGNOFF PASS at both levels, both layouts byte for byte as in run 61 and
  every own step passing, but failed its last step: the hand-off refused
  the power reports, which the run had written before flat timing wrote
  the SPEF. Commit 6d76f8b (tag `v1.5`) moves the power reports after flat
  timing, and the hand-off then passed in the same folder. `make signoff`
  from a clean checkout of 6d76f8b was not run; the two commits differ in
  the order of the steps only.
- The project has no equivalence job of its own at the top. The sign-off
  command's rtl check proves the top's synthesized netlist equal to the RTL
  (100 outputs, 8,436 registers' next states, clocks and resets, 1,648
  macro inputs) and its equiv check proves the final netlist equal to the
  synthesized one, both with `scan_en` and `scan_mode` at 0 and the scan
  outputs left out (run 61). That covers the spine's clock gates.
- The bench never takes the register procedure's retry path (a write
  refused after `STATUS` read 0), and no case aims a write at the cycle in
  which a counter carry delays the registers.
- After the trim, single partitions lie some ps from the aim, since trim
  buffers come in steps of about 20 ps; the balance is set at SS.
- The top's mutant survivors are now 5, 14 and 32 of the full draw
  (`rtl/zpr_group_ctrl.sv` line 110, `rtl/zpr_apb.sv` line 116,
  `rtl/zpr_lane.sv` line 133); survivor 5 is equivalent after reset (`make
  mutant-proofs`); 14 and 32 were not analysed in this release.
- The partition's worst clock slew is 57.8 ps against the command's 60 ps
  at TT, at `u_bank.output_select[1]`'s clock pin (the clocks check of run
  61); the cause was not analysed.
- The SS power is lower than TT (supply 0.63 V against 0.7 V); FF, the
  corner of the highest power, was not measured.
- The new group gates do not open on `CTRL.gate_en` = 0, which changes no
  result; the spine's pairing unit store gates save little, since the
  store already sat behind the unit gate.

## RTL freeze

The RTL is frozen at commit 8350cdf, the fold-in of release 1.4's change.
Later RTL changes name their reason from the power report and keep the
bench passing at seeds 1 to 3, equivalence with the RTL and the mutant
scores: the partition's and the spine's clock gating (records 58 and 59).

## Using the repository

The design needs the tools of this machine kind: the synthesis, place and
route, simulation and equivalence tools described in `tools/README.rst`,
OpenROAD and OpenSTA, Yosys, Verilator, KLayout, the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`, and the `signoff` command, which is the
project's sign-off.

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, four-state check, latency table, bench and mutants at both levels, every bench run at seeds 1 to 3, the mutant equivalence proofs, the partition's flow through placement with its floorplan check and equivalence, and the early sign-off run of both levels |
| `make signoff` | every level from a clean checkout to GDS and views, the whole sign-off runs of both levels, the power report of both levels at TT and SS, the top's tree balance, flat timing with the budget report, the clock insertion table and the clock-tree arc report, the scan chain table, the scan shift simulation, the spare table, the SLVT share, the hold delay cells, the hand-off constraints and their read-back, the utilization, the bench at seeds 1 to 3, and the hand-off |
| `make eco-flat-timing`, `make eco-tree-balance`, `make eco-clock-insertion`, `make eco-view-arcs`, `make eco-views`, `make eco-spare-table`, `make eco-handoff-sdc`, `make eco-sdc-readback`, `make eco-picture` | the own checks and reports on an ECO's database, in `build/eco/LEVEL` |
| `make eco ECO_FRAGMENT=FILE [ECO_LEVEL=zpr] [ECO_DIR=...]` | a metal-only ECO on a level's routed database: the fragment mapped onto free spares, only its nets routed, the comparison with the base and the GDS, in a build folder of its own |
| `make synth-zpr_group`, `make synth-zpr` | synthesis |
| `make gds-zpr_group`, `make gds-zpr` | every layout stage of a level to GDS |
| `make views-zpr_group`, `make views-zpr` | abstract and Liberty views, one session a corner |
| `make signoff-zpr_group`, `make signoff-zpr` | the whole sign-off run of a level |
| `make spare-table`, `make flat-timing`, `make port-budgets`, `make scan-sim`, `make slvt-zpr_group`, `make slvt-zpr`, `make latency-table`, `make mutant-proofs`, `make clock-insertion`, `make view-arcs`, `make tree-balance`, `make scan-table`, `make utilization`, `make hold-cells`, `make bench-seeds` | the project's own checks and reports |
| `make power-report`, `make power-ss-zpr_group`, `make power-ss-zpr` | the power report of both levels by unit and class from the whole runs (TT), and the power check at SS with its report |
| `make handoff-sdc`, `make sdc-readback` | the self-contained constraints of each level, mode and corner, and their read-back against the flow's |
| `make handoff` | the hand-off views and reports in `build/handoff/`, with a manifest |
| `make doc-images` | the README's pictures |

Build products go to `build/`. The documents in `doc/` are the design plan,
the interface and behaviour specification, the design review table and the
integration notes. Run records, the table of runs and short excerpts of the
sign-off reports are in `runs/`.
