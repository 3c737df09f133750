Run 39: answers to the top's mutant survivors
=============================================

Run 38 caught 24 of the 30 mutants of the top's draw, against a bar of 26.
Each survivor of the full draw, and the control draw's 94 and 103, was
applied by hand to a scratch copy of the RTL and run through every bench run
with the simulator, and each survived there too. The
design and the draw stayed as they are. The bench got one sharper check,
which leaves the random draws of the existing runs where they were, and all
nine runs pass on the unmutated RTL at seeds 1 to 3.

.. list-table::
   :header-rows: 1

   * - #
     - Mutant
     - Answer
   * - 15
     - the APB side's reset select lets ``presetn`` through at once
     - caught by ``test=reset_apb``. The read that starts in the first
       ``pclk`` cycle after ``presetn`` rises must complete one ordinary
       access span after edge 4, where the APB logic runs again; the mutant
       completes it at edge 7 instead of 9.
   * - 21
     - u_group6 does not clear ``grp_rd_sel`` in reset
     - not showable at the top's ports. The crossbar uses ``grp_rd_sel``
       only together with ``grp_rd_valid``, which is cleared. The
       specification clears every partition register at edge 5 of a core
       reset, so a check that each partition output reads 0 from there
       catches the mutant (Verilator, mutant in u_group6 alone,
       ``test=reset_core``: ``u_group6 grp_rd_sel is 1 at edge 5 of a core
       reset``). That check reaches inside the design, which the sign-off
       design check rejects (bench/inside, 72 places), so it was taken out
       again.
   * - 5
     - ``!run_down`` stuck at 1 in ``issue_up`` (u_group3)
     - equivalent. A group reads its down-chirp word in the cycle after its
       up-chirp word, so the down-read flag is high only where the read phase
       is odd and the removed term never decides an up-chirp read. The
       sign-off check's own proof does not settle at the top's size (it
       stops at a fixed CPU limit that the configuration's patience does not
       scale, seen with patience 4 and 20). ``make mutant-proofs`` proves the
       mutated group control equal to the RTL after reset, and shows a
       different mutant of the same term (stuck at 0) as not equivalent.
   * - 6
     - ``engine_channel[0]`` stuck at 0 in the pairing unit's compare for
       channel 4
     - not showable. It delays the pairing unit's start on channel 4 by one
       cycle after a channel-5 pixel has left. That moves record timing and
       the order between channels, which the specification leaves free
       (Pairing).
   * - 9
     - bit 0 of the stored up-chirp latency stuck at 0
     - not showable. The read latency is 8 cycles for every bank, group and
       chirp (Bank read schedule), and the register resets to 0, so bit 0
       is always 0.
   * - 14
     - the APB side takes ``request_wdata`` while a request is pending
     - not showable at the specified clocks. The core acts on a request
       within three ``clk`` edges, before the next ``pclk`` edge, and the
       APB master holds its write data through the access (Registers, Clocks
       and resets).
   * - 94 (control)
     - memory 1 of u_group5's bank also read on the select of memory 0
     - not showable. The down-chirp read of a slot pair follows the
       up-chirp read of the same address in the next cycle, and a buffer is
       not written while it is read, so the extra read returns the right word
       (Bank read schedule, Jobs and dispatch).
   * - 103 (control)
     - a lane of u_group0 does not clear ``first_delay`` in reset
     - not showable. The lane's clock gate is open during reset and its
       input is cleared, so the register shifts in zeros and is clear two
       edges into the reset. The minimum core reset holds the partition in
       reset for about 45 edges, so from every legal release the mutant's
       state equals the RTL's.
   * - 104 (control)
     - bit 3 of u_group7's held down-chirp latency inverted while idle
     - not showable, from reading the source (not reproduced in
       simulation). The latency is taken a fixed number of cycles after its
       count ends, so the value read is always the same, 8.

With the APB reset check the top's full draw stands at 25 of 30 in the whole
run 41, one short of the bar. The item is pending with its reason in the
project's pending list, and the README lists it as open.
