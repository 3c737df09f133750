Run 56: release 1.4, make signoff from a clean checkout of 18eee51
==================================================================

``make signoff`` ran in a fresh clone of commit 18eee51 beside the working
folder, with an empty build folder and ``SIGNOFF_FLAGS=--record
TOP_SIGNOFF_THREADS=12 SIGNOFF_THREADS=12`` (the sign-off command's own
thread counts; the layout's stay pinned). It took 2 hours 39 minutes, the
first 26 of them beside the CI run. Every step passed but the last, the
hand-off, so the target ended ``make signoff: FAIL``.

Whole runs, in order::

   SIGNOFF PASS zpr_group: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS zpr: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS zpr_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Both levels' final databases, DEF and GDS were compared with the working
folder's and with those of release 1.3's clean run 53 (by MD5 for the
partition's and the top's ``final.odb`` and the top's ``final.gds``), and
the ECO's database, DEF, GDS and the patched copy's netlist with the
working folder's of run 55. All were found equal, but the hashes were not
kept. ``--record`` left ``runs/signoff.csv`` unchanged.

Own steps of the base, each as in run 53: tree balance +4.5 / +2.3 ps;
flat timing func setup +44.1 ps (SS), hold +9.4 ps (FF), read pipeline
+164.2 / +65.6 ps; budgets 768 figures, none over, least 23.9 ps (FF) and
56.7 ps (SS); insertion table; 18 view arcs, residual 0.1 ps; scan table
and shift simulation of 59 chains, none failed; spare tables 17.47 and
16.88 um; SLVT share; 12 hand-off constraint files and their read-back;
utilization.

Steps of release 1.4: the patched cases equal their generator's; the
bench of the patched copy at seeds 1 to 3 passes; the ECO stage (17
spares used, 51 nets routed, 43,128 held, 0 router markers, 0 antenna
faults, 0 cells added, moved or removed; least setup and hold slack at a
spare output 93.7 and 112.7 ps); the ECO's whole run above; tree balance
on both final databases, equal; flat timing on the ECO's database (func
setup +44.1 ps, hold +9.4 ps, shift setup +248.7 ps at SS, read pipeline
+164.2 / +65.6 ps) with the budgets (768 figures, none over); insertion
table; views (the abstract equals the base's) and 18 view arcs, residual
0.1 ps; spare table after the ECO, 19.74 um (NOR3); 6 hand-off constraint
files of the ECO's top and their read-back.

The hand-off then failed::

   handoff: reports older than their level's netlist or SPEF:
     zpr_eco build/eco/zpr/tree_balance/eco.rpt

The tree balance step of the ECO ran before the ECO's flat timing, which
writes the ECO's SPEF, so its report was older than the SPEF of its level.
In the working folder the SPEF was older, from record 54, which hid the
order. Commit 0ef8710 puts the ECO's flat timing first. In the same folder,
after a fast-forward to 0ef8710, the two tree balance reports were removed
and ``make eco-tree-balance handoff`` ran: both reports came out as before,
and the hand-off wrote every level's files, the ECO's top as ``zpr_eco``.
That continuation is not a clean run; run 57 is ``make signoff`` from a
clean checkout of 0ef8710.

CI
--

``.ci/run`` from a fresh clone of 18eee51 with an empty HOME: exit 0 after
26 minutes, beside this run. A first try in an environment emptied of
every variable but PATH stopped at the mutant proofs (no rule for the
kit's SRAM view), since ``FLOW_HOME`` names the flow's platform on this
machine kind, as the README says; it was run again with only HOME emptied.
