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

Size
~~~~

The first estimate was about 31,500 placed cells and nine macros with eight
lanes. The first synthesis (run 001) replaced it: with eight lanes the netlist
held 54,144 cells, so the lane count was set to six, the nearest count that
the requirements allow, which gives 24 angle bins and seven macros (six banks
and the hit store). The planned size of the base revision is therefore the
six-lane netlist of that run.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Registers
     - First estimate
   * - Vote lane, each of 6
     - 3,327
     - 680
     - 1,900
   * - Fitter
     - 11,918
     - 1,601
     - 8,000
   * - Peak finder and queue
     - 8,890
     - 1,972
     - 1,500
   * - Output link
     - 2,985
     - 630
     - 1,500
   * - Ingress
     - 1,043
     - 226
     - 1,200
   * - Broadcast
     - 473
     - 140
     - 300
   * - Hit store
     - 166
     - 87
     - 300
   * - Whole block, flat
     - 44,971
     - 8,722
     - 31,500 placed

The unit counts come from a synthesis with the hierarchy kept, within about
1% of the flat netlist. The lanes carry each flagged vote's coefficients to
the peak finder, each queue entry keeps 135 bits, and the fitter keeps a trim
mask and a prefetch buffer, none of which the first estimate counted. Placement
and the clock tree add about 16% (52,030 routed cells in run 006). The final
revision adds the shower veto, about 8% of the logic, and stays under the
ceiling of 63,000 cells.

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
cycle most of the rest. The record is offered exactly 1,280 cycles after
the take, and a fit that sends no record ends at that cycle, so neither
depends on the data. A fit that sends a record ends at the record's write
into the output FIFO, one edge after the offer at the earliest (interface
specification, section Fit).

At one hit every 4 cycles, at most 321 hits arrive in the 1,280 cycles from a
take to its record's offer. A window of N hits ending at the ring address
``E`` stays intact while fewer than ``1024 - N`` hits have been written since
its marker, so a fit is started only if ``age + 321 <= 1024 - N``. For N = 256
the limit is an age of 447 hits. At full input rate the first fit of a batch
starts a few hits after the marker and the second about 1,294 cycles (about
324 hits) later; the third would start at an age near 645 and is dropped with
the rest of the batch. Two fits per marker at full rate is the figure that the
workload run and the burst run check. At lower rates more of a batch is
fitted. An entry that waits behind a full output FIFO keeps counting its age,
so it is dropped after any stall that overwrote its window, however long.

Final revision
--------------

The final revision adds the shower veto of the interface specification
(section Shower veto). Its RTL is the frozen RTL of the base revision with
``eco/veto_rtl.patch`` applied to a copy, and it adds one module,
``cmt_fit_segments``. Outline, pins, macros, grid and clocks are those of the
base revision. With ``VETO_RATIO`` at its reset value the patched RTL gives
the base revision's records, answers and counters at the ports cycle for
cycle. The base readback case is the exception, because it writes
``VETO_RATIO`` and expects the reserved register to read 0.

Changes by unit
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Unit
     - Change
   * - Ingress
     - Readback copy of ``RATIO`` (9 bits) and ``DROP``, written through the
       configuration clock gate like the other settings and read back as
       ``DROP`` at bit 15 over ``RATIO``; ``VETOES`` answered at 0x76
   * - Peak finder and queue
     - The setting decode takes 0x4C beside 0x48 to 0x4B and its select
       grows to 3 bits. ``RATIO`` and ``DROP`` get a working copy, loaded at
       edge 12 of the write's slot like the other fitter settings, a place in
       the release buffer and 10 bits in each of the 8 queue entries
   * - Fitter reader
     - The prefetch buffer keeps whole 64-bit store words (46 bits before),
       so each slot also carries the hit's 9-bit charge
   * - Fitter pass
     - The charge travels with the slot through stages 2 to 6. Stage 3:
       ``offset = tick - t0``, which equals ``u - umin`` for every kept hit.
       Stage 4: ``offset x K`` as three partial products (offset bits 4:0,
       9:5 and 13:10), each kept to the bits below 2^20. Stage 5: bits
       [19:16] of their sum, the segment. Stage 6: the segment as a one-hot
       line, zero outside the slots of pass 3. Stage 7: the pass-3 keep bit
       adds the charge to the line's sum
   * - Segment sums (``cmt_fit_segments``)
     - 16 sums of 17 bits with one adder behind an AND-OR read port that the
       one-hot line selects, and ``Qtot`` summed from the charges in pass 3.
       After pass 3 a one-hot scan line walks the 16 sums through the same
       read port, one a cycle, and keeps ``Qmax``
   * - Fitter sequence
     - ``RATIO`` and ``DROP`` enter the entry registers at the take. ``t0``
       and ``span`` are set when pass 2 ends instead of pass 3, with the same
       values, because ``tref`` and ``umin`` do not change in pass 3. ``K`` is
       divided on the shared divider before line 2, with ``span + 1`` formed
       in 15 bits (1 to 16,384). After pass 3 the scan runs, then the shared
       multiplier forms ``256 x Qmax - RATIO x Qtot`` (``Qmax x 256`` as
       base, ``Qtot`` times ``RATIO`` subtracted in five steps of two bits),
       and the spread is exceeded when ``RATIO`` is not 0 and the product is
       above 0. Only a fit that passed both lines reaches the end of the
       residual division, which decides the record (span check, and no
       ``DROP`` with the spread exceeded) and the veto count (span check and
       spread exceeded). ``VETOES`` counts 1,280 cycles after the take, at
       the edge at which the record is offered or a failed fit counts in
       ``FIT_REJECTS``. A fit that fails a line or the span check never
       counts in it

Fit schedule with the veto
~~~~~~~~~~~~~~~~~~~~~~~~~~

A pass takes 272 cycles: 6 of read lead, 258 slots (129 store words of two
hits) and 8 of pipeline and hand-over. A product on the shared multiplier
takes its steps plus 2 cycles and a division its quotient bits plus 3. None
of these depends on the data, so every fit that reaches its record offers
it on the same cycle, 1,280 cycles after the take, and a fit that fails a
line waits longer before it ends at that cycle. The figures
below are ``core_clk`` cycles from the take, as the bench measured them on
both revisions.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles, base
     - Ends at, base
     - Cycles, final
     - Ends at, final
   * - Pass 1
     - 272
     - 272
     - 272
     - 272
   * - Line 1 (4 products, 2 divisions)
     - 111
     - 383
     - 111
     - 383
   * - Pass 2
     - 272
     - 655
     - 272
     - 655
   * - ``K = tdiv(2^20, span + 1)``, 21 quotient bits
     -
     -
     - 24
     - 679
   * - Line 2
     - 111
     - 766
     - 111
     - 790
   * - Pass 3, with the segment sums
     - 272
     - 1,038
     - 272
     - 1,062
   * - Scan for ``Qmax`` (16 sums)
     -
     -
     - 18
     - 1,080
   * - ``256 x Qmax - RATIO x Qtot`` (5 steps)
     -
     -
     - 7
     - 1,087
   * - Residual division (10 bits)
     - 13
     - 1,051
     - 13
     - 1,100
   * - Wait until the record is offered
     - 229
     - 1,280
     - 180
     - 1,280

A line is 111 cycles: ``n x Suu`` 7, ``Su^2`` 13, ``n x Suw`` 7, ``Su x Sw``
11, the slope division 26, ``m x Su`` 13 and the intercept division 34. The
veto adds 49 cycles and leaves a margin of 180 cycles (14% of the 1,280
cycles). The record is still offered 1,280 cycles after the take, so the start
rule ``age + 321 <= 1024 - N``, the two fits per marker at full input rate and
the workload's 4.0 cycles per word are unchanged.

The charge was always in the store word, so the veto adds no store read. Pass
3 and its reads do move 24 cycles later, to 790 to 1,062 from the take (766 to
1,038 in the base revision), and they still end 218 cycles before the record
is offered, inside the time that the start rule covers. The move cannot reach
``hit_ready``. A hit is written at edge 2 after its acceptance and its write
always wins the store's single port, so a fitter read only waits for the next
free cycle, and ``hit_ready`` is driven by the ingress alone (the 4-cycle
slot, the bank clear and waiting answers). The reader's lead of 6 cycles
covers the cycles lost to writes at any input rate, so every pass keeps its
272 cycles.

The order of the steps covers the hazards of the added logic:

* ``umin`` and ``umax`` take their last update at the edge that raises the
  pass's done, which the sequence sees a cycle later, when it loads
  ``span + 1`` as the divisor of ``K``. The dividend 2^20 has no high part,
  so the divider's overflow check never fires.
* When pass 2 keeps no hit, ``umin`` and ``umax`` keep their start values
  (8,191 and -8,192), whose difference modulo 2^14 is 1. The divisor is then
  2 and ``K`` is 2^19, and the division runs its 24 cycles as for any other
  span. The divisor is never 0. Line 2 then fails (``n2 = 0`` gives
  ``D = 0``), so this ``K`` is never used.
* The sums are cleared when pass 3 starts. Its last charge is added at the
  edge that raises done, and the scan reads the sums from two edges later.
  The segment line is zero outside the slots of pass 3 and the scan line is
  zero during it, so the two never select the read port together (an
  assertion checks this).
* ``offset <= span`` and ``K <= 2^20 / (span + 1)`` keep ``offset x K`` below
  2^20, so dropping the higher bits of the partial products is exact. A span
  of 0 gives ``K = 2^20``, held as 0, against an offset of 0.
* ``256 x Qmax`` is at most 33,488,896 and ``RATIO x Qtot`` at most
  66,846,976, both below 2^26 and well inside the 46-bit product.

Size and timing
~~~~~~~~~~~~~~~

The estimate counts the added registers and the logic around them.

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
     - Cells, estimate
   * - Ingress
     - 10
     - 40
   * - Peak finder and queue
     - 103
     - 400
   * - Fitter reader
     - 81
     - 250
   * - Fitter pass
     - 124
     - 1,200
   * - Segment sums
     - 323
     - 960
   * - Fitter sequence and counter
     - 64
     - 350
   * - Total
     - 705
     - 3,200

The trial synthesis of the patched RTL (run 008), with the base revision's script and
settings, gave 48,557 cells (44,888 for the base revision in the same run),
9,440 registers (8,722) and 1,877,240 um2 (1,814,721 um2). The veto adds
3,669 cells (8.2%), 718 registers and 62,519 um2 of standard cells, about
72,900 um2 once its flops take their scan twins. That is 1.9 points of
utilization over the L (51.8% from the netlist) and about 56,300 cells after
the tree and repair at the base revision's ratio, under the ceiling of
63,000. The fitter region is sized by area and holds 642,842 um2 (see
Fitter region). Placed again on the base revision's floorplan, the final
revision filled it to 49.4% (18,096 members of 317,865 um2); the ECO, which
keeps the base revision's cells and adds the veto's, fills it to 54.4%
(20,920 members of 349,912 um2, run 010), under the floorplan check's limit
of 65%.

The synthesizer's timing, with ideal clocks and before repair, gives a worst
slack of -1.046 ns and a total of -54.5 ns (base -1.304 ns and -123.7 ns). The
worst path that the veto adds is the divider's negated quotient into
``intercept``, at -1.05 ns, which is that run's worst slack. It passed in the
base run, and the quotient now also loading ``K`` most likely explains the
change. The stage-4 partial product and the segment sum adder follow at
-0.43 ns, less than the pass's own products and residual (-0.8 to -1.3 ns
before repair in both revisions). These estimates move by a few tenths of a
nanosecond whenever the RTL text changes, because the synthesizer draws its
cells anew. The placement of the final revision meets setup with a worst slack
of +0.78 ns (run 008), on the hit store's read data, and the ``intercept`` registers are
not among its five worst endpoints, the last of which has +0.99 ns. The
quotient path therefore keeps its single cycle and gets no register.

The final revision's layout is an ECO on the base revision's routed database
(``flow/eco.tcl``), so outline, pins, macro positions, the fitter region, the
grid and every cell of the base revision that the change keeps stay where they
are. The netlist patch comes from the two synthesized netlists
(``scripts/eco_diff.py``, ``scripts/eco_patch.py``): every register input
that the veto changes, and every register that only the final netlist has,
gets a copy of its fan-in cone from the final netlist, and an SMT solver
proves the other register inputs of the changed units equal. Logic that then
drives nothing is removed. The new cells start at the mean of their placed
neighbours and are placed with the start's cells locked; the fitter's, and new
cells on nets of macro pins that face the region, go into the region's
whitespace; a new register that samples a macro output starts under that pin.
The new registers of each clock source are split, by halving across their
wider spread, into parts of at most 400 um, and each part gets a clock subtree
of its own, hung on the start's tree at the height that its size needs; one
tree for all the registers of a source ran its top nets over 1.5 mm, across
the hit store. The new registers' reset is a tree of its own: halving by place
into parts of at most eight registers and 400 um, one ``sg13g2_buf_4`` a part,
level by level up to one ``sg13g2_buf_8`` beside the driver of the start's
reset tree after the synchronizer's test mux, where it is entered. Repair keeps
its hands off that tree; left to repair, a single reset net for all 718 new
registers became a chain of about thirty buffers. The new registers join the
core scan chains in front of the nearest chain register. The tree builder keeps its
buffers out of the exclusive region, so each new tree buffer is moved to the
mean of its sinks, level by level, and joins the region when it lies inside.
The patch's cones are placed by the timing-driven placer with the start's
cells locked. Repair works on the patch's cells and nets alone, for setup up
to a slack of 1.4 ns (the base revision's own), since nothing else may change;
the nets whose pins changed are routed again, and fill follows. Placement
estimates read the patch's long nets short, so the fix stage repairs the
patch's setup once more on the routed wires, again with the start's cells
held (its list of patch cells comes from the ECO). The spare cells of the base revision are start cells
like any other and stay where they are. The fix stage (see Parasitics and the
fix stage) then runs on the routed database as it does for the base revision.
``VETO_LAYOUT=full`` places and routes the final revision again on the base
floorplan instead; that was release 1.0's layout (run 009). Runs 010 and 012
give the ECO's figures.

The revision byte of ``ID`` comes from one tie cell a bit in the final
revision (``cmt_revision``, kept by synthesis and by every layout stage), so
that a change of the metal layers alone can set any bit to the other level
(``doc/integration.rst``, Revision byte). The base revision's RTL is frozen,
and there the byte is part of the read logic.

Revision 3
----------

Revision 3 changes two things that software sees, in the metal layers of the
final revision alone: with ``DROP`` set, a candidate whose spread is exceeded
counts in ``VETOES`` only and no longer in ``FIT_REJECTS``, and ``ID`` reads
revision 3 (interface specification, Shower veto). Its RTL and tests are
patches on the final revision's (``eco/r3_rtl.patch``, ``eco/r3_tests.patch``).

In the RTL the counter's enable gains ``!vetoed``. ``FIT_REJECTS`` reads
``accept`` only as "not accepted", and ``vetoed`` is set only on a fit that
meets its span, so the netlist change is to give the counter's own logic
``accept | vetoed`` in place of ``accept``. The layout stage
(``flow/metal_eco.tcl``) finds, on the final revision's routed database, the
loads of ``u_fitter.accept`` whose logic reaches only the ``fit_rejects``
registers, takes the spare ``sg13g2_mux2_1`` nearest to them, and wires it
as ``vetoed ? 1 : accept`` (select on ``vetoed``, the high input on its own
group's tie-high) in front of those loads. Bit 0 of the revision byte leaves
its tie-low for the nearest spare tie-high. The stage stops if a load of
``accept`` reaches both the counter and another register, if a spare is
missing, or if any cell differs from the start in name, master, place or
orientation. Only the nets whose pins changed lose their wires and are routed
again, in Metal2 to Metal5, and antenna violations would be mended by layer
changes (``repair_antennas -jumper_only``), since no diode can be added.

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
``set_max_delay`` and released from hold. Each reset pin is sampled by a
``cmt_reset_sync`` in its own domain, whose two stages take the reset into
the domain and release it at clock edges. No register of a domain is
cleared between its clock's edges, so the FIFO's words and pointers, which
have no reset and cross to the other domain, only ever load from registers
that change at an edge. A second pair of flops in the same module, cleared
by the pin and released at the same edge, resets only the port flops
``hit_ready`` and ``cand_valid`` and the flag that starts the FIFO clear
(the core side's request, the link side's reset flag), so these rise or
fall with the pin. In test mode both pairs are bypassed. The minimum reset
length of 4 cycles of each clock covers the two synchronizer stages with
margin. The pointer clear after a reset is a request and acknowledge
through the synchronizers, and since the request rises with the pin, it
leads the domain's release by the pin's length and at least one cycle.

Each synchronizer's output, after its test mux, reaches its registers
through a buffer tree that the placement stage builds before the first
repair (``flow/place.tcl``). The loads are split by place into groups of
eight, each driven by an ``sg13g2_buf_4`` at the member nearest the group's
centre. Those buffers are grouped by eight again under ``sg13g2_buf_8``
until at most eight remain, and one ``sg13g2_buf_8`` beside the mux drives
them. The tree's cells and nets are dont_touch, so no later repair
rebuffers them. The mux's own net is left free, because the final
revision's ECO enters its own reset trees there.

.. list-table::
   :header-rows: 1

   * - Reset
     - Loads
     - Buffers a level, leaves first
     - Stages after the mux
   * - ``core_rst_sync_n``
     - 8,108
     - 1,014, 127, 16, 2, 1
     - 5
   * - ``link_rst_sync_n``
     - 79
     - 10, 2, 1
     - 3

The tree is built at placement, not after the clock tree, because
placement's electrical repair is the first step that buffers the reset
nets. Left to repair, the core reset became chains of up to 28 buffers, 5.0
ns from the mux to the fitter at the slow corner (release 1.3). The tree
takes 1.8 ns, and the worst recovery rises from +2.24 to +5.54 ns in
functional mode (run 016).

Clock gates are ``sg13g2_slgcp_1`` behind ``cmt_clock_gate``: one per lane
(enabled while a word or a bank clear is in the lane), one for the fitter
(enabled while an entry waits or a fit or record is held) and one for the
ingress configuration registers (enabled on a register write). The kit
marks the cell dont_use and dont_touch with drive 1 only, so it is
instantiated, never inferred, and the tree buffers after each gate. Each
gate's root buffer is placed beside the gate after the tree is built, so that
the drive-1 output sees one buffer input and a short wire. The tree builder
keeps its buffers out of the exclusive fitter region, which left the fitter's
root buffer 240 um from its gate and the gate's output at 0.29 ns against the
flow's 0.2 ns target (release 1.1); beside the gate it is 0.14 ns at the
slow corner, as for the other gates (run 012).
``scan_en`` is the test enable of every gate.

The core_clk tree starts at the south-edge pin between the two southern bank
pairs and runs to a buffer near the L's centre, from which it branches to
the lane channels, the northwest arm, the band under the notch and the gated
branches (clusters of at most eight, within the kit's fanout limit). The
macro clock pins hang on four short branches of their own (one per bank pair,
one for the hit store), so the macros are clocked before the registers.
Every inner buffer of the tree, one that drives only tree buffers or clock
gates, is at least an ``sg13g2_buf_8``. The final revision's ECO hangs its
subtrees on inner nets and never grows a start cell in place, and in release
1.3 a two-level-down ``sg13g2_buf_4`` that took one left its branch at
0.214 ns against the flow's 0.2 ns target. With the larger inner buffers
the worst clock net slews 0.183 ns at the slow corner in the base revision
and 0.194 ns in the final revision and revision 3 (run 016).

The offset that the macros need is derived at the fast corner, where their
input hold binds. The fast view's input hold is 0.32 to 0.45 ns, and with
0.05 ns of hold uncertainty a macro input needs 0.50 ns after its clock
edge. The earliest data from a register reaches a macro pin about 0.21 ns
after the register's clock (clock-to-output and a short wire), so the macro
clock must lead the registers' mean arrival by at least 0.29 ns. The
branches are separate from the register tree below the root, and 5% of
on-chip variation on about 1 ns of insertion puts up to 0.05 ns between
them, so the floor is 0.35 ns, and the clock-tree stage fails a branch
below it. The lead also adds to the read paths, which start at the macros'
clock pins, and takes from the setup of the macro inputs, whose paths start
at registers next to the macros and have several nanoseconds to spare. The
tree pads a branch toward 0.5 ns where its length allows. The two southern
pairs reach 0.53 and 0.52 ns, and the hit store and the northwest pair, on
branches of about 2 mm, 0.49 and 0.47 ns (run 007). link_clk has
its own small tree at the output link.

The tree builder balanced the gated branches against the free ones only
coarsely, and the inner buffers were upsized after it had balanced the tree,
so in release 1.4 the registers' clock arrivals spread over 0.93 ns at the
slow corner after the clock tree stage (sign-off's clock skew 1.03 ns in the
base revision). The clock tree stage therefore balances the register tree
itself once the inner buffers, the gates' root buffers and the region's
buffers are final (``flow/clock_balance.tcl``). Before it, each clock net
over the 0.2 ns slew target with loads beyond 350 um gets its chain of
``sg13g2_buf_8`` repeaters, so that the balancing sees them: added by the
fix stage instead, a repeater before a distant lane gate made the lane's
registers late after the balancing. The balancing first gives the drivers
above the latest 1% of the registers one step more drive, from the leaf
upward while every register under the driver arrives after the median.
Then it pads early subtrees: a node whose latest register arrives 0.15 ns
or more ahead of the latest register of all gets a chain of delay cells
(``sg13g2_dlygate4sd1_1`` to ``sd3_1``) and ``sg13g2_buf_2`` at its input,
as high in the tree as its latest register allows, aiming 0.05 ns short of
the target, and the next round corrects the estimate. Registers on the same
net as a later subtree cannot be padded at the net's driver without
delaying the subtree, so an early group of them gets a pad chain of its own
in front of it. About 400 pad cells
bring the base revision's registers to within 0.25 ns of each other at the
slow corner. The macro branches are built after the balancing, against the
balanced registers' mean arrival, so their lead for input hold stays as
derived above.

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
``scan_en`` get buffer trees, and each reset synchronizer's output its own
tree by place (see Clocks and resets).

Spare cells
~~~~~~~~~~~

Spare cells let a fix after the base layers are frozen be made in the metal
layers alone. They are added as fixed cells on legal sites after the first
global placement, which gives the lanes' cell positions, and before the
timing-driven pass (``flow/spares.tcl``). The timing-driven placement and the
repairs after it then place the logic round them, and no later legalization
moves them. They come in groups of fifteen cells chosen from the cells that
the design uses most:

.. list-table::
   :header-rows: 1

   * - Cells a group
     - Use
   * - 2 ``sg13g2_inv_2``, ``sg13g2_nand2_2``, ``sg13g2_nor2_2``
     - inversions and small gates
   * - ``sg13g2_a21oi_2``, ``sg13g2_a22oi_1``, ``sg13g2_o21ai_1``
     - the and-or shapes that most of the logic maps to
   * - ``sg13g2_mux2_1``, ``sg13g2_xnor2_1``
     - a select and an adder bit of the lanes' read-modify-write
   * - ``sg13g2_buf_4``
     - a repeater or a stronger driver
   * - ``sg13g2_sdfrbpq_1``
     - a register with reset and scan
   * - three ``sg13g2_tielo``, one ``sg13g2_tiehi``
     - the group's tied inputs, eight loads a tie cell

Every input is tied low, except the flop's reset, which is tied high, and
every output is open. The logic cells, the tie cells and their nets are
dont_touch, so repair leaves them alone. The flop is left free because the
tree builder stops at a dont_touch register; it hangs on core_clk before the
tree is built, so the tree reaches it on a local leaf, and the stitch puts it
on a core scan chain, where it is tested like any register.

Groups stand on a square grid of 200 um pitch over the rows outside the
fitter region, on a 100 um grid inside the region, where the veto and any
later change of the fitter land, and four beside each lane's logic, at the
lane's mean cell position moved out in up to eight 30 um steps along each
diagonal until a place is found. A group's ten logic cells abut on one row,
starting at the site under its point, and its flop and tie cells on the row
above. Both rows must hold the group whole, clear of every macro's halo,
every placement blockage and every other group. A group lies either wholly
inside one box of the fitter region, and is then a member of the region, or
wholly outside the region. A point on a row whose group would reach into a
corridor's soft blockage or onto another group slides along the row to the
nearest free place, by up to 60 um on the grid and 30 um at the lanes.

The base revision gets 131 groups (48 on the grid, 60 in the region, 23 at
the lanes): 1,965 cells of 27,572 um2. The count differs from release 1.2's
128 at the lanes alone. There, groups were legalized into the placed logic
and 20 of the 24 lane places were found; fixed groups need a free place for
the whole group, and with six steps only 19 were found, because the mean
positions of four lanes lie over a bank (their logic sits on both sides of
it). Eight steps reach past the bank for all but one diagonal. The grid and
region pitches and the mix are those of release 1.2. The final revision's
ECO keeps the groups in place. The picture of the placed layout shows them in
yellow. ``SKIP_SPARES=1`` in the environment leaves the spares out of the
placement, to measure what they cost.

Fitter region
~~~~~~~~~~~~~

The fitter and the output link are placed in an exclusive region round the
notch's inner corner, so that the final revision's veto lands beside the notch
in whitespace kept for it. The region follows the fitter's data flow. Its
lower box lies in the band under the hit store, whose 64 read-data pins are
spread along the macro's bottom edge, so the store's read path (6.45 to
6.86 ns of the 8.695 ns period) ends in registers a few tens of microns from
the pins. Its upper box runs up the notch's vertical inner edge, where the 67
``cand_`` pins lie, and holds the output FIFO and the ``cand_`` register. The
corner of the L between the two boxes faces the band that holds the candidate
queue, which feeds the fitter one entry per fit.

.. list-table::
   :header-rows: 1

   * - Box
     - Lower left (um)
     - Upper right (um)
   * - Under the hit store
     - (907.20, 873.29)
     - (2186.40, 1000.44)
   * - Beside the notch's vertical edge
     - (907.20, 1000.44)
     - (1307.52, 2199.96)

The region's members are the registers and instantiated cells of the fitter,
its clock gate, the output link and the link reset synchronizer, and every
combinational cell whose loads all lie in the region; ``scripts/region_cells.py``
lists them from the synthesized netlist (14,353 cells of 255,300 um2 with scan
flops). Logic shared with other units stays outside. The region's size is set
from the final revision. The veto adds about 8% of the base logic (about 71,000
um2), and the region must still route at the placed density that the channels
use, so it holds the fitter at about 40% after placement and the final
revision near 55%; placed, they measure 40.1% and 49.5% (run 009). The region is 400.32 um wide beside the notch, 642,842 um2
in all; the floorplan check fails it above 65%. The picture below (run 007)
shows its members in red.

.. image:: ../runs/images/alewife_cmt_region.png
   :width: 320

The notch is the link macro's, and the macro abuts its inner edges. The
routing obstructions on every routing and cut layer start exactly on those
edges, the rows and the placement blockage stop one core margin inside them,
and the grid's stripes end on the obstructions, so no shape of the block lies
past the L. The ``cand_`` pins touch the vertical edge from inside. The
floorplan check reads every shape of the final GDS and fails on any that
reaches past the notch edges.

Parasitics and the fix stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off extracts the routed layout with the kit's RC rules and the cut
resistances of the technology LEF (Cont 22 ohm, Via1 to Via4 20 ohm, TopVia1
4 ohm, TopVia2 2.2 ohm), and times the slow corner with 1.12 and the fast
corner with 0.88 times the extracted capacitance. The flow platform's RC
script gives Via1 to Via4 2 ohm and the top vias a tenth of the LEF's value,
and the flow read one SPEF for both corners. With that, the flow timed a stage
of many vias (a clock subtree, a long wire at a macro pin) 20 to 50 ps faster
than sign-off, read 0.19 ns of slew where sign-off read 0.33 ns, and was up to
0.14 ns optimistic on the final revision's worst hold endpoints (release 1.1,
run 012's correlation table).

Every stage now sets the cut layers back to the LEF's resistance after the RC
script (``flow/rc.tcl``), for the estimates and for extraction, and each
routed stage extracts once and reads a SPEF for each corner with the
capacitance scaled as sign-off scales it (``write_corner_parasitics`` in
``flow/settings_backend.tcl``).

Sign-off times the cells with the flow platform's Liberty views (revision
0.1.3), and the flow reads the same views. With the kit's own (revision
0.1.4), whose delays and pin capacitances are larger, the flow's setup slack
lay 0.27 to 0.36 ns below sign-off's (releases 1.2 and 1.3). Both timers
credit back the derate on the clock path common to launch and capture
(0.16 ns on release 1.3's worst setup path in the fitter), so that was
not the cause. The router's own extractor gives about 5% more wire capacitance
than sign-off's, which leaves the flow's setup slack at sign-off's 20 worst
endpoints 0.04 ns below sign-off's on average and 0.11 ns at most, and its
hold slack within 3 ps (run 016). The flow reads clock arrivals about
0.1 ns later than sign-off at the slow corner, since its arrivals carry the
late derate. The port budgets count from the mean clock arrival, so an
input port path can read up to 0.11 ns optimistic in the flow. The flow's
timer gives the scan enable tree no transition, because ``scan_en`` is
constant in both modes, so only sign-off judges those nets (1.12 ns worst
against the 1.25 ns limit, run 016).

The fix stage (``flow/fix.tcl``) runs on the routed database of both
revisions, in two rounds, each ending in extraction, because a repair's new
wires are judged only once they are routed. A round adds repeaters a reach of
350 um apart on any clock net over the flow's 0.2 ns clock slew target (a
larger driver where all loads are within reach), repairs slew and capacitance
on the nets at macro pins at the Liberty limits, repairs hold at the fast
corner, and routes the changes, with every placed cell locked. On an ECO's
layout it first repairs the patch's setup, and a start cell is never
moved: a start clock buffer is upsized only where the larger cell fits in
place. New cells that land inside the fitter region join it before
legalization. The margins
that release 1.1 kept there (0.45 ns of slew, 15% of capacitance and 0.15 ns of
extra hold uncertainty at the ECO's new clock subtrees) covered the
parasitics gap above and are gone. The last stage of every layout (the
fix stage, or the metal-only stage of revision 3) writes the worst slew at
the loads of each clock net, over both corners, to ``clock_slew.rpt``, and
``make clock-slew-check`` (``scripts/clock_slew.py``, also run by ``make
signoff``) fails a layout with any clock net over the 0.2 ns target.

Data transition
~~~~~~~~~~~~~~~

The kit's delay tables at the slow corner are indexed by input transition
at 0.0186, 0.0966, 0.174, 0.329, 0.641, 1.263 and 2.507 ns, and the Liberty
limit of every pin is the last index. A transition between 1.263 and 2.507 ns
is read from one coarse step of the table, and a slower one lies outside it.
Both constraint modes therefore set ``set_max_transition 1.25`` on the design,
just inside the finer part of the tables and about a seventh of the core clock
period, and both sign-off configurations hold it as ``max_slew_ns``. It binds
every data and clock net at every corner; the clock tree keeps its tighter
0.2 ns target at the slow corner. Every stage repairs to it: placement, clock
tree and routing repair by the constraints, the ECO repairs the patch's nets,
and the fix stage frees any routed net over the limit for repair beside the
nets at macro pins.


Power
-----

Sign-off's power on the workload run was 83.6 mW for the base revision and
87.9 mW for the final revision in release 1.3 (run 014), and the power goals
of release 1.4 ask for 10% less in every revision, with the same workload
and every other figure held. Run 015 breaks that power down by group and by
unit:

.. list-table::
   :header-rows: 1

   * - Group (base revision, run 014)
     - mW
     - Cause
   * - Registers
     - 33.8
     - Clock pin energy of 8,722 flops. 1,952 of the peak queue's 1,972 and
       all 630 of the output link's toggle in under 2% of the cycles but are
       clocked in every cycle.
   * - SRAM macros
     - 29.4
     - Reads and writes of the banks, one of each per vote and per scrub
       word. The chip enables are high only on those cycles.
   * - Clock network
     - 17.3
     - 2,195 tree cells, leaves of at most eight registers (the kit's fanout
       limit), about 1,700 of them buf_4.
   * - Combinational logic
     - 3.0
     - Mostly the lanes' rho products and the fitter, both behind their
       clock gates.
   * - Leakage
     - 0.01
     -

Idle power (both clocks running, the block configured, no hits) is
24.6 mW, of which the peak queue draws 12.9 mW and the output link 5.1 mW
with their share of the tree. The lanes and the fitter already stop behind
their gates and draw under 0.1 mW.

Changes
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Change
     - Cause in the breakdown
     - Expected saving
   * - A clock gate for each candidate queue entry (enabled by an insertion
       at that entry or a pop), for each lane's entry list (enabled by a
       vote that the list takes), for the release buffer (enabled by a
       batch) and for the fitter settings (enabled by a setting that falls
       due). The entry ages count on every written hit and stay on the free
       clock.
     - 1,952 quiet registers, 9.4 mW, and about 380 leaf buffers
     - 9 to 11 mW
   * - A clock gate for each word of the output FIFO, enabled by the write
       at that word. The words are a packed array, so that they stay flops
       under separate gates.
     - 520 quiet registers, 2.4 mW
     - 2 to 3 mW
   * - Two clock gates in each lane, for the cosine and for the sine
       coefficients, on the free clock beside the lane's gate and enabled by
       a write of that kind.
     - 768 registers clocked while the lane runs, 2.8 mW
     - 2 to 3 mW

Each gate is the only enable of its registers, so that a wrong enable shows
in the data, and each is also open while the reset is asserted, because
registers that stay unclocked while the reset is already low at start-up
keep their start value in simulation. ``scan_en`` is the test enable of every
gate, as for the gates of release 1.3. The design review table lists each
change with its hazard and the test that covers it.

Looked at and left
~~~~~~~~~~~~~~~~~~

- SRAM accesses. A bank is enabled only for a vote or a scrub, and the hit
  store only for a write or a replay read, so there are no idle accesses to
  remove. The banks' 28.5 mW are the votes themselves.
- Operand isolation of the lanes' products and the fitter's arithmetic.
  Both sit behind clock gates that stop them when idle, and in the workload
  the lane pipeline holds a valid position in nearly every cycle, so
  isolation would save a part of the 3 mW of logic at the cost of a gate
  on each operand.
- The broadcast registers (1.0 mW) and the 131 spare flops (0.66 mW) stay
  on the free clock. The spares' clock keeps them usable by a change of the
  metal layers.
- The clock tree. Its leaves are already at the fanout limit of eight.
  The gates above cut its switching where their registers rest.
- Sizing. Repair buffers and upsized cells on paths with slack are a small
  part of the 3 mW of logic; power recovery by downsizing is left until
  the gates are in, and is judged against the setup margin that remains.

Speed grade
-----------

The 130 MHz grade (``alewife_cmt_f130``) raises the sustained hit rate from
28.75 to 32.5 million hits a second on the same chip floorplan. It has
revision 3's function, with ``ID`` reading revision 4 (0x0406), and is a
drop-in for the other revisions: the same L outline, pin shapes, pin order
and positions, and the same macro origins. Its sources are revision 3's with
``eco/f130_rtl.patch`` and ``eco/f130_tests.patch``, and it is laid out in
full from the floorplan by the same scripts, not as an ECO.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period in func
     - Period in shift
   * - ``core_clk``
     - 7.692 ns
     - 40 ns
   * - ``link_clk``
     - 10 ns
     - 40 ns

Its constraints (``constraints/func_f130.sdc``, ``constraints/shift_f130.sdc``)
differ from the 115 MHz ones only in the core period and in the bound on the
crossings and the reset pins, 7.0 ns in both modes, which is under one core
period less its 0.26 ns setup uncertainty. The shift mode keeps 40 ns on
both clocks, because the port budgets of 16 ns in that mode stay. The data
transition limit stays 1.25 ns.

The macros' slow read access of 6.45 to 6.86 ns leaves little of 7.692 ns
with ideal clocks, and the timing plan at placement (run 020) found the
reads into ``rd_q`` and the hit store's ``rd_data`` tightest, at +0.07 and
+0.17 ns. The macros' early clock, set at the fast corner for their input
hold, is about 1.2 ns at the slow corner and goes to the read paths, so in
the layout every unit meets the period by about 0.95 ns. No RTL change was
needed: the vote latency keeps its spare cycle and the read-modify-write
bypass stays one cycle. No macro moved, so the floorplan places the pins
from the macros exactly as for the base revision. ``make f130-pin-check``,
which CI runs at every landing, compares the grade's placed pins with the
integration notes' table, and sign-off's frozen group compares its final
pins with the base revision's.

The power goal is the final revision's 70.1 mW of release 1.4 scaled to
130 MHz (79.3 mW) and 5% more, 83.2 mW, for the clock tree's balancing and
the repairs at the shorter period. Idle power is taken over the same 27,600
idle cycles as the 115 MHz revisions' window of 20,000 to 260,000 ns, which
at 7.692 ns is 17,700 to 230,000 ns; the 115 MHz window would take in the
closing reads and the drain.
