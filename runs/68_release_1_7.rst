Run 68: release 1.7, a channel's third pixel dispatched, and make signoff from a clean checkout
===============================================================================================

Release 1.6 withheld the dispatch of a channel's third ready pixel while two
earlier pixels of that channel were dispatched and not yet sent. The
pairing unit kept a list of two dispatched pixels per channel, an entry
leaving only when its pixel left emit step 7, and the dispatcher held the
first job of the head pixel while its channel's list was full. The
dispatch rule of the interface specification (Jobs and dispatch) has no
such condition. With ``pts_ready`` low, a channel's third pixel then waited
with groups idle and its bank's slot pairs free, and every pixel that
became ready after it waited behind it, since ready pixels are served in
order.

Fix
---

The pairing unit now keeps a head entry for each channel and sixteen later
entries that all channels share, in dispatch order. A pixel's first job
makes it its channel's head, or appends it to the later entries when the
channel has a head. When the head leaves emit step 7, the first later entry
of the same channel becomes the head and the entries behind it close up.
The dispatcher's hold and the ``notify_full`` signals are gone, so dispatch
follows the specified rule.

Sixteen entries hold every pixel that can be dispatched and not yet sent.
Every later pixel has all its jobs at the groups, since a group's result is
taken only for its channel's head. A group holds at most two jobs: it takes
a job only with its queue empty, no result pending and its running job, if
any, in its second pass; it starts a job only with its result port free;
and its fit unit is idle by the end of the next job's first pass (the
partition's assertion ``a_final_done``). Eight groups therefore hold at most
sixteen jobs of later pixels. A simulation assertion (``a_later_room``)
checks that an appended entry always finds room, and the bench's runs keep
it quiet.

Other places that count a channel's pixels between dispatch and the last
record were read: ``STATUS`` bit 8 + c is the channel's head entry, the
register lock reads that bit and the group bits, each channel's result
store holds the head pixel's results only (a later pixel's results wait at
the groups, as specified), and results are matched to the head by buffer,
pixel number and job index. None assumes two pixels.

Bench
-----

Two cases follow existing runs, since the top's bench has the twelve runs
that the sign-off command allows:

.. list-table::
   :header-rows: 1

   * - Case
     - Run
     - What it checks
   * - ``third_pixel``
     - ``test=turnaround``
     - After a core reset, pixels 24, 25 and 26 on channel 6, four pairs
       each, 5,000 idle cycles apart, with ``pts_ready`` low. ``STATUS``
       read after pixel 26 is ready must be 0x140FF (every group busy,
       channel 6, ``pts_valid``), then every record after ``pts_ready``
       rises, in pixel order with the model's values, and the counters.
   * - ``unsent_pixels``
     - ``test=reset_apb``
     - After a core reset, four one-pair pixels on every channel with
       ``pts_ready`` low until no group can take a job. ``STATUS`` reads
       0x1FFFF, then every record of the 32 pixels is checked in each
       channel's pixel order, and the counters.

On release 1.6's RTL the first case fails as the fault predicts. The lines
below are from the case's first version, which masked the read to the named
bits; the committed case compares all 32 bits and failed the same way at
seeds 1 to 3::

   [57473300] ERROR: case third ready: APB read 00c = 000140f0, expected 000140ff (mask 0001ffff)
   BENCH FAIL: case third ready: APB read 00c = 000140f0, expected 000140ff (mask 0001ffff) (1 errors)

Its records then arrive about 1,860 cycles later with the same values and
order, so the case judges the dispatch by ``STATUS`` alone. The reverse of
the fix is the planted fault ``third_pixel_withheld`` of the top's
configuration, caught in each whole run by ``test=turnaround``.

The second case answers the mutant survivor that the new entries brought
into the top's control draw (survivor 91, ``shift[13]`` inverted where
later entry 13 takes entry 14). With that mutant applied by hand it fails::

   ERROR: channel 7 record f7e029eb41ee1445 (ch 7 pixel 191 ...) arrives ahead of f7c0168c77efa4a5 (ch 7 pixel 190 ...)
   ERROR: case records: watchdog after 45001 cycles

A probe of the later entries, not kept, showed the case filling all sixteen
(entry 15 written once). The case cannot see that from the ports:
``STATUS`` and ``JOBS_DONE`` read the same with fourteen entries in use.

Run 68: make signoff from a clean checkout of a77a9e2
-----------------------------------------------------

``make signoff`` ran in a fresh clone of commit a77a9e2 beside the working
folder, with an empty build folder and ``SIGNOFF_FLAGS=--record``, from
00:02 to 01:39 (1 hour 37 minutes). The partition's layout and views were
rebuilt byte for byte as release 1.6's (``make layout-md5`` against run
67's list), and its whole run passed. Every own step passed, and the top's
whole run failed two checks::

   FAIL  electrical   11 of 13 items passed, 264 s
           fail slew/func/SS: 1 pins over; worst load_slew9758/A 0.321 ns (at most 0.32)
           fail slew/shift/SS: 1 pins over; worst load_slew9758/A 0.321 ns (at most 0.32)
   FAIL  faults       15 of 16 items passed, 258 s
           fail hold_cells: the command exited with 0 and did not print 'FAIL hold delay cells'
   SIGNOFF FAIL zpr (not signed off): 28 passed; failed: electrical, faults; not applicable: frozen, antenna, rebuilt, record

The slew is on a net of the ``scan_mode`` tree, driven by an ``HB1xp67``
that placement's repair had left there. Both modes hold ``scan_mode``
constant, so the flow's timing gives the net the slew of a constant (29.7
ps at the load with the flow's extraction) and no repair looks at it,
while the sign-off command's electrical check reads the net as it drives
(321.0 ps with its own extraction, 331.9 ps with the flow's SPEF in a
session without the constant). Release 1.6's layout passed the check. The
top's finish stage now frees ``scan_mode`` after power recovery, repairs
slew 5% under the limit, and reads the constraints again
(``recover_slew_margin`` in the top's settings only, so the partition's
stages are unchanged).

The planted fault ``hold_cells`` renamed 500 buffers as hold delay cells,
which with release 1.6's 352 hold cells passed the goal of 760 and with
this layout's 252 did not (752). It now renames 800, which pass the goal
alone.

Every other check passed. Its figures, before the fix, were: top setup
+53.2 ps (SS) and hold +4.7 ps (FF), cell area 5,877.4 um2, 27,493
synthesized cells and 8,588 registers, IR drop 0.91%, coverage 99.3% of
lines and 98.3% of branches, mutants 27 of 30 and 17 of 20 in control
logic, whole-block power 262.337 mW at TT; flat func setup +12.5 ps (SS)
and hold +6.6 ps (FF), read pipeline +109.3 ps (SS) and +44.1 ps (FF),
port budgets 768 figures with none over. The top's mutants check shows
survivor 91 of the control draw killed by the case ``unsent_pixels``.
