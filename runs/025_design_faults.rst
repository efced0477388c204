Run 025: two design faults of release 1.5, their tests and their mends
======================================================================

Tests written from the interface specification found two faults in release
1.5 that need RTL changes. Each got a test of the project's own that fails
on release 1.5's RTL and passes on the mended RTL (commits ``d2bf06d`` to
``90d5e29``). Both tests ran on the RTL in the simulator.

Shower veto at spans of 8,192 ticks and more
--------------------------------------------

The final revision computed the segment scale's divisor as
``15'(14'(u_max - u_min)) + 15'd1``. The 14-bit cast of the signed
difference is signed, and its widening to 15 bits copied bit 13, so every
span of 8,192 or more divided by ``span + 1 + 16,384``. At a span of 8,192
that gives ``K`` = 42 instead of 127, and the kept hits crowd into segments
0 to 5. The mend zero-extends the span (``eco/veto_rtl.patch``). No other
change of the veto widens a signed value.

The ``veto_span`` case holds the specification's example (17 hits of charge
100 at ticks 1,000 + 512 j, ``RATIO`` 31 with ``DROP`` set) and straight
tracks with spans of 8,191, 8,192, 8,193, 9,000, 10,000, 12,000, 16,000
and 16,383 ticks, each judged at the least ``RATIO`` that the definition
does not exceed and at the one below it. The generator draws each track's
charges until ``K - 1``, ``K + 1`` and the sign-widened ``K`` each change
the outcome. The reference model was checked against the specification's
rule for every span from 0 to 16,383 and needed no change.

On release 1.5's final revision, in the sign-off command's bench run::

  ERROR 649423.217 ns: readback 0: expected 7600000000000000, seen 7600000000000006
  ERROR 673003.217 ns: record 0: expected 0fa2000180011001, seen ab01fff337021001
  ...
  ERROR 1235520.373 ns: missing words: 9 of 18 records and 4 of 4 readback words after 40000 idle cycles
  tracks,veto_tracks,veto_span: 15 errors at 1261605.4 ns
  BENCH FAIL

``VETOES`` read 6 after the example and none of its six records left. Every
other veto case passes on that RTL, so only this case catches the fault.

.. list-table::
   :header-rows: 1

   * - Level
     - Release 1.5 RTL
     - Mended RTL
   * - Final revision
     - 15 errors, BENCH FAIL
     - 0 errors, BENCH PASS
   * - Revision 3
     - 14 errors, BENCH FAIL
     - 0 errors, BENCH PASS
   * - 130 MHz grade
     - 14 errors, BENCH FAIL
     - 0 errors, BENCH PASS

Revision 3 and the grade count no dropped candidate in ``FIT_REJECTS``, so
one readback error fewer shows there.

Output FIFO write at a core reset
---------------------------------

The core reset cleared the core's registers between clock edges. The output
FIFO's storage words and write pointer have no reset and load at a core edge
from the ingress's answer buffer, the fitter's record registers and the
write side's state, which sit on different leaves of the reset tree. A zero-
delay simulation with one reset net clears them all at once, so the bench of
its own (``make reset-skew-check``) models the tree: the data registers are
cleared 0.15 ns after the core reset net falls, the ingress's and fitter's
own reset arrives at 0.45 ns and the write side's at 0.75 ns. It drops
``core_rst_n`` alone across a FIFO write edge in 25 ps steps, from 1.2 ns
before to 0.2 ns after, for a readback answer (570 trials) and for a record
(228 trials), with a link clock edge at ten offsets after the write. Every
word that leaves on ``cand_`` must continue the words offered before the
reset, in order, and none may be loaded after the fourth ``link_clk`` edge
after the fall (interface specification, Resets).

Release 1.5's RTL::

  failing trials, delta of the reset's fall from the FIFO write edge (ns):
    answer, link edge 0.03 ns after the write: -0.450 ... -0.175 (12 values)
    answer, link edge 0.53 ns after the write: -0.200 -0.175
    record, link edge 0.11 ns after the write: -0.450 ... -0.175 (12 values)
  words that broke the reference (count, when, kind, data):
    25 after the fall, kind 0, 0x0000000000000000
    55 after the fall, kind 1, 0x0000000000000000
  most words on the link after a fall: 2; latest load: link edge 3 after the fall
  summary: 798 trials, 80 failed
  RESET SKEW FAIL

Each failure is the race of the fault: the data cleared before the write
edge, the valid flag and the write side after it, and a link edge between
the write and the write side's reset, so the link side saw the pointer's
step before the clear request and sent a word of zeros. With all three
delays at 0 the same RTL passes every trial.

The mend takes each domain reset at a clock edge (design review, Release
1.6 review, H2 to H7). The mended RTL::

  trials: 570 readback, 228 record
  most words on the link after a fall: 1; latest load: link edge 2 after the fall
  summary: 798 trials, 0 failed
  RESET SKEW PASS

With the load bound set to 1 edge in a scratch copy of the bench, 15
trials fail, so the bound is checked. The bench's limits: only the three
leaves named above are delayed, the mended design's request, which rises
with the pin, is not on a delayed leaf, ``cand_ready`` is always high, so
the FIFO is never full and the second answer slot is unused, and the source
stops offering words when the reset falls.

The locked bench on the mended base RTL (sign-off's ``lock``, ``design``,
``bench``, ``coverage`` and ``mutants`` groups) passes: bench 16 of 16,
coverage 3 of 3, mutants 28 of 30 and 19 of 20 with the three survivors of
release 1.5. Its core reset case reports a bank clear of 516 cycles, as
before.

Link reset and the FIFO clear
-----------------------------

A scratch simulation (not kept) of 48 link resets of 2 us with the core
running, at four link clock phases, measured when the core side's write
side opens again after ``link_rst_n`` rises: 111.6 to 132.7 ns, at the 13th
to 16th ``core_clk`` edge and the 11th to 13th ``link_clk`` edge after the
rise. The handshake's steps give the bound in the interface specification:
5 link edges to the acknowledge, 3 core edges to the request's fall, 3 link
edges to the acknowledge's fall and 4 core edges to the write, 141 ns with
``core_clk`` at 115 MHz, and one cycle of the receiving clock more at each
synchronizer whose setup window a step meets.
