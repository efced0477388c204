Run 017: clock gates on the registers that rest
===============================================

Run 015 found that most of release 1.3's power went to clocking registers
that hold their value: 1,952 of the peak queue's 1,972 registers and all 520
output FIFO words toggled in under 2% of the cycles but were clocked in
every one, and each lane clocked its 128 coefficient bits whenever the lane
ran. This run puts clock gates on them (design plan, Power; review rows P1
to P8) and builds the three revisions with the flow of run 016. Figures are
sign-off's, from ``--only`` runs of its power, slack, clocks, electrical and
frozen groups on the working build, unless a line says otherwise. The
whole sign-off runs follow in run 018.

Gates
-----

Each gate is a ``cmt_clock_gate`` instance (``sg13g2_slgcp_1``) with
``scan_en`` as its test enable, and is the only enable of its registers.

.. list-table::
   :header-rows: 1

   * - Unit
     - Gates
     - Registers behind them
     - Enable
   * - Peak queue, candidate entries
     - 8
     - 124 bits an entry (the age stays on the free clock)
     - an insertion at the entry, or a pop
   * - Peak queue, entry lists
     - 6
     - 53 bits a lane
     - a vote that the list takes
   * - Peak queue, release buffer
     - 1
     - 318 bits
     - a batch
   * - Peak queue, settings
     - 1
     - 47 bits
     - a setting that falls due
   * - Output FIFO words
     - 8
     - 65 bits a word
     - the write at that word
   * - Lane coefficients
     - 12
     - 64 bits a gate (cosines or sines of one lane)
     - a coefficient write of that kind

Every gate of registers with a reset also opens while the reset is
asserted. The final revision's RTL patch was carried onto the changed
sources; its changes are the same lines as before, and revision 3's patch
applies on top unchanged.

Forms that failed
-----------------

The first form kept each register's own enable inside its block beside the
gate, with the reset term in every enable and the FIFO words as an unpacked
array written word by word. The bench passed, but sign-off's mutant run
failed its control bar::

  FAIL  mutants      1 of 2 items passed, 173 s
        fail control: 65 % (at least 70), 13 of 20 caught (0 others proved equivalent)
        note: survivors were not tried for equivalence: the design has a loop or a cell that the prover cannot model

Five of the seven control survivors were the inner enables, which the gate
made redundant (``pop`` stuck at 1 in three queue entries, the settings'
``due && !due_marker``, and the reset term of one entry's gate). The prover
could not model the design because the FIFO array, now written under eight
gated clocks, stayed a memory with eight write clocks (``$mem_v2`` in its
model log). The sign-off power of that form's layout, built with release
1.3's flow, was 65.7 mW.

The second form made each gate the only enable and dropped the reset term.
The bench then failed in ``reset_both`` with random start values::

  ERROR 4593.217 ns: readback 0: expected 0000000000000000, seen 0000000000007d3f

A coefficient register behind a closed gate kept its start value, because
its asynchronous reset was low from time zero and never had an edge in the
two-state simulation. The third form, which landed, keeps the gate as the
only enable, opens it in reset, and makes the FIFO words a packed array::

  PASS  bench        16 of 16 items passed, 75 s
  PASS  coverage     3 of 3 items passed, 104 s
  PASS  mutants      2 of 2 items passed, 528 s
  base:  93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent, 3 set aside)
         95 % (at least 70), 19 of 20 caught (2 others proved equivalent)

The reset term of a queue entry's gate (mutant 98) is among those proved
equivalent. The survivors are the same three as in release 1.3 (0 and 20,
registers that the running clock sets during reset, and 91), and so are the
final revision's (18, 22 and 91).

Layout
------

On release 1.3's flow the gated base revision failed two checks::

  fail slew: 33 pins over; worst scan_enable_buffer_868/A 1.647 ns (at most 1.25)
  fail port_skew/func/slow_1p08V_125C/link_clk: 0.60497 ns (at most 0.5), 9 of 75 port registers over

Both had one cause. The placer moved the output link's registers within the
exclusive fitter region, and the tree builder, which keeps its buffers out of
that region, drove the link registers' leaves from up to 400 um away. A
scan-enable buffer over the region's flops was likewise legalized 270 um
from its loads. The clock tree stage now moves every tree buffer whose loads
all lie in the region into the region at their centre (651 buffers, then 121
above them), and a scan-enable buffer over region flops joins the region.
A gate that drives several tree buffers gets a root buffer of its own beside
it. With run 016's flow merged, the final revision then failed the slew
limit at 1.269 ns on a lane's scan enables: repair, which sees no slew on
``scan_en`` because it is constant in both modes' constraints, had shrunk
the scan-enable buffers to drive 1. They are now kept from repair.

.. list-table::
   :header-rows: 1

   * - Layout
     - Power (mW)
     - Setup (ns)
     - Hold (ns)
     - Failed groups
   * - Release 1.3 base (run 014)
     - 83.565
     - +1.701
     - +0.091
     -
   * - Gated, release 1.3 flow
     - 67.057
     - +1.400
     - +0.050
     - clocks, electrical
   * - Gated, region buffers
     - 65.492
     - +1.006
     - +0.097
     -
   * - Gated, run 016 flow merged
     - 67.121
     - +1.339
     - +0.050
     - final revision: electrical
   * - Gated, scan-enable buffers kept (base)
     - 67.170
     - +1.382
     - +0.071
     -
   * - The same, final revision
     - 70.198
     - +1.382
     - +0.065
     -

The layout with the region buffers was built twice at once in the same
build folder, once with four router threads, so its figures stand for that
state of the sources but may not repeat exactly.

Revision 3 on the last layout changes no cell (frozen check: 0 added,
removed, moved or resized, 7 nets routed again, 5 of 5 items passed), and
its setup and hold equal the final revision's.

Power before and after
----------------------

By group, sign-off's instance table broken down by
``scripts/power_breakdown.py`` (mW):

.. list-table::
   :header-rows: 1

   * - Group
     - Base, release 1.3
     - Base, now
     - Final, release 1.3
     - Final, now
   * - Clock network
     - 17.321
     - 13.942
     - 19.913
     - 15.702
   * - Registers
     - 33.787
     - 20.727
     - 35.130
     - 21.666
   * - Combinational logic
     - 3.049
     - 3.090
     - 3.427
     - 3.433
   * - SRAM macros
     - 29.408
     - 29.411
     - 29.396
     - 29.398
   * - Total
     - 83.565
     - 67.170
     - 87.866
     - 70.198
   * - Goal
     -
     - at most 75.2
     -
     - at most 79.1

By unit, with the clock tree and logic that each unit's registers use (mW):

.. list-table::
   :header-rows: 1

   * - Unit
     - Base, release 1.3
     - Base, now
     - Final, release 1.3
     - Final, now
   * - Each lane (bank 4.75)
     - 9.0
     - 8.3 to 8.6
     - 9.0
     - 8.3 to 8.6
   * - Peak queue
     - 12.78
     - 2.54
     - 14.07
     - 2.73
   * - Output link
     - 4.86
     - 1.03
     - 4.83
     - 1.03
   * - Fitter
     - 4.01
     - 4.04
     - 6.50
     - 6.38
   * - Hit store
     - 1.46
     - 1.49
     - 1.79
     - 1.81
   * - Ingress, broadcast
     - 1.05, 1.00
     - 1.22, 1.19
     - 1.06, 1.02
     - 1.23, 1.19
   * - Shared clock tree
     - 3.50
     - 3.81
     - 3.72
     - 4.00

The internal power of the registers falls by 13.0 and 13.4 mW, and the
clock network by 3.4 and 4.2 mW. The shared part of the tree grows, since
its inner buffers are now at least ``sg13g2_buf_8`` (run 016) and it drives
44 gates. The flow's own figure on the same activity and parasitics
(``make power-report``) is lower, because sign-off's timer counts each
flop's clock pin energy twice (run 015); it was not run on these layouts.

Idle power
----------

Sign-off's power group on the idle run (``make power-idle``, both clocks
running, the block configured, no hit, 20 to 260 us of the run), on the
last layouts (mW):

.. list-table::
   :header-rows: 1

   * - Group
     - Base, release 1.3 (run 015)
     - Base, now
     - Final, release 1.3 (run 015)
     - Final, now
   * - Clock network
     - 9.28
     - 6.24
     - 10.52
     - 6.79
   * - Registers
     - 15.33
     - 4.49
     - 15.93
     - 4.64
   * - Total
     - 24.61
     - 10.74
     - 26.46
     - 11.44

Of the base revision's 10.74 mW, the shared clock tree draws 3.81, the peak
queue's free-clock registers (entry ages, valid flags, the release buffer's
common fields) 2.33, the ingress 1.19, the output link 1.09 (its link-side
registers and the write side's pointers), the broadcast 1.03 and the spare
flops 0.65. The lanes and the fitter draw under 0.02 mW each.

Not run here
------------

The whole sign-off of each revision, with DRC, LVS, antennas, IR drop,
equivalence and the gate-level runs, is run 018. The flow's power report
and the correlation tables were not run on these layouts.
