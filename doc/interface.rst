Interface specification
=======================

alewife-cmt tags muons that cross one collection plane of 480 wires from
cathode to anode. Hits from the hit finder vote in a Hough space of
``4 x LANES`` angle bins by 128 rho bins, spread over ``LANES`` vote lanes.
At each time-slice marker the bins whose count reached the threshold become
candidates. The fitter replays the stored hits of each candidate, fits a line
with one trimmed refit, checks the span and sends a 64-bit record to the link
macro on ``link_clk``. Register reads return on the same output link.

This page states what is seen at the ports and in the registers. The base
revision is built with ``LANES = 6`` (24 angle bins), the count that the
first synthesis gave for the planned size (see the run record of the first
synthesis). Cycle numbers are ``core_clk`` edges
counted from the edge at which a word is accepted (edge 0), unless another
clock is named.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 115 MHz
   * - ``link_clk``
     - in
     - 1
     -
     - Output link clock, 100 MHz, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Core reset, active low, asserted asynchronously
   * - ``link_rst_n``
     - in
     - 1
     - async
     - Output link reset, active low, asserted asynchronously
   * - ``hit_data``
     - in
     - 32
     - core_clk
     - Hit or packet payload
   * - ``hit_type``
     - in
     - 2
     - core_clk
     - 0 hit, 1 time-slice marker, 2 register write, 3 register read
   * - ``hit_valid``
     - in
     - 1
     - core_clk
     - Word offered
   * - ``hit_ready``
     - out
     - 1
     - core_clk
     - Word can be accepted (driven by a register)
   * - ``cand_data``
     - out
     - 64
     - link_clk
     - Track record or readback word
   * - ``cand_kind``
     - out
     - 1
     - link_clk
     - 0 track record, 1 readback word
   * - ``cand_valid``
     - out
     - 1
     - link_clk
     - Output word valid (driven by a register)
   * - ``cand_ready``
     - in
     - 1
     - link_clk
     - Link macro takes the word
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in every test mode
   * - ``scan_en``
     - in
     - 1
     - core_clk
     - Scan shift enable, also the test enable of every clock gate
   * - ``scan_in``
     - in
     - 8
     -
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 8
     -
     - Scan chain outputs

Either clock may run at any frequency up to its rated one, at any ratio and
phase to the other.

Both links use valid and ready. A word moves at a rising edge of its clock
at which valid and ready are both high. ``hit_valid`` may fall before the
word is accepted. ``cand_valid`` stays high and ``cand_data`` and
``cand_kind`` stay unchanged from the edge at which a word is first offered
until the edge at which it is taken.

In the RTL ``scan_out`` is tied low and ``scan_in`` is unused. The chains are
stitched after placement (chain 7 holds the ``link_clk`` domain, chains 0
to 6 the ``core_clk`` domain). ``scan_en`` and ``test_mode`` are 0 in
functional operation.

Input words
-----------

.. list-table::
   :header-rows: 1

   * - ``hit_type``
     - Word
     - ``hit_data`` fields
   * - 0
     - Hit
     - wire [31:23] (0 to 479), tick [22:9], charge [8:0]
   * - 1
     - Time-slice marker
     - ignored
   * - 2
     - Register write
     - address [31:24], value [23:0]
   * - 3
     - Register read
     - address [31:24], [23:0] ignored

``hit_ready`` is high in every cycle in which the ingress can accept a word.
After an acceptance at edge 0 it is low until edge 3 and high again from
edge 3 on, so the next word can be accepted at edge 4 at the earliest. A
source that offers a word in every cycle therefore sees exactly one
acceptance every 4 cycles. ``hit_ready`` is also low while ``core_rst_n`` is
asserted, during the bank clear that follows a core reset, and while a read
answer waits for space in the output link (see `Register reads`_).

The tick is the hit finder's 14-bit drift-time count. It runs freely and
wraps from 16,383 to 0. Votes and fits are continuous across the wrap (see
`Vote`_ and `Fit`_).

Registers
---------

A register write takes effect for exactly the words accepted after it.
Every register is cleared to its reset value by the core reset. Writes to
read-only or unused addresses are accepted and ignored; reads of unused
addresses return 0. Values are right-aligned in the 24-bit write field and
in the 32-bit readback value, and bits above a register's width are ignored
on write and read as 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Width
     - Reset
     - Access
     - Description
   * - 0x00 + a
     - ``COS[a]``
     - 16, signed
     - 0
     - RW
     - Wire coefficient of angle bin a (a from 0 to 4 x LANES - 1)
   * - 0x20 + a
     - ``SIN[a]``
     - 16, signed
     - 0
     - RW
     - Tick coefficient of angle bin a
   * - 0x40
     - ``THRESHOLD``
     - 12
     - 64
     - RW
     - Vote count at which a bin is flagged
   * - 0x41
     - ``DECAY``
     - 2
     - 1
     - RW
     - Right shift of count and charge sum per slice of age
   * - 0x42
     - ``CHARGE_SHIFT``
     - 3
     - 4
     - RW
     - Right shift of a hit's charge before it is added
   * - 0x48
     - ``BAND``
     - 16
     - 8192
     - RW
     - Half-width of the fit band, in rho units (1/128 tick)
   * - 0x49
     - ``TRIM``
     - 8
     - 32
     - RW
     - Largest residual kept for the refit, in 1/16 wire
   * - 0x4A
     - ``MIN_HITS``
     - 9
     - 16
     - RW
     - Fewest hits for a fit and for the refit
   * - 0x4B
     - ``SPAN_MIN``
     - 14
     - 4096
     - RW
     - Shortest accepted span, in ticks
   * - 0x4C
     - ``VETO_RATIO``
     - 16
     - 0
     - RW
     - Shower veto: ``RATIO`` [8:0] in units of 1/16, ``DROP`` [15]; bits
       [14:9] are ignored and read 0 (see `Shower veto`_). Final revision
       only: the base revision accepts a write and reads 0
   * - 0x70
     - ``SLICE``
     - 8
     - 0
     - RO
     - Markers accepted, modulo 256
   * - 0x71
     - ``HITS``
     - 24
     - 0
     - RO
     - Hits accepted, modulo 2^24
   * - 0x72
     - ``QUEUE_DROPS``
     - 16
     - 0
     - RO
     - Candidates lost to a full candidate queue (saturates)
   * - 0x73
     - ``FIT_DROPS``
     - 16
     - 0
     - RO
     - Queue entries dropped because their window is or would be overwritten (saturates)
   * - 0x74
     - ``FIT_REJECTS``
     - 16
     - 0
     - RO
     - Fits that failed a line or the span check (saturates). Revision 2
       also counts each candidate that the veto drops (see `Shower veto`_)
   * - 0x75
     - ``RECORDS``
     - 16
     - 0
     - RO
     - Track records written into the output FIFO, counted at the write
       (saturates)
   * - 0x76
     - ``VETOES``
     - 16
     - 0
     - RO
     - Candidates whose segment spread exceeded the ratio, sent or dropped
       (saturates). A dropped candidate counts here alone from revision 3.
       The base revision reads 0
   * - 0x7F
     - ``ID``
     - 16
     - 0x0100 + LANES (base), 0x0200 + LANES (final), 0x0300 + LANES
       (revision 3), 0x0400 + LANES (130 MHz grade)
     - RO
     - Revision [15:8]: 1 in the base revision, 2 in the final revision,
       which adds the shower veto, 3 in revision 3, which changes the
       counting of dropped candidates, and 4 in the 130 MHz grade, which
       has revision 3's function. LANES [7:0]

Coefficients read back as their 16 bits with zeros above, not sign-extended.
Coefficients of angle bins at or above ``4 x LANES`` (addresses 0x18 to 0x1F
and 0x38 to 0x3F with six lanes) do not exist: writes are ignored and reads
return 0.

Register reads
--------------

A read returns one readback word on the output link, with ``cand_kind`` = 1:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [63:56]
     - Register address
   * - [55:32]
     - 0
   * - [31:0]
     - Value

A read returns the value as left by every word accepted before it. The
status counters are sampled at edge 2 after the read's acceptance, so a read
of a counter sees every event counted up to edge 1 and none counted at
edge 2. Readback words leave in the order of their reads. Their order
against track records is free.

The answer is offered from edge 3 and written into the output FIFO at
edge 4 when the FIFO has room, so a read accepted while the FIFO has room
never delays the next word. Otherwise the answer waits, and ``hit_ready`` is
low from edge 5 until it is written. Only the word accepted at edge 4 can
follow such a read, and its answer, if it is a read, is the second one held.
The ingress holds up to two answers, so no read is lost to a full FIFO.

Vote
----

Each lane L owns the angle bins ``a = 4L + k`` for positions k from 0 to 3,
and one accumulator bank of 512 words at address ``{k, rho}``. A hit visits
its four positions on four consecutive cycles (position k at edge 2 + k),
with the coefficients of bin ``4L + k``:

* ``rho_raw = wire x COS[a] + tick x SIN[a]``, with wire and tick unsigned
  and the coefficients signed, in full precision. One rho unit is 1/128 tick
  when ``SIN[a]`` is 128.
* ``rho = rho_raw[20:14]``, so the rho bins wrap modulo 2^21 rho units and
  every vote lands in a bin.

A tick wrap adds ``16,384 x SIN[a]`` to ``rho_raw``. This is a multiple of
2^21 whenever ``SIN[a]`` is a multiple of 128, so with such tick
coefficients (the intercept form, ``SIN[a]`` = 128) a track that crosses the
wrap votes in one bin. With other tick coefficients a track that crosses the
wrap splits between two bins.

A bank word holds the count [31:20], the charge sum [19:8] and the slice
stamp [7:0]. The current slice ``S`` starts at 0 and advances by one (modulo
256) with each marker. A vote on a word with stamp ``s``:

* ``age = (S - s) mod 256``
* ``decay(x) = x >> min(DECAY x age, 12)``
* count becomes ``min(4095, decay(count) + 1)``
* charge sum becomes ``min(4095, decay(charge) + (charge_in >> CHARGE_SHIFT))``
* stamp becomes ``S``

Decay composes: decaying by one age and then another equals decaying by
their sum. A vote whose new count is at or above ``THRESHOLD`` is flagged.

The next hit can vote the same bin four cycles later, and it sees this vote.
No read of a bank ever samples an address whose write is still in flight.

Scrub
~~~~~

Every marker advances ``S`` and then sends four scrub words through each
lane, in the positions that a hit would use. Scrub word k reads the word at
``{k, M}``, where ``M`` is the lane's 7-bit count of earlier markers since
the core reset, applies the decay to the new ``S``, and writes it back with
stamp ``S`` and no vote. A scrub is never flagged. Every word is scrubbed
once every 128 markers, so no stamp is ever more than 128 slices old and
the age is exact.

Candidates
----------

For each lane the peak finder keeps one entry for the current slice: the
flagged bin with the highest count. A flagged vote replaces the entry unless
the entry holds a different bin with a higher count, so repeats of one bin
merge and the entry keeps the latest count of its bin. Each entry carries
its bin's coefficients as they were at the vote.

A marker closes the slice. Its batch holds every flagged vote of the hits
accepted before it and none of those after it. The lanes' entries are
inserted into the 8-entry candidate queue in lane order, each lane with
its own entry at edge 13 + L after the marker's acceptance. An entry that
finds the queue full is dropped and counted in ``QUEUE_DROPS``. When the
fitter takes the head at the same edge, that place counts as free. The fitter
settings (``BAND``, ``TRIM``, ``MIN_HITS``, ``SPAN_MIN``, and ``VETO_RATIO`` in
the final revision) in force for the
words accepted before the marker are copied into each entry of its batch.
A bin still at or above the threshold after the marker is offered again at
the next marker if it is voted and flagged in that slice.

Hit store
---------

Every hit is written into a ring of 1,024 hits at edge 2 after its
acceptance. The ring address of the first hit after a core reset is 0, and
the address advances by one per hit. The fill count ``F`` counts hits since
the core reset and saturates at 1,024. Markers and packets are not stored.

Each queue entry records the ring address ``E`` that the first hit after its
marker takes, and the fill count ``F`` at the marker. Its window is the
``N = min(256, F)`` hits before ``E``, at addresses ``E - 1`` down to ``E - N``
(modulo 1,024). The entry's age at a take is the number of hits written
since its marker, before the take edge.

Fit
---

The fitter takes the head of the queue at the edge after the entry is
inserted, or at the edge after its previous fit ends, whichever is later.
It starts the fit only if ``age + 321 <= 1024 - N`` at the take. Otherwise
the entry is removed at its take edge and counted in ``FIT_DROPS``, and the
next head can be taken at the edge after. Because at most 321 hits can
arrive in the 1,280 cycles from a take to its record's offer, and the fit
reads its window within them, every started fit reads an intact window,
whatever backpressure or stall came before it.

A fit offers its record to the output FIFO exactly 1,280 cycles after its
take. The record is written into the FIFO, and counted in ``RECORDS``, at
the next edge at which the FIFO has room and no readback word is written,
and the fit ends at that write, one edge after the offer at the earliest. A
fit that fails a line or the span check ends without a record 1,280 cycles
after its take and is counted in ``FIT_REJECTS`` there (a candidate that the
veto drops is counted as `Shower veto`_ says). At one hit every 4 cycles a
marker's batch therefore gets two fits: the first starts at an age of a few
hits, the second at about 325, and the third would start at about 645,
above the limit of 447, so it and the rest of the batch are dropped.

The fit uses integer arithmetic throughout. ``tdiv(x, y)`` is division with
``y > 0``, rounded toward zero. Hits are visited newest first, from ``E - 1``
down to ``E - N``, in three passes over the same window.

Band test
  ``d = (rho_raw - (rho x 2^14 + 2^13)) mod 2^21``, taken as a signed 21-bit
  value, with ``rho_raw`` from the entry's coefficients and the hit's wire and
  tick. The hit is in band if ``|d| <= BAND``.

Coordinates
  ``w`` is the hit's wire. ``tref`` is the tick of the first in-band hit of
  the first pass, and ``u = (tick - tref) mod 2^14`` taken as a signed 14-bit
  value, so a track of less than 8,192 ticks is continuous across the tick
  wrap.

Line
  For hits with sums ``n``, ``Su``, ``Sw``, ``Suu``, ``Suw``: ``D = n x Suu - Su^2``.
  If ``n < MIN_HITS`` or ``D <= 0`` the fit ends without a record.
  Otherwise ``m = tdiv((n x Suw - Su x Sw) x 4096, D)``, limited to
  [-2^23, 2^23 - 1], and ``c = tdiv(Sw x 4096 - m x Su, n)``, limited to
  [-2^31, 2^31 - 1]. The line is ``w = (c + m x u) / 4096``.

Pass 1
  Sums over the in-band hits give line 1 (``m1``, ``c1``).

Pass 2
  For each in-band hit, ``e1 = |w x 4096 - (c1 + m1 x u)|``. The hit is kept
  if ``e1 <= TRIM x 256``. Sums over the kept hits give line 2 (``m2``,
  ``c2``), with ``n2`` kept hits, and ``umin`` and ``umax`` are the least and
  greatest ``u`` of a kept hit.

Pass 3
  For each kept hit, ``e2 = |w x 4096 - (c2 + m2 x u)|``, summed into ``Se``.

Result
  ``span = umax - umin``. If ``span < SPAN_MIN`` the fit ends without a
  record. Otherwise the record carries ``t0 = (tref + umin) mod 2^14``,
  ``span``, the entry's angle bin ``4L + k``, its rho bin and count, and
  ``residual = min(1023, tdiv(Se, n2) >> 8)`` in 1/16 wire.

Track record
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - [63:50]
     - ``t0``
     - Tick at the anode end of the track
   * - [49:36]
     - ``span``
     - Ticks from the anode end to the cathode end
   * - [35:31]
     - ``angle``
     - Angle bin ``4L + k``
   * - [30:24]
     - ``rho``
     - Rho bin
   * - [23:12]
     - ``votes``
     - Bin count at its last flagged vote in the slice
   * - [11:2]
     - ``residual``
     - Mean absolute residual about the refit line, in 1/16 wire
   * - [1:0]
     - ``flags``
     - Shower veto flags (see `Shower veto`_), 0 in the base revision

Shower veto
~~~~~~~~~~~

The final revision (revision 2) and revision 3 reject candidates whose
charge is bunched along the track, as in an electromagnetic shower. The fit
divides the span of the kept hits into 16 segments, sums the charge in each,
and compares the largest segment sum with the mean. The two revisions judge
the spread in the same way and differ only in how ``FIT_REJECTS`` counts a
dropped candidate. The base revision has no veto. Its ``flags`` are always 0,
``VETO_RATIO`` reads 0 and ``VETOES`` is an unused address.

``RATIO`` and ``DROP`` are the fields of ``VETO_RATIO``, which the core reset
clears to 0 and a read returns as stored. Like the other fitter settings,
the value in force for the words accepted before a marker is copied into
each queue entry of that marker's batch (see `Candidates`_), so a write
between a marker and the fit of one of its candidates applies only to the
candidates of later markers.

The veto is judged only for a fit that gives a record in the base revision,
that is one with ``n >= MIN_HITS`` and ``D > 0`` for both lines and
``span >= SPAN_MIN``. It uses integer arithmetic throughout:

Segments
  ``span = umax - umin`` from pass 2 and ``K = tdiv(2^20, span + 1)``, so
  ``64 <= K <= 2^20``. In pass 3 each kept hit (each hit summed into ``Se``)
  falls in segment ``s = ((u - umin) x K) >> 16``, which is 0 to 15 because
  ``0 <= u - umin <= span``.

Sums
  ``Q[s]`` is the sum of the 9-bit charges of the kept hits in segment ``s``,
  and a segment without a kept hit has ``Q[s] = 0``. A window holds at most
  256 hits of charge at most 511, so every sum is at most 130,816 and fits
  17 bits. No sum saturates or wraps. ``Qtot`` is the sum of the 16 values
  and ``Qmax`` the largest of them.

Spread
  The spread is exceeded when ``RATIO != 0`` and
  ``256 x Qmax > RATIO x Qtot``. This compares ``Qmax`` with ``RATIO / 16``
  times the mean ``Qtot / 16``. Equality does not exceed, and with
  ``Qtot = 0`` the spread is never exceeded. Because
  ``Qtot / 16 <= Qmax <= Qtot``, a ``RATIO`` of 256 or more never exceeds,
  and a ``RATIO`` from 1 to 15 exceeds for every track with charge.

For example, a span of 4,500 ticks gives ``K = 232``, and a kept hit at
``u - umin = 2,260`` falls in segment ``(2,260 x 232) >> 16 = 8``. With
``Qmax = 2,000`` and ``Qtot = 6,060``, a ``RATIO`` of 84 exceeds
(512,000 > 509,040) and a ``RATIO`` of 85 does not (512,000 < 515,100).

.. list-table::
   :header-rows: 1

   * - ``flags``
     - Meaning
   * - 00
     - Veto off for this candidate (``RATIO = 0``)
   * - 01
     - Veto on, spread not exceeded
   * - 11
     - Veto on, spread exceeded, record sent because ``DROP = 0``

``flags[0]`` is 1 when the candidate's ``RATIO`` is not 0, and ``flags[1]``
is 1 when its spread was exceeded, so 10 never occurs. With ``DROP = 1`` a
candidate whose spread is exceeded sends no record. In revision 3 it is
counted in ``VETOES`` alone. In revision 2 its fit is also counted in
``FIT_REJECTS``, as a fit that ended without a record.

Each fit that is started counts as follows:

.. list-table::
   :header-rows: 1

   * - Fit
     - Record
     - ``FIT_REJECTS``
     - ``VETOES``
   * - Fails a line or the span check
     - none
     - +1
     - 0
   * - Spread not exceeded, or ``RATIO = 0``
     - sent
     - 0
     - 0
   * - Spread exceeded, ``DROP = 0``
     - sent, ``flags`` 11
     - 0
     - +1
   * - Spread exceeded, ``DROP = 1``
     - none
     - 0 in revision 3, +1 in revision 2
     - +1

``VETOES`` counts 1,280 cycles after the take, at the edge at which the
record is offered or a failed fit counts in ``FIT_REJECTS``. Like
``FIT_REJECTS`` it saturates at 65,535 and is cleared by the core reset. A
fit that fails a line or the span check counts in ``FIT_REJECTS`` alone,
however its charge lies. A line fails with too few hits or with ``D <= 0``,
which includes a fit whose pass 2 keeps no hit, since ``n2 = 0`` gives
``D = 0`` for line 2. An entry removed at its take (``FIT_DROPS``) is not
fitted and never counts. The fit keeps its length, so records, takes and
counters keep the timing of the base revision.

With ``RATIO = 0``, its reset value, the final revision gives the same
records, answers, counters and port timing as the base revision. Only the
answer to a read of ``ID`` differs, in its revision byte. Revision 3 gives
the same as revision 2 whenever no candidate is dropped, that is with
``DROP = 0`` or ``RATIO = 0``, apart from ``ID``. The 130 MHz grade gives
the same as revision 3 at every input, apart from ``ID``.

Segment lengths
  Segment ``s`` starts at the offset ``u - umin = ceil(s x 2^16 / K)``, so
  the rounding of ``K`` makes the segments unequal. From a span of 15,
  segment 0 is the longest and segment 15 the shortest. At a span of 4,096
  (``K = 255``) segment 0 holds 258 ticks, segments 1 to 14 hold 257 and
  segment 15 holds 241. The segments are equal only when ``span + 1`` is a
  power of two from 16 up.

Short spans
  Every segment holds at least one tick only from a span of 15. Below it
  some segments can never hold a hit. A span of 7 uses only the even
  segments and a span of 1 only segments 0 and 8, so a track of even
  charge is vetoed at every ``RATIO`` up to 31 at a span of 7 and up to
  127 at a span of 1. With the veto on, ``SPAN_MIN`` should be 15 or more.

Clean tracks
  Because the segments are unequal, a track with its charge spread evenly
  is exceeded at a ``RATIO`` of 16 unless its segments are equal. With the
  charge spread evenly over the ticks of the span, the least ``RATIO`` that
  is never exceeded falls as the span grows, as the table below gives. A
  track of ``n2`` kept hits of equal charge has at least ``ceil(n2 / 16)``
  of them in one segment, so it passes only when
  ``RATIO x n2 >= 256 x ceil(n2 / 16)``. This asks for 31 at 17 hits, 26 at
  20 hits and 24 at 33 hits. Hits spread evenly along the track can still
  put one hit more than that into the longest segment.

.. list-table::
   :header-rows: 1

   * - Span
     - Longest segment over the mean length, at most
     - Least ``RATIO`` never exceeded by even charge
   * - 15 and more
     - 1.882 (span 16)
     - 31
   * - 32 and more
     - 1.455 (span 32)
     - 24
   * - 64 and more
     - 1.231 (span 64)
     - 20
   * - 128 and more
     - 1.116 (span 128)
     - 18
   * - 255 and more
     - 1.059 (span 271)
     - 17

Output link
-----------

Track records and readback words pass through an 8-entry asynchronous FIFO
into the output register that drives ``cand_``. When a readback word and a
record are ready in the same cycle, the readback word is written first and
the record in the next cycle. While the FIFO is full the fitter holds its
record and starts no new fit. A word written into the FIFO is loaded into the
output register at the third ``link_clk`` edge after the write (the fourth
when the write pointer meets a synchronizer's setup window), once the
register is free.

Resets
------

Each reset pin may be asserted at any time. A two-stage synchronizer in its
own clock domain takes the reset into the domain at the second clock edge
after the pin falls and releases it at the second edge after the pin rises
(one edge later when the pin meets the first stage's setup window), so every
register of the domain is cleared and released at a clock edge. Only
``hit_ready`` and ``cand_valid`` fall with their pins, through a second pair
of synchronizer flops that also release them at the second edge after the
rise. With ``test_mode`` at 1 the synchronizers are bypassed, so the reset
pins act directly and a shift never resets a flop. Each reset must be held
low for at least 4 cycles of ``core_clk`` and 4 cycles of ``link_clk`` (40
ns). Both clocks must run while a reset is asserted and afterwards.

Core reset alone
  Every core register returns to its reset value, including the
  configuration registers and the status counters. The candidate queue is
  emptied and a fit in progress is abandoned. ``hit_ready`` falls with the
  reset and stays low until the core side has cleared all 512 words of every
  bank through its write port. The first word offered then is accepted
  normally, at the 516th ``core_clk`` edge after ``core_rst_n`` rises at the
  earliest, counting the first edge after the rise as the first (the 517th
  when the rise meets the synchronizer's setup window). The hit store is not
  cleared: the fill count limits every window to hits written since the
  reset.

  On the link side a word that already stands in the output register stays
  there until it is taken. The core side raises its clear request with the
  pin and goes on writing the FIFO until it takes the reset. The link side
  goes on loading FIFO words until the request reaches it through its
  synchronizer, and loads none after the fourth ``link_clk`` edge after
  ``core_rst_n`` falls. Words that the core side wrote whole up to the edge
  at which it takes the reset can therefore still leave behind the output
  register's word, unchanged and in order. The other FIFO entries are
  discarded.

Link reset alone
  ``cand_valid`` falls with the reset. The output register and the FIFO
  entries are discarded, including words written in the up to three core
  edges before the core side sees the reset; those records stay counted in
  ``RECORDS``. Configuration, votes, queue and fitter are kept.
  From the edge at which the core side sees the reset until both sides have
  cleared the FIFO pointers, the FIFO shows full to the core side, so the
  fitter holds its record and a read answer waits (with ``hit_ready`` low
  while it waits). The link side acknowledges the clear request only once
  its own reset is released, so the FIFO shows full for the whole link
  reset and until the handshake ends. The core side writes again at most 8
  ``link_clk`` cycles and 7 ``core_clk`` cycles after ``link_rst_n`` rises
  (141 ns with ``core_clk`` at 115 MHz), and one cycle of the receiving clock
  later for each synchronizer whose setup window the handshake meets. The
  held record and answers then come out in order, followed by the rest.

Both resets
  Both of the above. Every port is idle until the bank clear ends.

No port accepts a transfer while the logic behind it is in reset:
``hit_ready`` is low from the fall of ``core_rst_n`` until the core side is
out of reset, and ``cand_valid`` from the fall of ``link_rst_n`` until the
link side is. The FIFO pointers are cleared only after both sides have seen
the reset, by a request and an acknowledge through the synchronizers, and
each side changes its half of the FIFO only at its own clock edge.

Memories in test mode
---------------------

While ``test_mode`` is 1 every memory enable is held off, so a shift never
writes a macro.
