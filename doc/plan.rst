Design plan
===========

alewife-cmt is the cathode-anode-crossing muon tagger of a LArTPC trigger
ASIC. One copy sits on each chip and reads one collection plane of 480
wires. It is one flat hardened level in IHP SG13G2, clocked by ``core_clk``
at 115 MHz with an output link on ``link_clk`` at 100 MHz, and it sits in an
L-shaped outline whose northeast notch holds the link macro. What is seen at
the ports and registers is specified in the interface specification; this
page gives the structure, the pipeline, the budgets, the floorplan and the
clocking, and derives their main sizes.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
   * - Ingress
     - ``cmt_ingress``
     - Accepts one word every 4 cycles, decodes packets, holds the readback
       copies of the settings and the status counters, answers reads
   * - Broadcast
     - ``cmt_broadcast``
     - One register stage, one copy per branch (one per lane pair, one for
       the hit store and peak finder)
   * - Vote lane (x LANES)
     - ``cmt_vote_lane``
     - Rho for its four angle bins, bank read, decay, add, threshold
       compare and write back, scrub, bank clear after reset
   * - Peak finder and queue
     - ``cmt_peak_queue``
     - One entry per lane per slice, release at the marker into an 8-entry
       queue with the fitter settings of the batch
   * - Hit store
     - ``cmt_hit_store``
     - Ring of the last 1,024 hits in one single-port macro, fill count
   * - Fitter
     - ``cmt_fitter``
     - Three-pass least-squares fit with one trimmed refit, span check,
       record
   * - Output link
     - ``cmt_link_out``
     - Asynchronous FIFO of 8 words of 65 bits, reset handshake, ``cand_``
       register
   * - Wrappers
     - ``cmt_bank_ram``, ``cmt_store_ram``, ``cmt_clock_gate``,
       ``cmt_sync``, ``cmt_reset_sync``
     - Kit macros and cells, instantiated and never inferred

Vote pipeline
-------------

Edges are ``core_clk`` edges counted from the acceptance edge (edge 0).
Position k (0 to 3) of a hit enters the lane at edge 2 + k.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
   * - 0
     - Ingress word register
   * - 1
     - Broadcast register
   * - 2 + k
     - Lane input register, coefficient select
   * - 3 + k
     - Products ``wire x COS`` and ``tick x SIN`` registered
   * - 4 + k
     - Rho bin, bank read address registered
   * - 5 + k
     - Bank samples the read (port A)
   * - 6 + k
     - Read data registered at the macro (``rd_q``)
   * - 7 + k
     - Decay, add, threshold compare, result registered (``wr_q``)
   * - 8 + k
     - Bank samples the write (port B); flagged vote to the peak finder

The last vote of a hit (k = 3) is written at edge 11, one edge inside the
requirement of 12. The next hit can vote the same bin at the earliest four
edges later, so its read of that word is sampled at edge 9 + k, one edge
after the write at 8 + k, and it finds the updated word in the bank. The
path from ``rd_q`` through decay, add and threshold compare into ``wr_q`` is
one cycle and never gets a pipeline register: a register there would put
the write and the next read of the same word on one edge, where the
two-port macro's result is undefined. Scrub words use the positions of a
hit (scrub word k addresses angle position k), so equal addresses always
keep the same four-edge distance.

Slot effects
~~~~~~~~~~~~

Every word owns a 4-cycle slot, and settings travel down the pipeline with
it, so each takes effect for exactly the words that follow it.

.. list-table::
   :header-rows: 1

   * - Word
     - Effect
     - Edge
   * - Coefficient write
     - Lane coefficient register loaded
     - 2
   * - ``THRESHOLD``, ``DECAY``, ``CHARGE_SHIFT`` write
     - Lane working copy loaded at the write's position-0 ``wr_q``
     - 7
   * - Marker
     - Lane slice advanced, scrub words decayed to the new slice
     - 7
   * - Marker
     - Ring end address and fill count sampled
     - 2
   * - Marker
     - Peak finder entries copied to the release buffer and cleared
     - 12
   * - Marker
     - Lane L's entry inserted into the queue
     - 13 + L
   * - Fitter setting write
     - Queue's working copy loaded
     - 12
   * - Register read
     - Status counters sampled; coefficient answer sampled
     - 2; 3

The previous hit's last flagged vote reaches the peak finder at edge 8
relative to a marker and is merged at edge 9, before the snapshot at edge
12. The next hit's first flagged vote is merged at edge 13, after it. A
fitter setting written in the slot before a marker loads at edge 8, before
the marker's snapshot; one written in the slot after loads at edge 16.

A marker's batch takes 8 cycles to insert. A second marker can find the
release buffer busy only if it comes within 8 cycles of the first, which
leaves room for no hit between them, so its batch is empty.

Fitter schedule
---------------

A fit reads a window of ``N = min(256, F)`` hits three times at one hit per
cycle: sums for the first line, residuals and trimmed sums for the refit,
and residuals about the refit. The three passes take about 800 cycles, and
five divisions (two per line and the mean residual) at one quotient bit per
cycle most of the rest. The fit is padded to exactly 1,280 cycles, so its
length never depends on the data.

At one hit every 4 cycles, at most 321 hits arrive during a fit. A window
of N hits ending at the ring address ``E`` stays intact while fewer than
``1024 - N`` hits have been written since its marker, so a fit is started
only if ``age + 321 <= 1024 - N``. For N = 256 the limit is an age of 447
hits. At full input rate the first fit of a batch starts a few hits after
the marker and the second about 1,294 cycles (about 324 hits) later; the
third would start at an age near 645 and is dropped with the rest of the
batch. Two fits per marker at full rate is the figure that the workload
run and the burst run check. At lower rates more of a batch is fitted. An
entry that waits behind a full output FIFO keeps counting its age, so it is
dropped after any stall that overwrote its window, however long.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Count
     - Ports used
   * - Accumulator bank
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist`` (685.5 x 219.8 um)
     - LANES
     - A read, B write; A_DIN, A_BM and BIST inputs tied off, B_BM all ones
   * - Hit store
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist`` (784.5 x 191.3 um)
     - 1
     - A read and write, bit mask per half word

A_DLY and B_DLY are tied to 1. Every signal pin lies on the macro's bottom
edge. The slow view's read access is 6.45 to 6.86 ns of the 8.695 ns period
(about 7.2 ns with 5% OCV), so ``DOUT`` goes straight into ``rd_q`` placed
at the macro's pins, leaving about 0.8 ns before any clock offset. Input
hold at the slow corner is 0.9 to 1.4 ns and grows with the clock slew at
the macro, so the macro clock pins are held to about 0.2 ns of slew. The
macros' fast view is ``fast_1p32V_m55C`` (the kit has no m40C view) and it
is paired with the cells' ``fast_1p32V_m40C``. Clocking the macros early
pays for the input hold and adds to the read path's margin together; the
offset, near 0.5 ns, is derived at the fast corner, where hold binds, from
the clock-tree timing run. Every memory enable is held off while
``test_mode`` is 1.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period in func
     - Period in shift
     - Domain
   * - ``core_clk``
     - 8.695 ns
     - 40 ns
     - Everything but the read side of the output FIFO
   * - ``link_clk``
     - 10 ns
     - 40 ns
     - Output FIFO read side and the ``cand_`` register

The two clocks are asynchronous. The only crossings are the output FIFO's
Gray pointers, its data words (read only once the synchronized write
pointer covers them) and the reset handshake flags, each through a
two-stage ``cmt_sync``, and every crossing is bounded to 8 ns with
``set_max_delay`` and released from hold. Each reset is asserted
asynchronously and released by a ``cmt_reset_sync`` in its own domain; in
test mode the synchronizer is bypassed. The minimum reset length of 4
cycles of each clock covers the two synchronizer stages with margin; the
pointer clear after a reset is a request and acknowledge through the
synchronizers and needs no more time from the reset pin.

Clock gates are ``sg13g2_slgcp_1`` behind ``cmt_clock_gate``: one per lane
(enabled while a word or a bank clear is in the lane), one for the fitter
(enabled while an entry waits or a fit or record is held) and one for the
ingress configuration registers (enabled on a register write). The kit
marks the cell dont_use and dont_touch with drive 1 only, so it is
instantiated, never inferred, and the tree buffers after each gate.
``scan_en`` is the test enable of every gate.

The core_clk tree starts at the south-edge pin between the two southern bank
pairs and runs to a buffer near the L's centre, from which it branches to
the lane channels, the northwest arm, the band under the notch and the gated
branches (clusters of at most eight, within the kit's fanout limit). The
macro clock pins hang on four short branches of their own (one per bank pair,
one for the hit store), so the macros are clocked before the registers. The
offset needed at the fast corner is about 0.3 ns (the macros' input hold of
0.32 to 0.45 ns plus 0.05 ns of hold uncertainty, against about 0.21 ns of
clock-to-Q and wire) and the target is 0.5 ns, which also covers variation on
the separate branches; the southern pairs reach it, the hit store and the
northwest pair reach 0.40 and 0.35 ns over their 2 mm branches. link_clk has
its own small tree at the output link.

The design is one flat level, so its own timing is the flat timing.

Modes
~~~~~

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
   * - ``func``
     - 0
     - 0
     - 115 MHz and 100 MHz
   * - ``shift``
     - 1
     - 1
     - 25 MHz on both pins

Scan
~~~~

Every flop is replaced by its scan twin after the floorplan. Eight chains
are stitched by location after the first global placement: chain 7 holds
every ``link_clk`` flop and chains 0 to 6 share the ``core_clk`` flops
evenly. No chain ends on a synchronizer's first stage.

Floorplan
---------

.. image:: ../runs/images/alewife_cmt_place.png
   :width: 320

The outline is an L: a bounding box whose northeast corner, 40% of the width
and 45% of the height, is the notch that holds the link macro. Utilization
counts the standard cells of the netlist that enters the floorplan, with every
flop as its scan twin, plus the macros, over the L's core area.
``scripts/core_size.py`` derives the outline from the synthesized netlist. The
core is the square that holds the L's area at 50%, checked against two bank
pairs with their gaps along the south edge and a notch wide enough over the
hit store. The outline below was frozen from the six-lane netlist of the
first synthesis runs (887,437 um2 of cells with scan flops, 1,054,003 um2 of
macros).

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - (0, 0) to (2196.48, 2211.30) um
   * - Core
     - (10.08, 11.34) to (2186.40, 2199.96) um
   * - Notch
     - (1317.60, 1213.38) to the northeast corner, 878.88 x 997.92 um
   * - Core area of the L
     - 3.886 mm2
   * - Die area of the L
     - 3.980 mm2
   * - Utilization over the L
     - 50.0% from the netlist, 50.9% placed

The notch holds no rows and carries a full placement blockage and routing
obstructions on every layer, so it stays free of cells, wires and supply.

RTL freeze
~~~~~~~~~~

The RTL of the base revision is frozen at this outline: die 2196.48 x
2211.30 um (4,857,076 um2 as a rectangle, 3,980,024 um2 of L), core (10.08,
11.34) to (2186.40, 2199.96) um, notch from (1317.60, 1213.38) to the
northeast corner. The outline, the pins and the macro positions are the same
for the final revision. From here on an RTL change needs a reason from a
report, a review or a failing test, and is recorded in ``runs/``.

Macros
~~~~~~

Banks sit in pairs facing each other across a shared channel, the lower one
flipped (FS) so that both rows of pins face the channel that holds their two
lanes. A channel is sized from the lanes' cell area at 50% density: about
67,000 um2 a lane gives 412 um. Gaps of 60.96 um between pairs carry each
channel's vertical wiring.

.. list-table::
   :header-rows: 1

   * - Macro
     - Lower left (um)
     - Orientation
   * - Bank 0 / bank 1
     - (71.04, 11.34) / (71.04, 643.44)
     - FS / N
   * - Bank 2 / bank 3
     - (817.92, 11.34) / (817.92, 643.44)
     - FS / N
   * - Bank 4 / bank 5 (northwest arm)
     - (71.04, 1347.78) / (71.04, 1979.88)
     - FS / N
   * - Hit store (under the notch)
     - (1340.64, 1010.52)
     - N

Every macro lies on the manufacturing grid and on the track grid, with a
halo of 10.08 um and soft blockages at the channel mouths.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Group
     - Edge
     - Layer
     - Span (um)
   * - ``hit_`` (36)
     - West, level with the ingress
     - Metal3
     - y 1017 to 1194
   * - ``cand_`` (67)
     - Notch's vertical inner edge, x 1317.1
     - Metal3
     - y 1221 to 2191
   * - ``core_clk``, ``core_rst_n``, ``test_mode``, ``scan_en``, chains 0 to 3
     - South, gap between the south pairs
     - Metal2
     - x 760.8 to 813.6
   * - ``link_clk``, ``link_rst_n``, chains 4 to 7
     - South, gap east of the south pairs
     - Metal2
     - x 1512.5 to 1555.7

Pin positions freeze with the base revision.

Power grid
~~~~~~~~~~

Signals route on Metal1 to Metal5. The grid has Metal1 rails, TopMetal1
stripes 2.2 um wide at a 100.8 um pitch, which are also the block's supply
pins, and Metal5 straps 2 um wide at a 40.32 um pitch across each macro's
Metal4 supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``). TopMetal2 belongs to
the chip and carries nothing.

The IR budget is 3% of 1.2 V, 36 mV per rail, shared with the chip level.
With about 131 mW (every bank reading and writing each cycle at 115 MHz,
about 9 mW a bank, plus about 50 mW of logic), a Metal1 rail of 0.307 ohm/um
carries about 0.55 uA/um with a fourfold hot spot, and drops
``i r P^2 / 8`` midway between stripes, so one third of the budget allows a
pitch of 750 um. The pitch of 100.8 um is set instead so that every macro is
crossed by six or more stripes of each supply, which keeps the block's own drop
well under 1% and leaves most of the budget to the chip. An analysis at
placement (typical corner, 131 mW, before the clock tree) gave 17.0 mV (1.41%)
on VDD and 11.5 mV (0.96%) on VSS, with the worst points at the clock gates,
which still drove whole domains without a tree.

Placement
~~~~~~~~~

Tied inputs share tie cells, eight loads a cell. ``test_mode`` and
``scan_en`` get buffer trees. The placer puts the fitter in the southeast
corner below the hit store. The plan keeps the fitter's region beside the
notch's vertical inner edge, with whitespace for the shower veto; that needs a
placement region, which the flow does not set yet (see the run record of the
first placement).
