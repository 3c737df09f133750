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
between the columns (run 71, release 1.8's layout). The routed partition is
in `doc/images/zpr_group.png`.

**Release 1.8. Status: SIGNOFF PASS at both levels in `make signoff` from
a clean checkout of commit dd6a0c5, every own step passing and every
planted fault caught (run 72), and again at both levels on commit 7783ca1,
which adds a bench case, with every step that reads the bench run again on
run 72's layouts (run 73). The layouts and views equal release 1.8's (run
71) byte for byte. The current tree differs from the release commit
7137905e8ac4 (tag `v1.8`) in the bench, the interface specification's wait
states around the resets, a check of `FLOW_HOME` in the Makefile,
documents and records. CI passes on 7783ca1 from a fresh clone with an
empty HOME (record 73).** The partition's layout is
release 1.5's, rebuilt byte for byte; the top is laid out again. Release
1.8 mends one fault of the pairing unit and makes the RTL's assertions
count:

- Each result is taken for the pixel whose job produced it. Release 1.7
  matched a result to its channel's oldest unsent pixel by buffer, pixel
  number and job index, so with `pts_ready` low a younger pixel of the same
  number in the same buffer had its results taken for the older one, whose
  records then carried the younger pixel's values. Each channel now counts
  its dispatched pixels and those that have left, and the pairing unit
  keeps, for each group, the counts of the pixels of its jobs in the order
  sent (record 70). The bench case after `test=reset_cross` fails on
  release 1.7's RTL, which every whole run of the top plants again as a
  fault. The sustained rate stays at 513 cycles a pair and the read
  latency at 8 cycles for all 64 pairs.
- `make bench-assertions` runs every bench run of both levels under the
  simulator with the RTL's concurrent assertions evaluated, which the
  sign-off command's bench build leaves off; it is in `make ci` and
  `make signoff`, and a planted fault of the pairing unit's job counts
  fails it.
- The interface specification (Pairing) states that a channel's pixels may
  share a number and a buffer and are still paired from their own results.
- The planted fault of release 1.7's dispatch fix is now release 1.6's
  three RTL files against the current ones, since its old patch no longer
  applied (run 70 stopped on it).

The RTL changes in the pairing unit, the dispatcher's port list and the
top's wiring only (`git diff --stat f5a4579 a33dfb2 -- rtl`: 3 files, 102
insertions, 18 deletions).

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
| 1.6 | dc3e5ca63ca1 | `v1.6` | 67 |
| 1.7 | f5a45799a909 | `v1.7` | 69 (of ff55780, whose tree differs from the release commit in documents, records and `runs/signoff.csv` only) |
| 1.8 | 7137905e8ac4 | `v1.8` | 71 (of a33dfb2, whose tree differs from the release commit in documents, records and `runs/signoff.csv` only) |

## Targets and results

The figures are those of run 72, `make signoff` from a clean checkout of
commit dd6a0c5, and of run 73, which ran the whole sign-off runs and every
step that reads the bench again on 7783ca1 with run 72's layouts. Both
recorded the same figures in `runs/signoff.csv`. The layouts are run 71's
byte for byte, and every figure below equals run 71's. The partition's layout is
release 1.5's byte for byte, so its figures are run 61's. Run records are
in `runs/`.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Core clock, SS 0.63 V 100 C, partition | 1.111 ns | setup +22.4 ps, hold +7.9 ps (FF), extracted, 5% OCV | 73 | met |
| Core clock, top | 1.111 ns | setup +61.7 ps, hold +7.1 ps (FF) | 73 | met |
| Flat timing across both levels | closed at 900 MHz | func setup +12.5 ps (SS), hold +7.8 ps (FF); read pipeline of all 64 pairs +112.6 ps (SS) and +46.8 ps (FF), no exception | 72, `make flat-timing` | met |
| Partition port budgets, all eight placed contexts | set once, held in every context and orientation | 768 figures (8 contexts, 12 port groups, setup and hold at SS and at FF, both modes), none over budget; least margin 36.6 ps (hold at SS), 21.5 ps (hold at FF), both `scan_in` into `u_group7`, 83.6 ps (setup at SS, `scan_in` into `u_group5`) | 72, `make port-budgets` | met |
| APB clock, asynchronous | 10 ns | met in both whole runs; crossings bounded by maximum delays | 73 | met |
| Scan shift | 10 ns | shift setup +229.9 ps (top), +1.67 ns (partition); all 59 chains flushed in simulation; 30 clock gates in the partition and 229 in the spine checked on `scan_en`; the spare flip-flops (27 in the partition, 50 at the top) tied off and on no chain | 72, `make scan-sim` | met |
| Setup / hold uncertainty | 30 / 8 ps | in the constraints of both modes; sdc check passes | 73 | met |
| Port budgets (smp 400, cpk 500, pts 610, APB 4 ns, scan 4 ns in shift) | specification | sdc and clocks checks pass; every input port buffered (electrical check) | 73 | met |
| Hand-off constraints | self-contained, timing as the flow's | 12 files (2 levels, 2 modes, 3 corners); each alone gives the flow's slack within 1 ps at every endpoint and input port | 73, `make sdc-readback` | met |
| Dispatch while records wait | specification, Jobs and dispatch | a channel's third ready pixel goes to idle groups while two earlier pixels are unsent (case after `test=turnaround`); every group and channel busy with four one-pair pixels on each channel held (case after `test=reset_apb`); every record checked after the stall | 73 (bench), record 68 | met |
| Results of a channel's pixels that share a number | specification, Pairing | pixels 17, 18 and 18 of channel 4 in buffer 0 with `pts_ready` low: every record from its own pixel's results (case after `test=reset_cross`); release 1.7's match fails it | 73 (bench), record 70 | met |
| RTL assertions | evaluated on every bench run | 13 of 13 runs of both levels pass under the simulator with assertions on | 73, `make bench-assertions` | met |
| Configuration lock and revision | specification, Registers section | bench runs `test=cfg_lock` and `test=cfg_lock_timing` with the retry and counter-carry cases, and the `ID` check, pass; every bench run of both levels passes at seeds 1 to 3 | 73, `make bench-seeds` | met |
| Bank read latency, every bank and group | at most 11 cycles, all equal | 8 cycles for all 64 pairs and both chirps | 73 (bench `test=latency`), `make latency-table` | met |
| Sustained rate | at most 530 cycles a pair | 513 | 73 (bench `test=workload`) | met |
| 100 MS/s channels, descriptors at the 1,400-cycle bound | no pixel dropped | none dropped, a pair every 576 cycles (the samples' pace) | 73 (bench `test=rate`) | met |
| Pairing unit turnaround | as the specification's Pairing section states | each gap from the reference model's turnaround; the bench fails a gap that differs (channel pairs 1 to 0, 3 to 2, 5 to 4 and 7 to 6) | 73 (bench `test=turnaround`) | met |
| SLVT share | at most 32% of cells | 3.0% partition, 4.2% top, final netlists | 72 (`make slvt-zpr_group`, `slvt-zpr`) | met |
| Static IR drop, partition | 1% | 0.47% | 73 | met |
| Static IR drop, top | 2% | 0.91% | 73 | met |
| DRC, LVS | clean | both levels clean (LVS traces metal and vias to the cells' pins; ASAP7 has no device-level deck) | 73 | met |
| Coverage | 90% of lines and branches | 99.2% / 98.0% (top), 99.2% / 97.6% (partition); also in CI | 73 | met |
| Mutants | 26 of 30, and 14 of 20 in control logic | top 27 of 30 and 17 of 20, partition 28 of 30 and 20 of 20; each survivor in the table below | 73 | met |
| Die area | at most 11,930 um2 (partition) and 118,030 um2 (top) | 11,651.5 and 115,497.9 um2, derived again at 56% and frozen in the layout settings | 73 (goals) | met |
| Utilization | 56% at the floorplan | 56.0% of the partition core at the floorplan stage (spares come after it); 60.8% at the end (cells and SRAMs), spine cells 28.8% of the area outside the partitions | 72 (`make utilization`) | met |
| Logic power, TT (release 1.5 goal) | partition at most 11.006 mW, top at most 8.888 mW | 9.788 mW (of 32.000 mW with the SRAMs), 6.375 mW (of 262.374 mW with the partitions); SS in the integration notes | 73 (goals, `make power-report`) | met |
| Cell area (release 1.5 goal) | at most 4,122.2 um2 (partition), 6,200.7 um2 (top) | 3,915.3 and 5,918.5 um2 | 73 (goals) | met |
| Top hold delay cells (release 1.5 goal) | at most 760 | 284 (8 on scan paths); 717 in the partition | 72 (`make hold-cells`) | met |
| Partition setup (release 1.5 goal) | at least +10 ps | +22.4 ps | 73 (goals) | met |
| Power for the chip's budget | TT, SS and FF reported | whole block 262.374 mW (TT), 245.732 mW (SS), 288.835 mW (FF, the highest), each partition counted at its own figure of the corner; partition 32.000, 30.049 and 35.074 mW | 73 (`make power-runs-zpr_group`, `power-runs-zpr`) | - |
| Own checks caught by planted faults | every own check of `make signoff` | 21 faults of the own checks (8 in the partition's configuration, 13 in the top's, one of them the pairing unit's job counts for the bench assertions), 3 of the registers and 2 of the pairing unit (release 1.6's dispatch and release 1.7's result match), each caught | 73 (faults check) | met |
| Clock insertion delay | reported | `clk` at SS: partition registers 188.6 to 214.3 ps from its clock pin; spine registers 348.9 to 372.4 ps from the top's clock pin, partition registers 348.0 to 387.6 ps flat, with the 17.4 ps port driver; `pclk` 80.4 to 81.4 ps. SS, TT and FF in the integration notes | 72, `make clock-insertion` | - |
| Clock balance between the levels | partitions' and spine's flip-flops within 10 ps at SS and FF | +1.5 ps (SS) and +1.6 ps (FF) at the clock tree stage, judged by `make tree-balance`; on the final layout the insertion table's means of the partitions' and the spine's registers differ by 2.3 ps (SS), 1.6 ps (TT) and 1.5 ps (FF), which no check judges | 72, `make tree-balance`, `make clock-insertion` | met at the tree stage |
| Views' clock-tree arcs | each explained against the insertion table within 2 ps | 18 arcs, largest residual 0.1 ps; the top's settings figures 170.0 and 104.3 ps against 170.1 and 104.3 ps measured | 72, `make view-arcs` | met |
| Spare cells | every placed cell within 20 um of a free spare of each kind | partition 27 clusters, 378 spares, farthest 17.0 um (BUF), the flip-flop included from every cell; top 50 clusters, 700 spares, farthest 17.2 um (AO22) | 72, `make spare-table` | met |
| Size | about 214,000 cells, 32 SRAMs | 208,851 logic cells over all levels (the sign-off command's count, buffers and ties aside), 32 SRAMs; placed, 25,018 cells in each partition and 37,178 at the top, of which 405 and 750 are spares | 73 (size check), 72 (`make spare-table`) | - |

The SRAM timing view is typical only, so the figures of paths through it are
estimates, derated by 10%, and the SRAMs' power is the same estimate at
every corner. The constraints set no slew limit on clock paths, so no own
measurement of clock-pin slew is made; the sign-off command reports the
worst clock slew (27.3 ps at the top, 57.8 ps in the partition, against its
60 ps at the typical corner).

## What is closed and what is open

Closed:

- Each result is taken for the pixel whose job produced it, whatever the
  pixel numbers of a channel (record 70): each channel counts its
  dispatched pixels and those that have left, and the pairing unit keeps
  the counts of each group's jobs in the order sent. The case after
  `test=reset_cross` (three pixels of channel 4, the last two numbered
  18, all in buffer 0) fails on release 1.7's RTL, which every whole run
  of the top plants again as the fault `repeated_number_taken`.
- The RTL's simulation assertions (the pairing unit's job counts, later
  entries and taken results, the group controller's job queue) are
  evaluated in every bench run of both levels by `make bench-assertions`,
  which the planted fault `job_count_kept` fails (record 70).
- A channel's pixels are dispatched as the specification's rule states,
  whatever `pts_ready` does: the pairing unit holds every dispatched,
  unsent pixel, the bench cases after `test=turnaround` and
  `test=reset_apb` check it, and the planted fault `third_pixel_withheld`
  (release 1.6's RTL) fails the first in every whole run (records 68 and
  69).
- CI runs the coverage check at both levels (record 69).
- The bench's edge tests, which keep an access or a race more than 20 ps
  from an edge of either clock, read the time to the picosecond. Before,
  they scaled `$realtime` inside an expression, which the simulator that
  the sign-off command uses takes as whole nanoseconds, so 5, 4 and 4 of
  the 32 races of `test=cfg_lock_timing` started within 20 ps of a `clk`
  edge at seeds 1, 2 and 3; now none does, and the races start at phases
  from 20 to 1,049 ps of the 1,111 ps `clk` period. Every run checks once,
  237 ps after the first `clk` edge, that the edge tests read that time
  and find it clear of the edges; the check fails with the old form in
  every bench run of the partition (record 72).
- A core reset while every group holds a finished result that the pairing
  unit has not taken discards all of them: the case after
  `test=reset_core` checks the held state by register reads, resets the
  core and then checks every record, the counters and one result in each
  group. It catches the top's control mutant 102, which keeps group 1's
  fit unit gated in reset (record 73).
- The register procedure's retry and the writes aimed at a counter carry,
  in the model and the bench, each case failing on a planted fault of the
  registers (record 63).
- A planted fault for every own check of `make signoff`, caught in each
  whole run (records 65 and 69). The faults of the latency table, the
  views' arcs and the read-back are weaker than the checks: the latency
  fault changes the bench log that the table reads, not the bench's
  measurement, the arc fault changes the view and not the sink lists, and
  the read-back fault runs one of its twelve cases. The clock insertion
  table and the scan chain table are reports that fail only on a missing
  input, and have no planted fault.
- Power at TT, SS and FF at both levels, the top with each partition at
  its own figure of the corner, in `make signoff`, the power reports and
  the hand-off (records 66 and 69).
- `make signoff` from a clean checkout, every step passing (run 72), and
  its bench steps and whole runs on 7783ca1 (run 73).
- The top's equivalence: the project has no equivalence job of its own at
  the top. The sign-off command's rtl check proves the top's synthesized
  netlist equal to the RTL (100 outputs, 8,672 registers' next states,
  clocks and resets, 1,648 macro inputs) and its equiv check proves the
  final netlist equal to the synthesized one, both with `scan_en` and
  `scan_mode` at 0 and the scan outputs left out (run 73). Both compare
  against the RTL as it is, clock gates included.
- Earlier releases' closed items: release 1.5's power and area recovery
  (records 58 to 62), the balanced trees, the views' arcs, the port budgets
  in all eight contexts, flat timing and the hand-off (records 47 to 57).

The mutant survivors of release 1.8's draws and their answers in run 73
(records 64, 68, 70, 72 and 73). The partition's draws are release 1.5's. In the top's control
draw the pairing unit's new code moved the numbers after 91 by one, and
the surviving places are those of release 1.7:

| Level | Draw | Survivor | Place | Answer |
|---|---|---|---|---|
| zpr | full | 5 | `rtl/zpr_group_ctrl.sv` line 110 | equivalent after reset, `make mutant-proofs` |
| zpr | full | 14 | `rtl/zpr_apb.sv` line 116 | equivalent after reset in the APB slave's context, `make mutant-proofs` |
| zpr | full | 31 | `rtl/zpr_lane.sv` line 133 | open, no legal stimulus shows it and no proof was found |
| zpr | control | 91 | `rtl/zpr_pair.sv` line 317 | killed by the bench case after `test=reset_apb` |
| zpr | control | 97 | `rtl/zpr_bank.sv` line 80 | open, no legal stimulus shows it and no proof was found |
| zpr | control | 102 | `rtl/zpr_fit.sv` line 151 | killed by the bench case after `test=reset_core`; it survived run 72, whose bench placed its accesses at other times than run 71's |
| zpr | control | 107 | `rtl/zpr_lane.sv` line 133 | open, no legal stimulus shows it and no proof was found |
| zpr | control | 108 | `rtl/zpr_group_ctrl.sv` line 327 | open, no legal stimulus shows it and no proof was found |
| zpr_group | full | 0 | `rtl/zpr_lane.sv` line 87 | open, no legal stimulus shows it and no proof was found |
| zpr_group | full | 30 | `rtl/zpr_coef.sv` line 180 | open, no legal stimulus shows it and no proof was found |
| zpr_group | control | 108 | `rtl/zpr_group_ctrl.sv` line 242 | killed by the partition's bench run `test=group_ready` |

Open:

- Six survivors in the table above have neither a case nor a proof. Each
  is equivalent only in the context of the whole partition or level (a
  lane's states that every pass clears, a strobe that repeats the last bus
  word, a read that always follows another), which the equivalence check
  of one unit does not see; record 64 gives the argument for each.
- The proof of survivor 14 assumes the clock ratio of the specification:
  the core side takes an access within the `pclk` cycle in which the
  request rose.
- The top's bench has the twelve runs that the sign-off command allows,
  and its runs take 71 to 81 s of simulation together against the 40 s
  that the command asks for (the bench checks of runs 72 and 73).
- The case after `test=turnaround` judges the withheld dispatch by one
  `STATUS` read: on release 1.6's RTL its records come about 1,860 cycles
  later with the same values, which the case does not time. The case
  after `test=reset_apb` fills all sixteen later entries (seen in a probe
  that is not kept), but the ports cannot show how many are in use.
- The case after `test=reset_cross` fails release 1.7's match because the
  younger pixel's results sit in lower-numbered groups than the older
  one's, and the lowest eligible group is taken first. With the groups the
  other way round, release 1.7 would have sent these records right. The
  case does not try the same number in the other buffer, a younger pixel
  with fewer jobs, or numbers that repeat after wrapping at 256, and its
  `STATUS` read comes after a fixed wait.
- The sign-off command's bench build leaves the RTL's concurrent
  assertions off, so they are evaluated only by `make bench-assertions`
  (in CI and `make signoff`), not in the sign-off command's bench, seeds
  or mutants checks.
- The later entries' registers and the job counts of release 1.8 run on
  the ungated clock, which adds to the spine's logic power (6.375 mW at TT
  in run 71 against 5.948 mW in release 1.6, within the goal of 8.888 mW).
- After the trim, single partitions lie some ps from the aim, since trim
  buffers come in steps of about 20 ps; the balance is set at SS.
- The partition's worst clock slew is 57.8 ps against the command's 60 ps
  at TT, at `u_bank.output_select[1]`'s clock pin (the clocks check); the
  cause was not analysed.
- The new group gates of release 1.5 do not open on `CTRL.gate_en` = 0,
  which changes no result.
- CI takes 39 to 50 minutes on four cores (records 70, 72 and 73) against
  the 20-minute aim; the mutants of both levels take most of it, and the coverage check
  adds about three minutes.

## RTL freeze

The RTL is frozen at commit 8350cdf, the fold-in of release 1.4's change.
Later RTL changes name their reason from the power report and keep the
bench passing at seeds 1 to 3, equivalence with the RTL and the mutant
scores: the partition's and the spine's clock gating (records 58 and 59),
the pairing unit's order of dispatched pixels with the dispatcher's hold
removed (record 68), and the pairing unit's match of results to the pixel
of their job (record 70).

## Using the repository

The design needs the tools of this machine kind: the synthesis, place and
route, simulation and equivalence tools described in `tools/README.rst`,
OpenROAD and OpenSTA, Yosys, Verilator, KLayout, the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME` (make stops at once if that folder
lacks it), and the `signoff` command, which is the project's sign-off.

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, four-state check, latency table, every bench run with the RTL's assertions, bench with coverage and mutants at both levels, every bench run at seeds 1 to 3, the mutant equivalence proofs, the partition's flow through placement with its floorplan check and equivalence, and the early sign-off run of both levels |
| `make signoff` | every level from a clean checkout to GDS and views; the own checks (tree balance, flat timing with the budget report, clock insertion table, clock-tree arc report, scan chain table, scan shift simulation, spare table, SLVT share, hold delay cells, hand-off constraints and their read-back, utilization and floorplan checks, bench at seeds 1 to 3, bench with the RTL's assertions, latency table, mutant proofs); the power runs of the partition at TT, SS and FF; the partition's whole sign-off run; the top's power runs and the unit activity; the hand-off; the top's whole sign-off run. Each whole run plants the faults of its level's configuration and runs the own checks on them |
| `make eco-flat-timing`, `make eco-tree-balance`, `make eco-clock-insertion`, `make eco-view-arcs`, `make eco-views`, `make eco-spare-table`, `make eco-handoff-sdc`, `make eco-sdc-readback`, `make eco-picture` | the own checks and reports on an ECO's database, in `build/eco/LEVEL` |
| `make eco ECO_FRAGMENT=FILE [ECO_LEVEL=zpr] [ECO_DIR=...]` | a metal-only ECO on a level's routed database: the fragment mapped onto free spares, only its nets routed, the comparison with the base and the GDS, in a build folder of its own |
| `make synth-zpr_group`, `make synth-zpr` | synthesis |
| `make gds-zpr_group`, `make gds-zpr` | every layout stage of a level to GDS |
| `make views-zpr_group`, `make views-zpr` | abstract and Liberty views, one session a corner |
| `make signoff-zpr_group`, `make signoff-zpr` | the whole sign-off run of a level |
| `make spare-table`, `make flat-timing`, `make port-budgets`, `make scan-sim`, `make slvt-zpr_group`, `make slvt-zpr`, `make latency-table`, `make bench-assertions`, `make mutant-proofs`, `make clock-insertion`, `make view-arcs`, `make tree-balance`, `make scan-table`, `make utilization`, `make hold-cells`, `make bench-seeds` | the project's own checks and reports |
| `make power-runs-zpr_group`, `make power-runs-zpr`, `make power-report`, `make power-reports-LEVEL`, `make power-activity` | the power check of a level at TT, SS and FF side by side with its reports by unit, class and kind (the top's reports count each partition at its own run of the corner), the TT reports of both levels from runs already made, all three of one level, and the share of the workload in which each unit is active |
| `make handoff-sdc`, `make sdc-readback` | the self-contained constraints of each level, mode and corner, and their read-back against the flow's |
| `make handoff` | the hand-off views and reports in `build/handoff/`, with a manifest |
| `make layout-md5` | the hashes of both levels' final DEF, GDS, netlist and views, to compare a rebuild with a release's list in `runs/excerpts/` |
| `make TARGET CHECK_ONLY=1` | an own check on the files already built, remaking nothing; a missing file fails it |
| `make doc-images` | the README's pictures |

Build products go to `build/`. The documents in `doc/` are the design plan,
the interface and behaviour specification, the design review table and the
integration notes. Run records, the table of runs and short excerpts of the
sign-off reports are in `runs/`.
