Runs
====

Each row is one run of the flow or of sign-off. WNS and TNS are setup slack
at SS, and Hold is hold slack at FF unless its record names another corner
(run 30's figure is the flow's at SS). Slack is in ps.
Records of the runs that decided something are the numbered files beside
this table.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - first synthesis
     - zpr_group
     - synthesis
     - -134.9
     -
     -
     -
     -
     -
     - 01
   * - first synthesis
     - zpr
     - synthesis
     - -79.9
     -
     -
     -
     -
     -
     - 01
   * - first placement
     - zpr_group
     - detailed placement
     - -22.2
     - -37.8
     - +2.1
     - not routed
     - not routed
     - 4,013
     - 03
   * - first placement
     - zpr
     - detailed placement
     - 0
     - 0
     - met
     - not routed
     - not routed
     - 5,904
     - 03
   * - memory pin access
     - zpr_group
     - global route; detailed route stopped on memory pin access
     - met (flow)
     - 0
     - +15.0 (flow)
     - 0
     - not routed
     - 4,209
     - 10
   * - routed timing
     - zpr_group
     - routed; timing groups of sign-off
     - +45.2
     - 0
     - +12.9
     - 0
     - 0 (router)
     - 4,231
     - 11
   * - first whole sign-off
     - zpr_group
     - sign-off FAIL (lvs: GDS unit; structure)
     - +45.2
     - 0
     - +12.9
     - 0
     - void (bad GDS)
     - 4,231
     - 12
   * - whole sign-off
     - zpr_group
     - sign-off FAIL (structure only)
     - +45.2
     - 0
     - +12.9
     - 0
     - 0
     - 4,231
     - 13
   * - memory clock trial
     - zpr_group
     - routed, flow estimate only
     - +52.8
     - 0
     - +5.7
     - 0
     - 0 (router)
     - 4,234
     - 14
   * - whole sign-off
     - zpr_group
     - SIGNOFF PASS
     - +45.2
     - 0
     - +12.9
     - 0
     - 0
     - 4,231
     - 15
   * - top on placed partition view
     - zpr
     - routed, flow estimate
     - -541.5 (flow)
     - -288,493
     - -47.4
     - 39 tracks on 38 edges
     - 0 (router)
     - 6,296 top cells
     - 30
   * - top on routed partition views
     - zpr
     - routed; timing groups of sign-off
     - +115.3
     - 0
     - +7.3
     - 8 on 8 edges
     - 0 (router)
     - 6,296 top cells
     - 31
   * - port buffers
     - zpr
     - routed; timing groups of sign-off
     - +106.7
     - 0
     - +10.6
     - 6 on 6 edges
     - 0 (router)
     - 6,296 top cells
     - 32
   * - flat timing
     - both
     - flat timing, both levels
     - +40.7
     - 0
     - +10.3
     - -
     - -
     - -
     - 33
   * - top whole run, drc left out
     - zpr
     - sign-off FAIL (lvs, crossings, gatesim, levels, record)
     - +106.7
     - 0
     - +10.6
     - 6 on 6 edges
     - not run
     - 6,296 top cells
     - 34
   * - top whole run
     - zpr
     - sign-off FAIL (structure, crossings, gatesim, lvs, ir)
     - +176.0
     - 0
     - +10.2
     - 6 on 6 edges
     - unknown (unfinished)
     - 6,296 top cells
     - 35
   * - top open items, limited runs
     - zpr
     - lvs, crossings, gatesim, ir passed one by one
     - -
     - -
     - -
     - -
     - -
     - -
     - 36
   * - partition whole run
     - zpr_group
     - SIGNOFF PASS
     - +45.2
     - 0
     - +12.9
     - 0
     - 0
     - 4,230.5
     - 37
   * - top whole run
     - zpr
     - sign-off FAIL (mutants 80%)
     - +105.8
     - 0
     - +9.9
     - 1 on 1 edge
     - 0
     - 6,162.1 top cells
     - 38
   * - mutant survivors
     - zpr
     - bench and mutant runs only
     - -
     - -
     - -
     - -
     - -
     - -
     - 39
   * - partition whole run
     - zpr_group
     - SIGNOFF PASS
     - +45.2
     - 0
     - +12.9
     - 0
     - 0
     - 4,230.5
     - 40_41
   * - top whole run
     - zpr
     - SIGNOFF OPEN (mutants, tool row)
     - +105.8
     - 0
     - +9.9
     - 1 on 1 edge
     - 0
     - 6,162.1 top cells
     - 40_41
   * - clean make signoff, CI
     - both
     - SIGNOFF PASS (zpr_group), SIGNOFF OPEN (zpr); CI passed
     - +105.8
     - 0
     - +9.9
     - 1 on 1 edge
     - 0
     - as runs 40 and 41
     - 42
   * - top repair with the fast view, version 1.6d
     - both
     - SIGNOFF PASS (zpr_group), SIGNOFF OPEN (zpr, mutants, tool row)
     - +103.7
     - 0
     - +10.4
     - 1 on 1 edge
     - 0
     - 6,083.1 top cells
     - 43
   * - clean make signoff, CI
     - both
     - SIGNOFF PASS (zpr_group), SIGNOFF OPEN (zpr); CI passed
     - +103.7
     - 0
     - +10.4
     - 1 on 1 edge
     - 0
     - as run 43
     - 44
   * - chains along the tree, first reorder
     - zpr_group
     - SIGNOFF FAIL (equiv, rtl, gatesim: a shared repeater moved)
     - +51.9
     - 0
     - +9.8
     - 1 on 1 edge
     - 0
     - 4,081.8
     - 45
   * - chains along the tree, per-mode hold margins
     - zpr_group
     - SIGNOFF PASS
     - +71.1
     - 0
     - +9.1
     - 1 on 1 edge
     - 0
     - 4,085.1
     - 45
   * - chains along the tree, per-mode hold margins
     - zpr
     - SIGNOFF OPEN (mutants, tool row)
     - +44.1
     - 0
     - +9.8
     - 1 on 1 edge
     - 0
     - 6,028.0 top cells
     - 45
   * - first budgets from the contexts
     - both
     - flat timing, budget report FAIL (returned words 9.7 ps over, a scan input 3.8 ps early)
     - +44.0 (flat)
     - 0
     - +8.7 (flat)
     - 1 on 1 edge
     - 0
     - -
     - 46
   * - second budgets
     - both
     - flat timing, budget report FAIL (job_ready 4.4 ps over)
     - +29.1 (flat)
     - 0
     - +5.4 (flat)
     - 1 on 1 edge
     - 0
     - -
     - 46
   * - top repair on the budget view
     - both
     - flat timing and budget report PASS; top timing sign-off FAIL (top scan ports at 30%)
     - +51.5 (flat)
     - 0
     - +1.8 (flat)
     - 1 on 1 edge
     - 0
     - -
     - 46
   * - partition whole run
     - zpr_group
     - clocks FAIL (clock slew 61.6 ps at TT, two memories on one leaf); run stopped after it
     - not read
     - not read
     - not read
     - 1 on 1 edge
     - 0
     - -
     - 46
   * - final layout, commit 1060b13
     - both
     - timing sign-off of both levels, flat timing, budget report, scan shift simulation PASS
     - +19.9 (partition), +83.6 (top), +53.0 (flat)
     - 0
     - +9.8, +13.0, +7.7 (flat)
     - 1 on 1 edge
     - 0
     - -
     - 46
   * - release 1.0, make signoff from a clean checkout
     - both
     - SIGNOFF PASS (zpr_group), SIGNOFF OPEN (zpr, mutants, tool row); every own step passed; CI passed
     - +19.9 (partition), +83.6 (top), +53.0 (flat)
     - 0
     - +9.8, +13.0, +7.7 (flat)
     - 1 on 1 edge
     - 0
     - 4,072.7 partition cells, 6,065.0 top cells
     - 47
   * - turnaround run, mutants and coverage of both levels
     - both
     - bench, coverage and mutants PASS; top 26 of 30 and 17 of 20, partition 28 of 30 and 19 of 20
     - -
     - -
     - -
     - -
     - -
     - -
     - 48
   * - top whole run on the release 1.0 layout, no partition run in the build folder
     - zpr
     - levels FAIL (no run of the partition had judged its GDS), record FAIL (power 9.8 mW without the partitions' share); the other 28 checks PASS
     - +83.6
     - 0
     - +13.0
     - 1 on 1 edge
     - 0
     - -
     - 48
   * - release 1.1, release runs on the release 1.0 layout
     - both
     - SIGNOFF PASS (zpr_group, then zpr) with ``--release``; CI passed
     - +19.9 (partition), +83.6 (top)
     - 0
     - +9.8, +13.0
     - 1 on 1 edge
     - 0
     - 4,072.7 partition cells, 6,065.0 top cells
     - 48
   * - top tree on the partition's measured insertion, no trim
     - zpr
     - clock tree stage; balance report FAIL (partitions +17.6 ps at SS, +12.6 ps at FF)
     - -
     - -
     - -
     - -
     - -
     - -
     - 49
   * - the same with a skew bound of 15 ps
     - zpr
     - clock tree stage; balance report FAIL (+12.2 ps at SS, +13.3 ps at FF), tree 46 ps slower
     - -
     - -
     - -
     - -
     - -
     - -
     - 49
   * - tree for the figure plus one level, then clock trim
     - zpr
     - balance report PASS (0.0 ps at SS, -0.8 ps at FF); timing sign-off, flat timing, budget report, arc report, read-back PASS
     - +69.4 (top), +53.0 (flat)
     - 0
     - +9.0, +9.0 (flat)
     - 1 on 1 edge
     - 0
     - 6,013.7 top cells
     - 49
   * - release 1.2, make signoff from a clean checkout
     - both
     - SIGNOFF PASS (zpr_group, then zpr); every own step passed; CI passed
     - +19.9 (partition), +69.4 (top), +53.0 (flat)
     - 0
     - +9.8, +9.0, +9.0 (flat)
     - 1 on 1 edge
     - 0
     - 4,072.7 partition cells, 6,013.7 top cells
     - 50
   * - release 1.3 base, spares in both levels (partition)
     - zpr_group
     - SIGNOFF PASS
     - +2.9
     - 0
     - +9.4
     - not recorded
     - 0
     - 4,122.2 partition cells
     - 51
   * - release 1.3 base, first top layout (two bands of second clusters)
     - zpr
     - timing sign-off PASS; flat timing, budget report PASS
     - +60.7 (top)
     - 0
     - +11.2
     - not read
     - not run
     - not read
     - 51
   * - ECO trials 1 to 3 on the spare base
     - zpr
     - ECO routed, no marker, other nets unchanged; spare table after the patch failed (trials 1 and 2), passed (trial 3)
     - -
     - -
     - -
     - -
     - 0 router markers
     - -
     - 52
   * - release 1.3 base, one band of second clusters, real fast view at FF
     - zpr
     - whole run: every check but record passed; budget report FAIL (2 of 768, 2.9 ps over)
     - not read
     - 0
     - not read
     - not read
     - 0
     - not read
     - 51
   * - release 1.3 base, hold repair at FF on the fast budget view
     - zpr
     - whole run: every check but record (stale figures) passed; every own step passed
     - +93.4 (top), +44.1 (flat)
     - 0
     - +9.4, +9.4 (flat)
     - not recorded
     - 0
     - 6,200.7 top cells
     - 51
   * - ECO trial 4 on the released base
     - zpr
     - ECO routed, no marker, 43,128 nets unchanged, frozen check PASS, spare table after the patch PASS
     - +93.7 through the spares
     - 0
     - +104.4 through the spares
     - -
     - 0 router markers
     - -
     - 52
   * - release 1.3, make signoff from a clean checkout
     - both
     - SIGNOFF PASS (zpr_group, then zpr); every own step passed; CI passed
     - +2.9 (partition), +93.4 (top), +44.1 (flat)
     - 0
     - +9.4, +9.4, +9.4 (flat)
     - not recorded
     - 0
     - 4,122.2 partition cells, 6,200.7 top cells
     - 53
   * - release 1.4 ECO on the release 1.3 layout, first whole run
     - zpr (ECO)
     - every check but record passed (no recorded row yet)
     - +93.4
     - 0
     - +9.4
     - -
     - 0
     - 6,200.7 top cells
     - 54
   * - release 1.4 ECO, whole run with --record and own checks on its database
     - zpr (ECO)
     - SIGNOFF PASS (zpr_eco); tree balance, insertion, arcs, hand-off constraints, read-back, spare table, seeds 1 to 3 and hand-off pass (flat timing and budgets of run 54)
     - +93.4 (top), +44.1 (flat)
     - 0
     - +9.4, +9.4 (flat)
     - -
     - 0
     - 6,200.7 top cells
     - 55
   * - release 1.4, make signoff from a clean checkout of 18eee51
     - all
     - SIGNOFF PASS (zpr_group, zpr, zpr_eco); every own step passed but the hand-off (step order, fixed in 0ef8710); CI passed
     - +2.9 (partition), +93.4 (top and ECO), +44.1 (flat)
     - 0
     - +9.4, +9.4, +9.4 (flat)
     - -
     - 0
     - 4,122.2 partition cells, 6,200.7 top cells
     - 56
   * - release 1.4, make signoff from a clean checkout of 0ef8710 (tag v1.4)
     - all
     - SIGNOFF PASS (zpr_group, zpr, zpr_eco); every own step and the hand-off passed; CI passed
     - +2.9 (partition), +93.4 (top and ECO), +44.1 (flat)
     - 0
     - +9.4, +9.4, +9.4 (flat)
     - -
     - 0
     - 4,122.2 partition cells, 6,200.7 top cells
     - 57
   * - power baseline on release 1.4's layout (runs 53 and 55)
     - zpr_group, zpr
     - power report by unit and class
     - -
     - -
     - -
     - -
     - -
     - logic power 12.229 mW (partition), 9.875 mW (top)
     - 58
   * - release 1.5 partition, fold-in RTL only, old outline
     - zpr_group
     - routed; sign-off slack only
     - +8.9
     - -
     - +4.5
     - -
     - -
     - -
     - 59
   * - release 1.5 partition with clock gating, outline derived again
     - zpr_group
     - detailed route stopped: 30 M6 pins without access
     - -
     - -
     - -
     - -
     - -
     - -
     - 59
   * - release 1.5 partition, pins off the M6 straps, --record
     - zpr_group
     - SIGNOFF PASS (28), goals met
     - +22.4
     - 0
     - +7.9
     - 0
     - 0
     - 3,915.3
     - 59, 61
   * - release 1.5 top, min output budgets (attempt 1)
     - zpr
     - routed; 1,621 hold cells
     - -
     - -
     - -
     - -
     - -
     - -
     - 60
   * - release 1.5 top, 5 ps hold margins and a repair on extracted routes (attempt 2)
     - zpr
     - routed; 1,579 hold cells
     - -
     - -
     - -
     - -
     - -
     - -
     - 60
   * - release 1.5 top, no padding of ends that meet the margin (attempt 3)
     - zpr
     - routed; 357 hold cells; sign-off slack only
     - +62.8
     - -
     - +5.7
     - -
     - -
     - -
     - 60
   * - release 1.5 top, whole run
     - zpr
     - SIGNOFF FAIL: electrical, cpk_valid port buffer taken out
     - -
     - -
     - -
     - -
     - -
     - -
     - 61
   * - release 1.5 top, input buffers kept, --record
     - zpr
     - SIGNOFF PASS (29), goals met; every own check passed
     - +52.8 (top), +12.5 (flat)
     - 0
     - +7.3, +8.0 (flat)
     - 8 on 8 edges
     - 0
     - 5,726.3
     - 61
   * - release 1.5, make signoff from a clean checkout of 16524b6
     - all
     - SIGNOFF PASS (zpr_group, zpr); every own step passed but the hand-off (step order, fixed in 6d76f8b, then passed in the same folder)
     - +22.4 (partition), +52.8 (top), +12.5 (flat)
     - 0
     - +7.9, +7.3, +8.0 (flat)
     - 0 (partition), 8 on 8 edges (top)
     - 0
     - 3,915.3 partition cells, 5,726.3 top cells
     - 62
   * - register cases: the procedure's retry, writes aimed at a counter carry
     - zpr
     - bench runs only (lock, design, bench), every run passing at seeds 1 to 3 at both levels
     - -
     - -
     - -
     - -
     - -
     - -
     - 63
   * - faults of the own checks, ``--only faults`` on the release 1.5 build
     - zpr_group, zpr
     - faults PASS (8 of 8, 11 of 11)
     - -
     - -
     - -
     - -
     - -
     - -
     - 65
   * - power check at TT, SS and FF on release 1.5's layouts
     - zpr_group, zpr
     - power report by unit, class and kind at each corner
     - -
     - -
     - -
     - -
     - -
     - block 261.948 mW (TT), 245.396 mW (SS), 288.263 mW (FF)
     - 66
   * - mutant survivors of release 1.5, new partition run group_ready, APB proof context
     - zpr_group, zpr
     - bench and mutants PASS; top 27 of 30 and 17 of 20, partition 28 of 30 and 20 of 20; mutant proofs PASS
     - -
     - -
     - -
     - -
     - -
     - -
     - 64
   * - release 1.6, make signoff from a clean checkout of dc3e5ca (tag v1.6)
     - zpr_group, zpr
     - SIGNOFF PASS (zpr_group, zpr); every own step passed; faults 8 of 8 and 15 of 15; layouts equal to run 61's; CI passed
     - +22.4 (partition), +52.8 (top), +12.5 (flat)
     - 0
     - +7.9, +7.3, +8.0 (flat)
     - 0 (partition), 8 on 8 edges (top)
     - 0
     - 3,915.3 partition cells, 5,726.3 top cells
     - 67
   * - release 1.7 change, make signoff from a clean checkout of a77a9e2
     - zpr_group, zpr
     - SIGNOFF PASS (zpr_group); SIGNOFF FAIL (zpr): one slew pin 321 ps against 320 ps on the scan_mode tree, and the hold-cells fault not caught
     - +22.4 (partition), +53.2 (top), +12.5 (flat)
     - 0
     - +7.9, +4.7, +6.6 (flat)
     - 0 (partition), 3 tracks on 3 edges (top)
     - 0
     - 3,915.3 partition cells, 5,877.4 top cells
     - 68
   * - release 1.7, make signoff from a clean checkout of ff55780
     - zpr_group, zpr
     - SIGNOFF PASS (zpr_group, zpr); every own step passed; faults 8 of 8 and 16 of 16; partition equal to run 67's; CI passed
     - +22.4 (partition), +53.2 (top), +12.5 (flat)
     - 0
     - +7.9, +4.7, +6.6 (flat)
     - 0 (partition), 3 tracks on 3 edges (top)
     - 0
     - 3,915.3 partition cells, 5,877.5 top cells
     - 69
   * - release 1.8 change, make signoff from a clean checkout of af123b0
     - zpr_group, zpr
     - SIGNOFF PASS (zpr_group); SIGNOFF FAIL (zpr): the faults check stopped on third_pixel_withheld, whose patch no longer applied; every own step passed; CI passed
     - +22.4 (partition), +61.7 (top), +12.5 (flat)
     - 0
     - +7.9, +7.1, +7.8 (flat)
     - 0 (partition), 1 track on 1 edge (top)
     - 0
     - 3,915.3 partition cells, 5,918.5 top cells
     - 70
   * - release 1.8, make signoff from a clean checkout of a33dfb2
     - zpr_group, zpr
     - SIGNOFF PASS (zpr_group, zpr); every own step passed; faults 8 of 8 and 18 of 18; layouts equal to run 70's; CI passed
     - +22.4 (partition), +61.7 (top), +12.5 (flat)
     - 0
     - +7.9, +7.1, +7.8 (flat)
     - 0 (partition), 1 track on 1 edge (top)
     - 0
     - 3,915.3 partition cells, 5,918.5 top cells
     - 71
   * - bench's edge tests, make signoff from a clean checkout of dd6a0c5
     - zpr_group, zpr
     - SIGNOFF PASS (zpr_group, zpr); every own step passed; faults 8 of 8 and 18 of 18; layouts equal to run 71's; top control mutants 16 of 20; CI passed on fadd4cd
     - +22.4 (partition), +61.7 (top), +12.5 (flat)
     - 0
     - +7.9, +7.1, +7.8 (flat)
     - 0 (partition), 1 track on 1 edge (top)
     - 0
     - 3,915.3 partition cells, 5,918.5 top cells
     - 72
   * - bench case after test=reset_core, make signoff of 7783ca1 on run 72's build (bench steps and whole runs)
     - zpr_group, zpr
     - SIGNOFF PASS (zpr_group, zpr); every step run passed; faults 8 of 8 and 18 of 18; layouts equal to run 71's; top control mutants 17 of 20 (102 caught by test=reset_core); CI passed
     - +22.4 (partition), +61.7 (top), +12.5 (flat, run 72)
     - 0
     - +7.9, +7.1, +7.8 (flat, run 72)
     - 0 (partition), 1 track on 1 edge (top)
     - 0
     - 3,915.3 partition cells, 5,918.5 top cells
     - 73
