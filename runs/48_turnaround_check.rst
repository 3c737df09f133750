Run 48: the pairing unit's turnaround, and the top signed off
=============================================================

Release 1.0 left the top's mutant check of the full draw at 25 of 30
against a bar of 26. Survivor 6 holds ``engine_channel[0]`` at 0 in the
pairing unit's compare for channel 4, where ``full_q`` drops the channel
whose pixel has just left. A channel-5 pixel that finishes while channel 4's
pixel waits then clears channel 4's flag for one cycle, so channel 4 starts a
cycle late and its records leave a cycle later. Record 39 answered that the
specification leaves the order between channels free. That covers the
order, not the unit's turnaround, which sets its capacity.

The specification's Pairing section now states the schedule as the RTL
implements it: a pixel starts two cycles after the later of its last result
and the previous pixel's last emit step, the lowest-numbered complete
channel first, then one load cycle, 19 cost cycles, 28 search cycles and
eight emit steps. With ``pts_ready`` high, one pixel's last record and the
first record of a pixel that was already waiting transfer 58 - s + k cycles
apart, where s and k are their emit steps. The numbers were read from the
RTL and confirmed in a scratch simulation of the pairing unit alone (five
gaps, the start rule swept over the arrival of the last result); that
harness is not part of the repository.

The reference model gives the gap (``turnaround`` in the model, two model
tests), and the new bench run ``test=turnaround`` reaches the case on
purpose. Every channel writes a pixel while ``pts_ready`` is low. The odd
channel's pixel, with at least three records, is closed first and stalls
with two records held at the port (STATUS bit 16 is read to confirm it).
The even channel's pixel below it is closed next, together with the next
pair's odd pixel, and the port is released once the results are all taken.
Each gap is checked from the port alone.

.. list-table::
   :header-rows: 1

   * - Pair
     - Last step s
     - First step k
     - Gap expected and seen
   * - 1 to 0
     - 3
     - 0
     - 55
   * - 3 to 2
     - 2
     - 4
     - 60
   * - 5 to 4
     - 6
     - 0
     - 52
   * - 7 to 6
     - 6
     - 4
     - 56

All ten top runs and the eight partition runs pass at seeds 1, 2 and 3
(the new run takes 0.6 s of its 40). Mutant 6, applied by hand to a scratch
copy of the RTL, fails the new run::

    BENCH FAIL: turnaround from channel 5 pixel 157 to channel 4 pixel 148:
    last record at cycle 26573, first record at cycle 26687, 114 cycles
    apart, expected 52 (3 errors)

Channel 7's pixel was waiting too, so with channel 4's flag low for one
cycle channel 7 went first. The same fault in the compare for channel 6,
where nothing else waits, gives 57 cycles against 56.

Mutant checks and coverage (sign-off 1.6d, same seed as run 47):

.. list-table::
   :header-rows: 1

   * - Level
     - Full draw
     - Control draw
     - Lines / branches
   * - zpr, run 47
     - 25 of 30
     - 17 of 20
     - 99.0% / 98.0%
   * - zpr, run 48
     - 26 of 30 (survivors 5, 9, 14, 21)
     - 17 of 20 (94, 103, 104)
     - 99.0% / 98.0%
   * - zpr_group, run 48
     - 28 of 30 (0, 31)
     - 19 of 20 (106)
     - 99.4% / 98.0%

The answers of record 39 to survivors 5, 9, 14 and 21 and to the control
draw's 94, 103 and 104 stand. Survivor 5 is equivalent after reset
(``make mutant-proofs``); the check's own proof still stops at its fixed CPU
limit, but the bar is now met without it. The row for the top's mutant check
is taken out of the pending list, since nothing fails under it.

Sign-off
--------

The first whole run of the top on the release 1.0 layout ended SIGNOFF FAIL
on two checks, both for one cause: the working folder held no whole run of
the partition, since earlier partial runs had used other folders. The
levels check found no run of the partition that had judged its GDS, and the
record check read 9.8 mW of power against 284.8 mW, the spine alone without
the partitions' share. The other 28 checks passed, mutants among them.

The partition's release run then went first (``signoff run
signoff/zpr_group.toml --release``), and the top's after it, both with the
locked limits:

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Checks
   * - zpr_group
     - SIGNOFF PASS
     - 29 passed; frozen, antenna, rebuilt, levels, faults not applicable
   * - zpr
     - SIGNOFF PASS
     - 30 passed; frozen, antenna, rebuilt, faults not applicable

The verdict lines of both are in ``runs/excerpts``. The layout, views and
timing figures are run 47's, since the layout did not change.

CI
--

``.ci/run`` ran from a fresh clone of the release commit 3466183 (tag
``v1.1``) with an empty HOME: exit 0 after 17 minutes. The lock item reads
not applicable there, since a clone outside the project's working folder has
no locked copy beside it. A first attempt that also cleared every other
variable of the environment stopped at ``make mutant-proofs`` with "No rule
to make target 'build/lib/fakeram_256x64.lib'": the kit's Liberty is found
through ``FLOW_HOME``, which the machine's environment sets and that attempt
had removed.
