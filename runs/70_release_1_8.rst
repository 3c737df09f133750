Run 70: release 1.8, a result taken for the pixel of its job
=============================================================

Cause
-----

Release 1.7 lets a channel have its head pixel and up to sixteen later
pixels dispatched and unsent. The pairing unit still told a group's result
apart by channel, buffer, pixel number and job index, compared with the
channel's head. The interface specification lets a channel's pixels share a
number, and a pixel that starts after the previous one's reads are done
claims the same buffer. With ``pts_ready`` low, pixel A (number 17), B and C
(both 18) of channel 4 all in buffer 0, C's results in groups 0 to 3 matched
B's buffer, number and indices once A had left, and the lowest eligible
group was granted first. B's records then carried C's values.

Every other place that tells pixels apart was read: the dispatcher's
descriptor match (open pixels only, the first claimed buffer wins, as
specified), its per-group tracking of reads (by buffer and slot, and a
buffer is claimed again only after its reads are done), the result store
and ``filled`` flags (by channel and index, cleared when the head leaves),
the record's pixel field (from the head entry) and the ``STATUS`` channel
bits (the head's valid flag). Only the eligibility test relied on the
number.

Fix
---

Each channel counts its dispatched pixels (at the dispatcher's notice) and
the pixels that have left (when the engine releases the channel), modulo
32. A channel's pixels leave in dispatch order, so the head's count is the
number that have left. The dispatcher sends all of a pixel's jobs before
the next pixel's first, and a group runs its jobs and returns their results
in the order that it was sent them, holding at most two. The pairing unit
therefore keeps, for each group, the counts of the pixels of its jobs in
the order sent, pushed on ``job_valid`` and popped when the group's result
is taken. A result is eligible when its group's oldest count equals its
channel's head count. The buffer and pixel compare, the result buffer and
pixel registers, the head entry's buffer bit and the dispatcher's
``notify_buffer`` port are gone. Release 1.7's dispatch rule is kept.

Three simulation assertions were added: a taken result carries its head's
pixel number, a group is sent a job only while it holds fewer than two, and
a taken result is of a job that the group holds. The sign-off command's
bench build leaves concurrent assertions off, so ``make bench-assertions``
now runs every bench run of both levels under the simulator with them on.
With the job count never lowered (the planted fault ``job_count_kept``) 12
of the 13 runs fail on the assertions; on the fix all 13 pass in about 14 s.

Bench
-----

The case ``repeated_number`` follows the run ``test=reset_cross`` (the top's
bench has the twelve runs that the command allows). It was written from the
specification and the input above by someone other than the RTL's author:
three pixels of four pairs on channel 4, 5,000 idle cycles apart, ``STATUS``
read as 0x110FF after the stall, then every record checked in order. On
release 1.7's RTL it fails::

   ERROR: case same number: channel 4 record 824180e93fce7429 (ch 4 pixel 18
   kind 0 up 0 down 3 ...) arrives ahead of 82401ef545985491 (ch 4 pixel 18
   kind 0 up 0 down 0 ...)

The planted fault ``repeated_number_taken`` brings release 1.7's match back
and is caught by ``test=reset_cross``. The top's twelve runs took 72 to 82 s
in all in the bench checks of this change, about as before, and
``test=reset_cross`` went from 2.2 s to about 5 s.

Run 70
------

``make signoff`` ran in a fresh clone of af123b0 with an empty build folder
and the thread counts of run 69. Every own step passed and the partition's
whole run gave SIGNOFF PASS (29 passed), but the top's whole run failed on
one planted fault::

   ERROR faults       17 of 18 items passed, 248 s
           error third_pixel_withheld: patch exited with 1: 4 out of 5 hunks FAILED
   SIGNOFF FAIL zpr (not signed off): 29 passed; failed: faults

That fault's patch was the reverse of release 1.7's change and no longer
applied to the new pairing unit; it was not tried before the run. It is now
release 1.6's three RTL files against the current ones (commit a33dfb2). On
the top's bench it fails ``test=turnaround`` (``STATUS`` 0x140F0 against
0x140FF) and ``test=reset_cross``; every other fault patch applies. Run 71
is the clean run of that commit.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 69 (release 1.7)
     - Run 70 (release 1.8)
   * - Top setup / hold
     - +53.2 / +4.7 ps
     - +61.7 / +7.1 ps
   * - Flat setup / hold, read pipeline at SS / FF
     - +12.5 / +6.6 ps, +109.3 / +44.1 ps
     - +12.5 / +7.8 ps, +112.6 / +46.8 ps
   * - Port budgets
     - 768 figures, none over, least 16.3 ps
     - 768 figures, none over, least 21.5 ps
   * - Top cell area, synthesized cells, registers
     - 5,877.5 um2, 27,493, 8,588
     - 5,918.5 um2, 27,759, 8,672
   * - Logic power at TT, top
     - 6.338 mW
     - 6.375 mW
   * - Top hold delay cells
     - 252
     - 284
   * - ``pclk`` registers' insertion at SS
     - 114.0 to 115.5 ps
     - 80.4 to 81.4 ps
   * - Coverage, top lines / branches
     - 99.3% / 98.3%
     - 99.2% / 98.0%
   * - Mutants, top full / control
     - 27 of 30 / 17 of 20
     - 27 of 30 / 17 of 20
   * - Bench, sustained rate and read latency
     - 513 cycles a pair, 8 cycles
     - 513 cycles a pair, 8 cycles

The top's mutants leave the places of release 1.7's survivors; the control
draw's numbers after 91 moved by one. No survivor lies in the new code. The
``pclk`` tree of the new layout holds its 83 registers about 34 ps earlier
than run 69's; the APB domain is asynchronous to ``clk`` and its crossings
are bounded by maximum delays, so no check depends on that figure, and its
cause was not analysed.

CI
--

CI ran on af123b0 from a fresh clone with an empty HOME and the machine's
``FLOW_HOME``, ``PDK_ROOT`` and ``PYTHON_EXE`` only, on four pinned cores at
a lower priority beside run 70: exit 0 after 2,315 s. The bench assertions
took under a minute of it and the top's mutants 1,224 s. CI on a33dfb2, the
commit of run 71, ran the same way beside run 71: exit 0 after 2,508 s.
