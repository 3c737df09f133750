Run 65: the own checks caught by planted faults
================================================

Every own check that ``make signoff`` passes or fails now has a
``[[fault]]`` in the configuration of the level whose files it plants in.
The sign-off command plants each fault in a copy of the project and its
build folder, and runs the check's own make target there twice: on the
clean copy, where it must pass, and on the planted one, where it must fail
and print the words given. The faults check runs in every whole run of a
level, so ``make signoff`` now runs all own checks before the partition's
whole run.

In a copy the command leaves out built files over 1 MB unless a fault
lists them under ``needs``, so each fault command runs its target with
``CHECK_ONLY=1``. The target then takes none of the prerequisites that
would remake a layout, a view or a timing session, and judges the files
already built. The view arcs and the latency table read the sink lists
and the bench log that are already there. A missing file fails the check.

The faults were run at commit f3f1573 on the release 1.5 build of ``make
signoff``, four faults at a time::

   signoff run signoff/zpr.toml --only faults -j 4 --out build/signoff-faults/zpr
   signoff run signoff/zpr_group.toml --only faults -j 4 --out build/signoff-faults/zpr_group

Faults
------

Each fault is a script or patch in ``tests/faults/``. Each command is
``make TARGET CHECK_ONLY=1``, and the table gives the target.

.. list-table::
   :header-rows: 1

   * - Check
     - Level
     - Planted
     - Target
     - Words printed
   * - Power report
     - zpr_group
     - a row in the power table for an instance that the netlist lacks
     - ``power-report-zpr_group``
     - instances of the table are not in the netlist
   * - Power report
     - zpr
     - 1 mW more on one instance of the power table
     - ``power-report-zpr``
     - the classes sum to
   * - Scan shift, test enables
     - zpr_group
     - a lane clock gate's test enable tied low in the final netlist
     - ``scan-sim-zpr_group``
     - test enables not on scan_en
   * - Scan shift, simulation
     - zpr
     - a top chain flip-flop's scan enable tied low in the final netlist
     - ``scan-sim-zpr``
     - FAIL zpr: 1 of 59 chains failed
   * - Spare table
     - zpr_group
     - a spare flip-flop on SDFHx2 in the final DEF
     - ``spare-table-zpr_group``
     - master SDFHx2_ASAP7_75t_L, the settings give SDFHx1_ASAP7_75t_L
   * - Spare table
     - zpr
     - a spare NAND2 on NAND2x1 in the final DEF
     - ``spare-table-zpr``
     - master NAND2x1_ASAP7_75t_L, the settings give NAND2xp5_ASAP7_75t_L
   * - SLVT share
     - zpr_group
     - every LVT and RVT cell of the final netlist renamed to SLVT
     - ``slvt-zpr_group``
     - FAIL SLVT share
   * - SLVT share
     - zpr
     - the same in the top's final netlist
     - ``slvt-zpr``
     - FAIL SLVT share
   * - Floorplan check
     - zpr_group
     - ``core_utilization`` 0.60 in the settings
     - ``check-floorplan-zpr_group``
     - FAIL floorplan utilization
   * - Floorplan check
     - zpr
     - ``partition_channel`` 1 um wider in the settings
     - ``check-floorplan-zpr``
     - FAIL channels
   * - Utilization
     - zpr_group
     - the floorplan log without its utilization line
     - ``utilization``
     - utilization: no floorplan figure
   * - Mutant proofs
     - zpr_group
     - the down-chirp read waits for its slot's phase (RTL patch)
     - ``mutant-proofs``
     - the mutant is different, expected equivalent
   * - Constraints' read-back
     - zpr_group
     - 60 ps setup uncertainty in the hand-off SDC (func, SS)
     - ``sdc-readback`` with ``READBACK_CASES=zpr_group:func:slow``
     - readback: FAIL, 1 of 1 cases differ
   * - Tree balance
     - zpr
     - the partition's insertion in the settings 30 ps high
     - ``tree-balance``
     - tree balance: FAIL
   * - Port budgets
     - zpr
     - one setup figure 50 ps past its budget in the func SS report
     - ``port-budgets``
     - 1 over budget
   * - Views' arcs
     - zpr
     - the top's slow view with its max clk insertion arc 10 ps later
     - ``view-arcs``
     - view arcs: FAIL zpr slow clk max arc
   * - Hold delay cells
     - zpr
     - 500 buffers of the top's netlist named as hold cells
     - ``hold-cells``
     - FAIL hold delay cells
   * - Latency table
     - zpr
     - one entry of the bench log at 12 cycles
     - ``latency-table``
     - 12 cycles, more than 11
   * - Hand-off
     - zpr
     - the latency table dated before the netlists and SPEF
     - ``handoff``
     - reports older than their level's netlist or SPEF

A copy carries only ``report.json`` of a sign-off run folder, whatever
``needs`` lists, but the power report reads that run's power table,
activity and Liberty list. ``make power-inputs-LEVEL`` copies those files
to ``build/power_inputs/LEVEL``. ``make signoff`` runs it right after the
level's power runs, and the power report's fault points the report's run
folder at that copy. The tree balance reads the clock tree database, but
its fault is planted in the settings that the check adds to it, so no check
needs a fault in a layout database and none was left out.

Results
-------

From each run's ``report.json``:

::

   zpr_group  PASS faults 8 of 8 items passed, 141 s
     slvt_share pass the command exited with 2 and printed 'FAIL SLVT share'
     gate_test_enable pass the command exited with 2 and printed 'test enables not on scan_en'
     spare_master pass ... printed 'master SDFHx2_ASAP7_75t_L, the settings give SDFHx1_ASAP7_75t_L'
     power_table_ghost pass ... printed 'instances of the table are not in the netlist'
     mutant_proof pass ... printed 'the mutant is different, expected equivalent'
     utilization_figure pass ... printed 'utilization: no floorplan figure'
     floorplan_utilization pass ... printed 'FAIL floorplan utilization'
     readback_uncertainty pass ... printed 'readback: FAIL, 1 of 1 cases differ'
   zpr  PASS faults 11 of 11 items passed, 129 s
     view_arc pass ... printed 'view arcs: FAIL zpr slow clk max arc'
     port_budget pass ... printed '1 over budget'
     spare_master pass ... printed 'master NAND2x1_ASAP7_75t_L, the settings give NAND2xp5_ASAP7_75t_L'
     tree_insertion pass ... printed 'tree balance: FAIL'
     power_table_sum pass ... printed 'the classes sum to'
     flop_scan_enable pass ... printed 'FAIL zpr: 1 of 59 chains failed'
     slvt_share pass ... printed 'FAIL SLVT share'
     hold_cells pass ... printed 'FAIL hold delay cells'
     latency_entry pass ... printed '12 cycles, more than 11'
     floorplan_channel pass ... printed 'FAIL channels'
     handoff_stale pass ... printed "reports older than their level's netlist or SPEF"

The faults add 141 s to the partition's whole run and 129 s to the top's,
at four at a time. Most of that time goes to copying. The slowest fault is
the read-back (33 s clean, 38 s planted), then the scan shift simulation of
the top (17 s each) and the power report of the top (21 s each). Every
other command takes 16 s or less.

First attempts
--------------

On the first run three faults failed the faults check, and each was changed:

- The power report failed on the clean copy. It read the macro view at the
  absolute path that the run had recorded, in a build folder since moved,
  and the copy carried no power table at all. The report now reads the
  run's own files in the run folder it is given, and its faults read the
  copy in ``build/power_inputs``.
- Renaming the LVT cells alone left the partition at 13.7% SLVT, within the
  limit, since it has no LVT cells. The fault now renames RVT cells too.
- A spare on another threshold flavour is only a note in the spare table,
  since an ECO may swap it. The fault now uses a larger size.

``make signoff`` and the whole runs, which now run the faults, were not
run. The power runs of the other branch were not merged, so the power
report's faults were tried against today's targets. Those read the whole
runs in ``build/signoff/LEVEL``, and ``power-inputs-LEVEL`` copies from the
run that ``POWER_RUN_LEVEL`` names.
