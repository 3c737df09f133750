Tremolite-ZPR interface and behaviour
=====================================

Tremolite-ZPR takes eight channels of raw FMCW beat samples and the coarse
peaks that the upstream FFT found in them. It recomputes every peak on a fine
grid of twelve Goertzel bins, refines it by parabolic interpolation, pairs the
up-chirp peaks of each pixel with its down-chirp peaks, and sends one point
record for each pair or unpaired peak. This document specifies what you see at
the ports and registers of the top level ``zpr`` and of the lane-group
partition ``zpr_group``, fully enough to verify against. The reference model
in ``model/`` computes the same results bit for bit. It describes release
1.8. Release 1.1 added the pairing unit's schedule to the Pairing section,
release 1.4 the configuration lock and the ``ID`` revision to the Registers
section, and release 1.8 the rule that a result is taken for the pixel
whose job produced it to the Pairing section.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Description
   * - ``clk``
     - Core clock, 900 MHz (1.111 ns) in functional mode, 100 MHz in scan shift.
   * - ``pclk``
     - APB clock, 100 MHz, asynchronous to ``clk``.
   * - ``rst_n``
     - Core reset, active low, asynchronous to ``clk``.
   * - ``presetn``
     - APB reset, active low, asynchronous to ``pclk``.

Each reset is synchronized into its own domain by two flip-flops, for
assertion as well as release, so that every output changes only at a clock
edge. Count as edge 1 the first rising edge of the domain's clock that samples
the reset input low. Then:

* the domain's handshake outputs (``cpk_ready``, ``pts_valid`` and
  ``apb_pready``) are low after edge 3, so the last transfer that a port can
  complete is at edge 3;
* every register of the domain is cleared at edge 4 and held cleared while the
  reset input is low (partitions one edge later, at edge 5);
* after the reset input rises, counting as edge 1 the first edge that samples
  it high, the domain runs again from edge 4 (partitions from edge 5), and
  the handshake outputs can rise after edge 3, so the first transfer
  completes at edge 4 at the earliest. ``cpk_ready`` rises after edge 3, so
  a descriptor is taken from edge 4.

A transfer that completed at edge 3 or earlier was accepted, and is then lost
with the rest of the domain's state.

.. list-table:: Minimum reset lengths
   :header-rows: 1

   * - Reset
     - Minimum low time
     - What it must cover
   * - ``rst_n``
     - 50 ns (5 ``pclk`` periods)
     - the ``clk`` synchronizer, the partition's reset register, the APB side's
       detection of the core reset in ``pclk`` and its withdrawal of a pending
       request, and that request's passage back through the ``clk``
       synchronizer
   * - ``presetn``
     - 40 ns (4 ``pclk`` periods)
     - the ``pclk`` synchronizer, and the ``clk`` side's release of the
       acknowledge of a withdrawn request

What each reset alone does:

* ``rst_n`` alone clears the ingest, dispatcher, crossbar, pairing unit, the
  control and configuration registers, the counters and all eight partitions.
  Sample memory content is lost, since buffer ownership is cleared. An APB
  access pending in the core is ended by the ``pclk`` side with PSLVERR and no
  effect at the second ``pclk`` edge after the one from which it sees the
  core in reset, unless it has ended before. Any access that starts while
  the ``pclk`` side sees the core in reset ends after two wait states with
  PSLVERR and no effect. The ``pclk`` side sees the core in reset from the
  second ``pclk`` edge that samples ``rst_n`` low, and out of reset from the
  second edge that samples it high. It judges an access at the end of the
  access's first cycle with PENABLE high, or at edge 4 of the release of
  ``presetn`` if that is later, and each edge of that delay adds a wait
  state.
* ``presetn`` alone clears the APB slave. An access in progress is abandoned.
  The core finishes a request that it had started, and its effect stands, but
  no response is given. The core keeps processing samples throughout.

After ``rst_n`` the ingest ignores each channel's samples until the next pixel
start (a gap of at least 16 cycles, in which edge 3 of the release counts as a
cycle with ``smp_valid`` low whatever the pin holds, and earlier cycles do not
count), and the dispatcher discards descriptors until their pixel numbers
match a pixel that the ingest announced after the reset.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - Behaviour
   * - ``func``
     - 0
     - 0
     - normal operation
   * - capture
     - 1
     - 0
     - as ``func``, but with both reset synchronizers bypassed, so each
       domain's reset follows its reset input directly, and its registers
       clear at the first edge of its clock that samples the reset input low
       (the partitions one edge later); used by the tester between shifts,
       and not a mode of the timing constraints
   * - ``shift``
     - 1
     - 1
     - both clocks at 10 ns, every clock gate open, both reset synchronizers
       bypassed (the domain resets follow ``rst_n`` and ``presetn`` directly),
       scan chains shift from ``scan_in`` to ``scan_out``

In the RTL the scan outputs are tied low. Scan flip-flops and chains are added
in the layout.

Top-level ports
---------------

Every top port is registered next to its pin. ``smp_*``, ``cpk_*`` and
``pts_*`` are on ``clk``, ``apb_*`` on ``pclk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``smp_data``
     - in
     - 128
     - channel c's sample in bits 16c+15 to 16c, two's complement
   * - ``smp_valid``
     - in
     - 8
     - bit c qualifies channel c's sample in this cycle
   * - ``smp_pixel``
     - in
     - 64
     - channel c's pixel number in bits 8c+7 to 8c, sampled with the first
       sample of each pixel
   * - ``cpk_data``
     - in
     - 32
     - coarse-peak descriptor
   * - ``cpk_valid``, ``cpk_ready``
     - in, out
     - 1, 1
     - descriptor handshake
   * - ``pts_data``
     - out
     - 64
     - point record
   * - ``pts_valid``, ``pts_ready``
     - out, in
     - 1, 1
     - point handshake
   * - ``apb_paddr``
     - in
     - 12
     - byte address, bits 1 to 0 ignored
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - APB control
   * - ``apb_pwdata``, ``apb_prdata``
     - in, out
     - 32, 32
     - APB data
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1, 1
     - APB response
   * - ``scan_en``, ``scan_mode``
     - in
     - 1, 1
     - test controls, low in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 59, 59
     - chains 6g to 6g+5 belong to partition g, chains 48 to 57 to the spine's
       ``clk`` domain and chain 58 to its ``pclk`` domain

A transfer on a valid/ready port completes at each rising ``clk`` edge that
samples valid and ready both high. The sender holds valid and data until the
transfer completes. ``cpk_ready`` is high whenever the core is out of reset,
since the dispatcher takes one descriptor in every cycle. ``pts_ready`` acts on
the enable of the ``pts`` output registers in the same cycle.

Sample streams and pixel framing
--------------------------------

A pixel is 1,024 up-chirp samples followed by 1,024 down-chirp samples. Each
channel is framed on its own. A pixel starts at the first valid sample of a
channel after at least 16 consecutive cycles in which that channel's
``smp_valid`` was low. The ingest counts valid samples from there on. Gaps of
up to 15 cycles inside a pixel are allowed. After the 2,048th sample, further
samples are ignored until the next pixel start.

At a pixel start the ingest takes the pixel number from ``smp_pixel`` and
claims buffer 0 of the channel's bank if it is free, else buffer 1. It
announces the pixel number to the dispatcher at once, so that descriptors can
arrive while the pixel is still being written. If both buffers are in use, the
pixel is dropped: its samples are not stored and ``PIXELS_DROPPED`` counts it.
A pixel start that interrupts a pixel with fewer than 2,048 samples aborts
that pixel. Its buffer is freed, any descriptors already taken for it are
discarded without a count, and ``PIXELS_DROPPED`` counts it too, unless it
was dropped already. The start that aborts a pixel can claim the buffer that
the abort frees. A pixel is complete when its 2,048th sample is written, and
``PIXELS_DONE`` counts it.

Samples are packed four to a 64-bit word, sample 4i+k in bits 16k+15 to 16k of
word i. Up-chirp words go to the buffer's up-chirp memory and down-chirp words
to its down-chirp memory, at addresses 0 to 255.

Coarse-peak descriptors
-----------------------

.. list-table:: ``cpk_data`` fields
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 9:0
     - ``bin``
     - coarse bin of the peak, 0 to 1,023, in units of 100 MHz / 1,024
   * - 10
     - ``chirp``
     - 0 for the up chirp, 1 for the down chirp
   * - 11
     - ``peak``
     - 1 if the descriptor carries a peak
   * - 12
     - ``last``
     - 1 on the last descriptor of the pixel
   * - 15:13
     - ``channel``
     - receive channel
   * - 23:16
     - ``pixel``
     - pixel number, as on ``smp_pixel``
   * - 31:24
     -
     - reserved, ignored

Every pixel of every channel ends with exactly one descriptor that has
``last`` set, also when the pixel has no peak (``peak`` = 0). A descriptor may
carry a peak and ``last`` together. Peaks of one chirp are numbered 0 to 3 in
their order of arrival. Descriptors can arrive at any time from the cycle after
the one in which the pixel's first sample is at ``smp``, in any order between
chirps. A descriptor that arrives in the same cycle as the first sample is
treated as unknown.

The dispatcher matches a descriptor to the buffer of its channel that holds a
pixel with the same number and has not yet seen its last descriptor. If both
buffers match, the one claimed first is used. The outcome of each case:

.. list-table::
   :header-rows: 1

   * - Descriptor
     - Outcome
   * - matches an open pixel, carries a peak, fewer than four peaks of that
       chirp so far
     - the peak is stored
   * - matches an open pixel, fifth or later peak of its chirp
     - the peak is discarded and ``PEAKS_DISCARDED`` counts it; ``last`` on it
       still closes the pixel
   * - matches an open pixel, ``last`` set
     - the pixel is closed
   * - matches no open pixel (unknown, dropped, aborted or closed pixel)
     - discarded, ``DESC_DISCARDED`` counts it
   * - ``peak`` = 0 and ``last`` = 0
     - discarded, ``DESC_DISCARDED`` counts it

For the double buffer to run without drops at full load, every descriptor of a
pixel must arrive within 1,400 cycles of that pixel's last sample.

Jobs and dispatch
-----------------

When a pixel is closed it forms max(n_up, n_down) jobs, where n_up and n_down
are its stored peak counts. Job i pairs up-chirp peak i with down-chirp peak i.
Where one of them does not exist the job is a single-chirp job, and its missing
chirp is computed at bin 0 and marked absent. A pixel with no peak forms no job
and its buffer is freed as soon as it is complete.

A pixel becomes ready when it is both closed and complete. Ready pixels are
served strictly in the order in which they became ready, and a pixel's jobs
in index order. Pixels that become ready in the same cycle are ordered by
2 x channel + buffer, lowest first. A pixel becomes ready a fixed number of
cycles after the later of the edge that takes its last descriptor and the
edge that samples its 2,048th sample, the same for both. The dispatcher gives
the head job to a group that raises ``job_ready``, choosing round-robin from
the group after the one that received the previous job, provided that the
job's bank has a free slot pair. The job takes the bank's lowest free slot
pair. Dispatching is enabled by ``CTRL.enable``.

A buffer is released when its pixel is closed and complete, every job has been
dispatched, and the last read of every job has been issued. Its pixel can then
be overwritten by the next pixel start on that channel.

Bank read schedule
------------------

Each bank returns one 64-bit word in each cycle. Cycles are numbered modulo 8
by a phase counter that every group starts at the same edge after reset. Slot
pair s owns phases 2s (up-chirp word) and 2s+1 (down-chirp word). A group reads
only in its job's slot pair, one up word and one down word every eight cycles,
256 of each in a pass. The dispatcher never gives one slot pair of a bank to
two jobs at once, from dispatch until the job's last read, so a bank never
sees two requests in one cycle. If it did, the request of the lowest-numbered
group would reach the memory, both groups would receive the word that it
reads, and ``BANK_CONFLICTS`` would count the cycle.

The read latency is the number of ``clk`` edges from the edge that loads the
group's read request register with a request to the edge that loads the
first sample of the returned word into the lanes' input registers. It is 8
cycles for every bank, group and chirp, against a limit of 11. Each group
measures it on the first up-chirp and down-chirp words of every job and
returns the figures with the result.

Refinement
----------

The lanes compute twelve bins j = 0 to 11 around the coarse bin b of each
chirp, at offsets (j - 5.5)/6 of a coarse bin. Pass one computes bins 0 to
``LANES``-1 and pass two the rest.

Coefficient. The phase index is k = (12b + 2j - 11) mod 12,288, with
quadrant q = k div 3,072 and remainder r = k mod 3,072. A CORDIC in rotation
mode computes cosine and sine of r/12,288 of a turn with integers:

* z = r x 137,258 (angle scaled by 2^28), x = 159,188 (gain-corrected 1.0
  scaled by 2^18), y = 0;
* for i = 0 to 19: d = +1 if z >= 0, else -1; then at once
  x' = x - d (y >>> i), y' = y + d (x >>> i), z' = z - d a_i, where
  a_i = round(atan(2^-i) x 2^28);
* v = x for q = 0, -y for q = 1, -x for q = 2, y for q = 3;
* the coefficient c = v >>> 1, saturated to an 18-bit signed value (2cos in
  Q16).

The atan table is 210828714, 124459457, 65760959, 33381290, 16755422, 8385879,
4193963, 2097109, 1048571, 524287, 262144, 131072, 65536, 32768, 16384, 8192,
4096, 2048, 1024, 512. ``>>>`` is an arithmetic shift (floor).

Recursion. For each chirp, with samples x[0] to x[1023] and s[-1] = s[-2] = 0:
s[n] = x[n] + ((c s[n-1]) >>> 16) - s[n-2], in 36-bit two's complement. This
width holds the largest possible state, so the result never wraps. The final
states are S1 = s[1023] and S2 = s[1022].

Magnitude. With the shift h = ``CFG.state_shift``, a = sat24(S1 >>> h) and
e = sat24(S2 >>> h), where sat24 saturates to a 24-bit signed value. The power
is P = a a + e e - ((c a) >>> 16) e, clamped to 0 to 2^48 - 1.

Peak and interpolation. j* is the bin with the largest P, the lowest j on a
tie. If j* is 0 or 11, or D = 2P[j*] - P[j*-1] - P[j*+1] is 0, then d = 0.
Otherwise N = P[j*+1] - P[j*-1] and
d = sign(N) min(8, floor((8|N| + floor(D/2)) / D)).

Chirp result. The position is pos = 96b + 16j* - 88 + d, an 18-bit signed
value in units of 1/96 of a coarse bin. The magnitude is mag = 1,024 m + f,
where m = floor(log2 P[j*]) and f = floor((P[j*] - 2^m) 2^10 / 2^m), and
mag = 0 when P[j*] = 0.

Pairing
-------

The pairing unit holds the refined peaks of one pixel for each channel and
closes the pixel when it has the results of all its jobs. It forms the cost of
every up peak u with every down peak v,
cost = \|pos_u - pos_v\| + (\|mag_u - mag_v\| >> ``CFG.cost_shift``), and then
evaluates all 24 assignments of the four up positions to the four down
positions. An assignment's total adds, for each up position i and its
partner sigma(i):

* the cost, if both peaks exist;
* 2^19, if exactly one of them exists;
* nothing, if neither exists.

It takes the assignment with the lowest total, and of equal totals the first
in lexicographic order of (sigma(0), sigma(1), sigma(2), sigma(3)).

It then sends the records of the pixel one after another: first, for i = 0
to 3, a pair record if up peak i and down peak sigma(i) exist, or an up-only
record if only up peak i exists; then, for j = 0 to 3, a down-only record for
each down peak j whose partner up peak does not exist. Records of one pixel
are consecutive, and the pixels of one channel leave in the order in which
they became ready for dispatch. That is pixel order whenever the descriptors
of a pixel end before those of the next pixel of the channel. A pixel whose
last descriptor comes late is overtaken by the next one, which avoids holding
results of a ready pixel behind a pixel that cannot yet run. Which channel
goes next depends on when the groups deliver each pixel's results, so the
order between channels is free. Only the choice among pixels that already have
all their results, and the time that the unit takes between pixels, are fixed
by the schedule below.

.. list-table:: ``pts_data`` fields
   :header-rows: 1

   * - Bits
     - Field
     - Pair
     - Up only
     - Down only
   * - 11:0
     - ``mag``
     - max(mag_u, mag_v) >> 4
     - mag_u >> 4
     - mag_v >> 4
   * - 28:12
     - ``doppler``
     - (pos_v - pos_u) >>> 1, 17-bit signed
     - 0
     - 0
   * - 46:29
     - ``range``
     - (pos_u + pos_v) >>> 1, 18-bit signed
     - pos_u
     - pos_v
   * - 48:47
     - ``down_index``
     - sigma(i)
     - 0
     - j
   * - 50:49
     - ``up_index``
     - i
     - i
     - 0
   * - 52:51
     - ``kind``
     - 0
     - 1
     - 2
   * - 60:53
     - ``pixel``
     - pixel number
     - pixel number
     - pixel number
   * - 63:61
     - ``channel``
     - channel
     - channel
     - channel

Results of two pixels of one channel can finish out of order, because their
jobs run in different groups with different slot pairs. A result of a
channel's later pixel, in dispatch order, is held at its group (no
``res_ready`` to that group) until the earlier pixel of that channel has been
sent, without blocking results from other groups. The unit takes each result
for the pixel whose job produced it. Pixels of one channel can carry the same
number and use the same buffer, and their records are still computed from
their own results.

The unit works on one pixel at a time. It starts a pixel in cycle S, the second
cycle after the later of two cycles: the cycle of the ``res_ready`` pulse that
takes the pixel's last result, and the cycle F in which the previous pixel
leaves emit step 7. Where several channels have a pixel with all its results,
the lowest-numbered channel goes first.

.. list-table:: Pairing schedule
   :header-rows: 1

   * - Cycles
     - Phase
   * - S
     - start
   * - S + 1
     - load of the channel's peaks
   * - S + 2 to S + 20
     - cost terms
   * - S + 21 to S + 48
     - assignment search
   * - from S + 49
     - emit steps 0 to 7

Emit step i (0 to 3) sends the record of up position i, a pair or an up-only
record, and step 4 + j sends the down-only record of down peak j. A step
without a record takes one cycle. A step with a record issues it in the first
cycle in which the unit's record register, point register and skid register
are all empty, and the next step follows in the cycle after. With
``pts_ready`` high, the record is at ``pts_data`` with ``pts_valid`` in the
third cycle after the one in which it was issued, so records of neighbouring
steps leave three cycles apart. With ``pts_ready`` low, the ``pts`` register
and the skid register hold two records, and the step with the third record
waits.

Take a pixel P, and a pixel Q whose last result was taken by cycle F of P.
Note that Q is then on another channel, because a channel's next pixel has its
results taken only after the previous one is sent. If ``pts_ready`` stays high
from the cycle in which P's last record is issued to the transfer of Q's first
record, the two records transfer 58 - s + k cycles apart, where s is the emit
step of P's last record and k that of Q's first record. For example, a pixel
with four pairs followed by a pixel with an up peak gives 55 cycles.

Registers
---------

The registers are reached over APB (APB3 with PREADY and PSLVERR) in the
``pclk`` domain. The slave passes each access to the ``clk`` domain with a
four-phase request and acknowledge handshake, where the registers live. Every
access takes five wait states at the rated clocks, two when the ``pclk`` side
sees the core in reset, unless a reset meets it (section Clocks and resets).
An access ends with PSLVERR, no effect and read data 0 when its address is
not in the table, when it writes a read-only register, while the core is in
reset, or, from release 1.4, when it changes the configuration while jobs
run (below).

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x000
     - ``ID``
     - RO
     - 0x5A500101
     - identification; bits 7:0 are the revision, 1 from release 1.4 and 0
       before it
   * - 0x004
     - ``CTRL``
     - RW
     - 0x3
     - bit 0 ``enable`` (dispatching), bit 1 ``gate_en`` (unit clock gates
       of idle units)
   * - 0x008
     - ``CFG``
     - RW
     - 0x2C
     - bits 3:0 ``state_shift``, bits 7:4 ``cost_shift``
   * - 0x00C
     - ``STATUS``
     - RO
     - 0
     - bit g (7:0): group g holds a dispatched job whose result is not yet
       accepted; bit 8 + c: channel c has a dispatched pixel that has not
       yet finished in the pairing unit; bit 16: equals ``pts_valid``
   * - 0x010
     - ``PIXELS_DONE``
     - RW
     - 0
     - pixels written completely
   * - 0x014
     - ``PIXELS_DROPPED``
     - RW
     - 0
     - pixels dropped for lack of a buffer, or aborted
   * - 0x018
     - ``DESC_DISCARDED``
     - RW
     - 0
     - descriptors discarded
   * - 0x01C
     - ``PEAKS_DISCARDED``
     - RW
     - 0
     - peaks beyond four in a chirp
   * - 0x020
     - ``POINTS_SENT``
     - RW
     - 0
     - point records sent
   * - 0x024
     - ``JOBS_DONE``
     - RW
     - 0
     - results accepted from the groups
   * - 0x028
     - ``BANK_CONFLICTS``
     - RW
     - 0
     - cycles in which one bank saw two requests
   * - 0x040 + 4g
     - ``LATENCY[g]``
     - RO
     - 0
     - group g's last result: bits 3:0 up-chirp read latency, bits 7:4
       down-chirp read latency, bits 10:8 bank, bit 11 set once a result
       arrived, bits 31:16 results counted from group g

Bits of ``CTRL``, ``CFG``, ``STATUS`` and ``LATENCY[g]`` that no field names
read 0, and writes to them are ignored.

Counters are 32 bits wide and wrap. ``PIXELS_DONE``, ``PIXELS_DROPPED``,
``DESC_DISCARDED`` and ``PEAKS_DISCARDED`` count an event three ``clk`` edges
after the edge that samples the sample or descriptor that causes it, and
``POINTS_SENT`` one edge after the record's transfer. A write to a counter
clears it, whatever the data, and wins over an increment in the same cycle.
Each counter adds in two 16-bit halves, and a carry out of the lower half
moves up in the next cycle. A counter cleared by a write therefore has its
first carry moving in the cycle after the one in which it counts its
65,536th event.

``gate_en`` controls only the unit clock gates, which close the lanes, the
fit unit, the coefficient generator, an ingest channel or the pairing unit
while it is idle. From release 1.5 groups of registers that load together
also have clock gates of their own. These follow their load enables
whatever ``gate_en`` holds, and change no result.

From release 1.4 the configuration is locked while a job runs. A write to
``CFG``, or a write to ``CTRL`` whose bit 1 differs from the current
``gate_en``, ends with PSLVERR, read data 0 and no effect while any of
``STATUS`` bits 15 to 0 is set. A refused ``CTRL`` write leaves ``enable``
unchanged too. A write to ``CTRL`` that keeps ``gate_en`` is taken as
before, whatever ``STATUS`` holds. Reads are never refused, and ``STATUS``
bit 16 does not lock. Before release 1.4 such writes were taken, and changed
the results of running jobs without any sign.

The ``STATUS`` value that counts is the one in the ``clk`` cycle in which
the registers take the write: the first cycle in which they see the
synchronized request, two ``clk`` edges after it arrives, or one cycle later
while a counter carry moves. A value that you read earlier does not count.
A job dispatched in the cycle in which a write is taken is not yet counted,
since its group's bit is set from the next cycle and its channel's bit a
cycle after that. The write is therefore taken, and the group, which takes
the job two cycles after the dispatch, runs it with the new value from its
start. A channel's bit is set from its pixel's first dispatch until the
pixel finishes in the pairing unit, so every job of a pixel runs with one
configuration. Because the request crosses from ``pclk``, you cannot choose
the cycle: a write near a dispatch is taken or refused, and both outcomes
are correct.

Clearing ``enable`` in the middle of a pixel leaves that pixel's later jobs
undispatched. Its channel's ``STATUS`` bit stays set, and ``CFG`` and
``gate_en`` stay locked until you set ``enable`` again, with a ``CTRL``
write that keeps ``gate_en``, and the pixel finishes. Jobs already in the
groups finish and clear their group bits.

To change ``CFG`` or ``gate_en``:

#. Stop the sample and descriptor streams upstream.
#. Keep ``enable`` set.
#. Read ``STATUS`` until bits 15 to 0 read 0.
#. Write. If the write ends with PSLVERR, a pixel that was already complete
   was dispatched after your read, so go back to step 3.

Partition ports
---------------

Every partition port is registered at the partition boundary, with at most
buffers between the pin and its flip-flop. All run on ``clk``.

.. list-table::
   :header-rows: 1

   * - Ports
     - Dir
     - Description
   * - ``bank_wr_valid``, ``bank_wr_sel[1:0]``, ``bank_wr_addr[7:0]``,
       ``bank_wr_data[63:0]``
     - in
     - sample word write from the ingest, ``sel`` = {buffer, chirp}
   * - ``bank_rd_valid``, ``bank_rd_sel[1:0]``, ``bank_rd_addr[7:0]``
     - in
     - read request from the crossbar
   * - ``bank_rd_data[63:0]``
     - out
     - read word, three cycles after its request is at the ports
   * - ``grp_rd_valid``, ``grp_rd_bank[2:0]``, ``grp_rd_sel[1:0]``,
       ``grp_rd_addr[7:0]``, ``grp_rd_last``
     - out
     - the group's read request; ``last`` marks the job's final read
   * - ``grp_word_valid``, ``grp_word[63:0]``
     - in
     - the word returned for the group's request; ``grp_word`` is defined
       only in a cycle with ``grp_word_valid`` high
   * - ``job_valid``, ``job_data[37:0]``, ``job_ready``
     - in, in, out
     - job handshake
   * - ``res_valid``, ``res_data[91:0]``, ``res_ready``
     - out, out, in
     - result handshake
   * - ``cfg_state_shift[3:0]``, ``cfg_gate_en``
     - in
     - configuration, static while jobs run
   * - ``scan_en``, ``scan_mode``, ``scan_in[5:0]``, ``scan_out[5:0]``
     - in, out
     - test
   * - ``clk``, ``rst_n``
     - in
     - clock, and the core reset from the spine's synchronizer

.. list-table:: ``job_data`` fields
   :header-rows: 1

   * - Bits
     - Field
   * - 9:0
     - up-chirp coarse bin
   * - 10
     - up-chirp peak present
   * - 20:11
     - down-chirp coarse bin
   * - 21
     - down-chirp peak present
   * - 23:22
     - slot pair
   * - 26:24
     - bank (the pixel's channel)
   * - 27
     - buffer
   * - 35:28
     - pixel number
   * - 37:36
     - job index i

.. list-table:: ``res_data`` fields
   :header-rows: 1

   * - Bits
     - Field
   * - 17:0
     - up-chirp ``pos``
   * - 33:18
     - up-chirp ``mag``
   * - 34
     - up-chirp present
   * - 52:35
     - down-chirp ``pos``
   * - 68:53
     - down-chirp ``mag``
   * - 69
     - down-chirp present
   * - 71:70
     - job index
   * - 79:72
     - pixel number
   * - 82:80
     - channel
   * - 83
     - buffer
   * - 87:84
     - up-chirp read latency
   * - 91:88
     - down-chirp read latency

Because both sides of a partition port are registered, the job and result
handshakes inside the block are pulse-acknowledged. ``job_ready`` is a level
that says the group can take one job. The dispatcher sends a job as a
one-cycle ``job_valid`` pulse with ``job_data``, and sends nothing more to that
group for the next three cycles, the time the group takes to lower
``job_ready``. ``res_valid`` is a level, and the group holds ``res_data``
unchanged while it is high. The pairing unit takes a result in the cycle in
which it captures ``res_data``, answers with a one-cycle ``res_ready`` pulse,
and ignores that group's ``res_valid`` for the next three cycles. The group
lowers ``res_valid``, or presents its next result, in the second cycle after
the pulse.

A group holds one running job and one queued job. It raises ``job_ready``
when its queue is empty, it is idle or its running job is in pass two, and no
result is waiting at ``res``. It starts the first pass of a job only when no
result is waiting at ``res``, so the fit unit always has room for the final
states of the passes it has started. The coefficients of each pass are loaded
during the pass before it, or before the first pass of a job when the group
was idle. A group issues the first read of a queued job in the first cycle of
its slot pair that lies at least eight cycles after the last up-chirp read of
the running job, so the sample streams of the two jobs never overlap.

RTL freeze
----------

The RTL that this document describes is frozen at commit 8350cdf, which
folded release 1.4's register change into the RTL. A change after tape-out
is made as an ECO on the routed layout, with its own sign-off.
