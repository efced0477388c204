Design review
=============

The plan was reviewed against the requirements before any design work by
reading concrete cases through it. Each row gives the failing case, its
severity, the fix in the plan or the specification, and the test or run that
covers it. Bench runs are named by their ``+test`` value.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The slice stamp has 8 bits. A bin at count 99 with threshold 100,
       left untouched from slice 3 to slice 259, sees no decay, and one noise
       hit makes a candidate.
     - serious
     - Each marker scrubs four words per lane (read, decay, restamp,
       write), sweeping every bank in 128 markers. Decay composes over ages.
     - ``scrub``
   * - R2
     - Fits taking the newest hits when they start lose the oldest hits of
       later candidates of one marker at full rate.
     - serious
     - Each queue entry keeps the ring address and fill count of its
       marker and replays the window that ends there. A fit that would see
       its window overwritten is not started; the entry is dropped and
       counted.
     - ``burst``
   * - R3
     - A threshold write or marker in the slot after a hit changes the
       compare of that earlier hit.
     - serious
     - Settings travel with their slot and load at the stage that reads
       them. Fitter settings are copied into the queue entries at the
       snapshot.
     - ``ordering``
   * - R4
     - A core reset 0.1 ns before a ``link_clk`` edge drops ``cand_valid``
       at a random phase while the link macro is not in reset.
     - serious
     - A reset reaches the other domain only through a synchronized copy;
       the output register keeps its word until taken; pointers are cleared
       by request and acknowledge.
     - ``reset_phase``
   * - R5
     - A long link reset with candidates queued and a read pending lets the
       write side write into a FIFO that is being cleared.
     - serious
     - The write side shows full from the edge it sees either reset until
       both sides are clear; the fitter holds its record and the ingress its
       answer.
     - ``link_reset``
   * - R6
     - Two lanes in a 200 um channel closed by banks fill it to 70%.
     - serious
     - Channels of about 300 um, gaps of at least 60 um between bank
       pairs, hit store below the notch.
     - Trial placement and global route run record
   * - R7
     - Counted from reset, the 520-cycle bank clear makes the throughput
       figure 4.026.
     - serious
     - The figure counts from the first to the last acceptance after the
       clear.
     - ``workload``
   * - R8
     - After a core reset the fit replays words from before the reset, and
       shift writes the macros.
     - minor
     - A fill count cleared by the core reset limits every window; memory
       enables are off in test mode.
     - ``core_reset``; four-state simulation after reset
   * - R9
     - Unit estimates were summed wrongly and left out ties and broadcast
       copies.
     - minor
     - Estimates restated; LANES set from the first synthesis.
     - First synthesis run record
   * - R10
     - SRAM access and hold figures were understated, and the fast views
       are at m55C.
     - minor
     - Figures corrected; macro clock slew held near 0.2 ns; early macro
       clock derived at the fast corner.
     - Timing after the clock tree
   * - R11
     - A 12-bit charge sum saturates after 8 full-scale hits.
     - minor
     - A hit adds its charge shifted right by ``CHARGE_SHIFT``.
     - ``tracks``
   * - R12
     - ``sg13g2_slgcp_1`` is dont_use and dont_touch with drive 1 only.
     - minor
     - Instantiated behind ``cmt_clock_gate``; the tree buffers after each
       gate.
     - Synthesis keeps every gate; clock slew after the tree

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A muon straddling a marker crosses the threshold in the first slice
       and, flagged only on crossing, is never offered again.
     - serious
     - Any vote at or above the threshold is flagged; the peak finder
       merges repeats within a slice, so the bin is offered again at the
       next marker.
     - ``tracks``
   * - S2
     - An entry stalled behind a full FIFO while the ring wraps past its
       window looks fresh again.
     - serious
     - Each entry counts its age in hits, saturating, and the age rule at
       the take drops it.
     - ``backpressure``
   * - S3
     - Scrub addresses not tied to positions collide with votes in flight.
     - serious
     - Scrub word k addresses position k at rho equal to the marker count.
     - ``ordering``, ``scrub`` and the bench assertion on bank reads
   * - S4
     - A queued fit after a core reset reads hits from before it, through
       the live fill count.
     - serious
     - Each entry stores the fill count at its marker.
     - ``core_reset``
   * - S5
     - Release copies fitter settings written after the marker, and the
       band test has no coefficients.
     - serious
     - Fitter settings load at the write's edge 12, after an earlier
       marker's snapshot; each lane entry carries its coefficients.
     - ``ordering``
   * - S6
     - Tracks across the 14-bit tick wrap split in rho and in the fit.
     - serious
     - Rho wraps modulo 2^21, continuous across the tick wrap for tick
       coefficients that are multiples of 128; the fit unwraps ticks about
       its first in-band hit.
     - ``tracks``

Review of the final revision
----------------------------

The review of the final revision's plan worked the cases below against the
requirements and the plan of the shower veto. Each finding was then read
against the patched RTL, which needed no change.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - At the base revision's ratio of placed to synthesized cells, the
       veto's 3,669 added cells become about 4,250 placed cells, against the
       2,900 first reserved beside the notch. The veto's plan gave neither
       the fitter region's area nor its density.
     - serious
     - The 2,900-cell figure is withdrawn. The plan gives the region's area
       (642,842 um2) and its limit of 65%. Placed on the base floorplan, the
       final revision fills it to 49.4%.
     - Floorplan check (region rule) on the placement of the final revision
   * - V2
     - MIN_HITS 16, 40 kept hits, span 3,000 below SPAN_MIN 4,096, all
       charge in one segment, RATIO 84. The plan counted a veto from the
       product alone, where the specification gives ``FIT_REJECTS`` +1 and
       ``VETOES`` +0. When pass 2 keeps no hit, ``span + 1`` comes from the
       start values of ``umin`` and ``umax`` and seemed to leave the
       divider's range.
     - minor
     - The RTL gates the count and ``flags[1]`` with both lines and the span
       check, and the plan and the specification now say so. With no kept
       hit the divisor is 2 and ``K`` is 2^19, the division keeps its 24
       cycles, and line 2 fails, so ``K`` is unused.
     - ``veto_tracks``: a short shower rejected for its span with no veto
       counted, and a fit at TRIM 0 and RATIO 16 whose pass 2 keeps no hit
       (no record, ``FIT_REJECTS`` counts and ``VETOES`` does not)
   * - V3
     - The plan said that the hit store is read in the same cycles as
       before, but pass 3 runs 24 cycles later (790 to 1,062 against 766 to
       1,038), even at RATIO 0. Equal port timing at the reset value rested
       on this shift never reaching ``hit_ready`` under burst input.
     - minor
     - The plan states the shift and why it cannot reach ``hit_ready``. A
       hit write always wins the store's port at edge 2, ``hit_ready``
       depends on the ingress alone, and pass 3 still ends 218 cycles
       before the record is offered.
     - ``burst`` on the final revision with ``VETO_RATIO`` at reset, where
       the bench fails any low ``hit_ready`` outside the 4-cycle slot
   * - V4
     - The plan named the stage-4 partial product and the segment sum adder
       as the worst new paths at -0.43 ns. The divider's quotient into
       ``intercept``, which passed in the base run, was at -1.05 ns and set
       the worst slack of the final revision's synthesis, and nothing showed
       it closing after placement.
     - minor
     - The plan names the quotient path as the veto's worst path in the
       synthesis estimate and gives the placed result. The final revision
       meets setup at placement with a worst slack of +0.78 ns, on the hit
       store's read data, so the path keeps its single cycle.
     - Setup timing at the placement of the final revision
   * - V5
     - Span 7 gives ``K = 131,072`` and uses only the even segments, and
       span 1 uses only segments 0 and 8, so a track of even charge is
       vetoed at every RATIO up to 31 and 127. SPAN_MIN 0 to 14 allows such
       spans, and the specification said that a segment is about
       ``(span + 1) / 16`` ticks long.
     - minor
     - The specification states that every segment holds a tick only from a
       span of 15, and that SPAN_MIN should be 15 or more with the veto on.
       The rule is unchanged.
     - ``veto_tracks``: span 7 at RATIO 31 and 32 (even segments only) and
       span 1 at RATIO 127 with DROP and at 128 (segments 0 and 8), with
       SPAN_MIN 0
   * - V6
     - ``K`` rounds down, so a uniform track has unequal segments. At span
       4,096 (``K = 255``) segment 0 holds 258 ticks and segment 15 holds
       241, and one hit of charge q per tick gives
       256 x 258q > 16 x 4,097q, vetoed at RATIO 16. Seventeen kept hits
       spread evenly over span 4,500 are vetoed at every RATIO up to 30.
     - minor
     - The specification gives the segment lengths and the RATIO that a
       clean track needs. Even charge passes from 17 at a span of 255 or
       more and needs up to 31 at shorter spans, and n2 hits of equal charge
       pass only when ``RATIO x n2 >= 256 x ceil(n2 / 16)``. The rule is
       unchanged.
     - ``veto_tracks``: one hit per tick over span 143, where ``K`` gives
       segment 0 ten ticks, exceeded at RATIO 16 and 17 and passed at 18.
       The other spans of the table and a sparse track at the bound are not
       run.

The review also worked through these points and found them sound: the
specification's example (``K = 232``, segment 8, RATIO 84 and 85), ``K`` and
the segment for every span from 0 to 16,383 with the exact truncation of the
partial products, the segment offset across the tick wrap, the widths of the
sums and of the veto product, the RATIO limits (0, 1 to 15, 16, 255, 256 and
more, equality and ``Qtot = 0``), empty segments, the schedule with its
180-cycle margin and the start limit at age 447, the one-cycle read, add and
write of the segment sums and their clear, the outcome and counters of every
kind of fit, writes to ``VETO_RATIO`` around a marker, the reset values and
the size arithmetic.

Release 1.1 review
------------------

Release 1.1 was read as a hand-off. Each row gives what it left open, the
fix and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Case
     - Severity
     - Fix
     - Covered by
   * - H1
     - ``ID`` reads revision 1 in both revisions, so software can tell the
       final revision only by writing ``VETO_RATIO`` and reading it back.
     - serious
     - The final revision reports revision 2, from one tie cell a bit that
       synthesis and layout keep, so that a metal change can set it
       (integration notes, Revision byte). The base revision's RTL is frozen
       and keeps its folded revision 1.
     - ``readback`` and ``reset_both`` in each revision, which compare every
       ``ID`` answer with 0x0106 or 0x0206
   * - H2
     - Neither layout has spare cells, so a change after the base layers are
       frozen is a full respin.
     - serious
     - 128 groups of fifteen spare cells in the base layout, denser in the
       fitter region and beside the lanes, kept by the ECO (design plan,
       Spare cells).
     - Run 012: frozen check of the final revision (0 cells moved), scan
       shift check with the spare flops on the chains
   * - H3
     - The flow's parasitics did not match sign-off's. The fix stage held
       slew and capacitance margins and 0.15 ns of extra hold uncertainty
       for a gap whose cause was open.
     - serious
     - The cause: the platform's RC script sets the cut resistances to a
       tenth of the LEF's, and the flow read one SPEF for both corners where
       sign-off scales the capacitance by 1.12 and 0.88. The flow now
       extracts as sign-off does, and the margins are gone (design plan,
       Parasitics and the fix stage).
     - Run 012: correlation table of both revisions, before and after
   * - H4
     - No run record names the worst paths of the signed-off layouts.
     - minor
     - The release record gives sign-off's five worst setup and hold paths
       of each revision, with what limits them.
     - Run 012
   * - H5
     - The drive-1 clock gate of the fitter feeds its tree's root at about
       0.3 ns against the flow's 0.2 ns target.
     - minor
     - Each gate's root buffer is placed beside the gate. The fix stage adds
       repeaters on any clock net over the target, and the ECO builds its
       clock trees on parts of at most 400 um.
     - Run 012: the fix stage's report lists no clock net over 0.2 ns
   * - H6
     - The kit's extra DRC rules never ran on either layout.
     - serious
     - Every ordinary sign-off run includes them; a release run of a block
       of this size leaves them out.
     - Run 012
   * - H7
     - Why sign-off's RTL comparison failed a 1-bit unpacked array was not
       established.
     - minor
     - Reproduced on a small module: synthesis, the equivalence tool and
       both simulators agree; the comparison pairs element i of the
       netlist with element N-1-i of the RTL for a 1-bit array of seven or
       more entries. The design keeps the packed vector (README).
     - Run 012
   * - H8
     - Mutant 101 of the final revision (``take`` held at 1 in the logic of
       ``u_fitter.exceeded``) survives and no record names it.
     - minor
     - Shown to change no port under any input: ``exceeded`` is read only
       in ``DIV_RESIDUAL`` and stored only in ``HOLD``, and both copies
       clear it before they leave ``IDLE``. The design and the draw are
       unchanged.
     - Run 012: the argument; an induction proof of the invariant, run
       outside the repository
   * - H9
     - The README's shift row gave shift setup only, while sign-off's
       ``setup_slack_ns`` for the final revision was the shift mode's
       recovery from the reset pin.
     - minor
     - Each README timing row gives the worst check of each mode as
       sign-off names it.
     - README, run 012

Release 1.2 review
------------------

Release 1.2 was read as a hand-off to a change of the metal layers. Each row
gives the case, the fix and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Case
     - Severity
     - Fix
     - Covered by
   * - A1
     - The spare cells cost the base revision 0.51 ns of setup (+1.898 ns
       without them, +1.388 ns with them, run 012), because they were
       legalized into the logic after the timing-driven placement.
     - serious
     - The groups are fixed on legal sites before the timing-driven
       placement, with the same mix and pitches; placement and repair work
       round them (design plan, Spare cells). The lanes take 23 groups,
       131 in all.
     - Run 013: base revision with and without spares, same flow
   * - A2
     - The ECO's patch cells are sized and placed without timing: the final
       revision's setup fell to +0.638 ns, and a drive-1 patch net reached
       2.29 ns of transition against the pin's 2.51 ns limit, which is the
       edge of the kit's tables and no design target.
     - serious
     - A data transition limit of 1.25 ns in both modes' constraints and in
       every configuration (design plan, Data transition). The ECO places
       the patch by timing and repairs its setup up to 1.4 ns; the fix
       stage repairs the patch's setup again on routed wires, and buffers
       any routed net over the limit beside its driver.
     - Run 013: sign-off's electrical check against 1.25 ns, setup of the
       final revision; run 014: the same from a clean checkout, and with
       ``--release``
   * - A3
     - The final revision's new registers took their reset through about
       thirty repair buffers in series.
     - minor
     - The ECO builds their reset as a tree by cluster, entered at the top
       of the start's reset tree, and repair leaves it alone (design plan,
       Final revision).
     - Run 013: stages, insertion delay and recovery in both modes
   * - A4
     - The proof that mutant 101 equals the design was run outside the
       repository.
     - minor
     - ``make proof-mutant101``: k-induction on the final revision's
       fitter with a shadow register that follows the mutant, and a wrong
       shadow that the prover must refute.
     - ``make proof-mutant101``
   * - R3
     - Revision 3 must be made in the metal layers alone: ``FIT_REJECTS``
       leaves out candidates that the veto drops, and ``ID`` reads 3.
     - serious
     - RTL and tests as patches on the final revision's; a metal-only
       layout stage rewires a spare mux and two spare tie-highs and routes
       only the changed nets (design plan, Revision 3); its own sign-off
       configuration with a frozen check of the base layers and goals of
       no cell changed.
     - Bench of revision 3, seen to fail against the revision 2 model;
       run 013: sign-off of revision 3 with its frozen figures; run 014:
       the same from a clean checkout, and with ``--release``

Release 1.4 review
------------------

Release 1.4 cuts power with clock gates on registers that rest (design
plan, Power). Each gate is an RTL instance of ``cmt_clock_gate`` and the
only enable of its registers. The cases below were worked against that
change; the release 1.3 review items on the reset tree and clock slew
follow them.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - A pop shifts every queue entry at once. An entry gate opened only by
       an insertion at that entry leaves a stale candidate behind the head
       after a pop.
     - serious
     - Each entry's gate opens on an insertion at that entry or on any
       pop.
     - ``ordering``, ``burst``, ``tracks``, ``workload`` (every candidate
       compared in order); mutants of the entry enables
   * - P2
     - An entry's age counts on every written hit while the entry waits.
       Behind the entry's gate it would freeze, and a fit could start on a
       window that the ring has already overwritten.
     - serious
     - The ages stay on the free clock, in a block of their own; the rest
       of the entry is gated.
     - ``burst`` (drops by age)
   * - P3
     - A register with an asynchronous reset behind a closed gate keeps its
       start value in a two-state simulation when the reset is low from
       time zero, because the reset never has an edge. The lanes'
       coefficients read back their start values after the first reset of
       ``reset_both`` with random start values.
     - serious
     - Every gate of registers with a reset also opens while the reset is
       asserted, as the gates of release 1.3 do.
     - Both ``reset_both`` runs (random start values)
   * - P4
     - The output FIFO words were one array written at a pointer. With a
       gate for each word the array has eight write clocks, a memory
       reader no longer maps it to flops, and sign-off's mutant prover
       could not model the design.
     - minor
     - The words are a packed array, each word a register of its own.
     - Mutants of the base and the final revision (prover runs, two
       proved equivalent)
   * - P5
     - The link side reads a word once the synchronized write pointer
       covers it. The word's gate must load it at the edge that moves the
       pointer, not later.
     - serious
     - The gate's enable is the write at that word, the same term that
       moves the pointer, so word and pointer change at one edge as before.
     - ``backpressure``, ``link_reset``, ``workload``; crossings check
   * - P6
     - A coefficient written while hits are in flight must reach the
       lane's input register at the same edge as before, and a write of a
       cosine must leave the sines alone.
     - minor
     - One gate for the cosines and one for the sines, each opened by a
       write of its kind, on the free clock, so the coefficient registers
       change at the write's edge as in release 1.3.
     - ``readback``, ``tracks``
   * - P7
     - A gated register stalls its scan chain in shift if its gate's test
       pin is not driven.
     - serious
     - ``scan_en`` is the test enable of every gate.
     - Own scan shift check through all eight chains
   * - P8
     - The first form kept each register's own enable beside its gate. The
       enable inside was then redundant, and a mutant that stuck it at one
       changed nothing (five control survivors, 13 of 20 caught).
     - minor
     - The gate is the registers' only enable, so a wrong enable shows in
       the data.
     - Mutants of the base revision: 19 of 20 control mutants caught
   * - P9
     - The base revision's own reset reached the fitter through a chain of
       about thirty repair buffers (``u_fitter.intercept[30]``, recovery
       +2.239 ns in func mode), because placement's repair buffered the net
       by fanout and slew and the clock tree stage's repair rebuffered it.
     - minor
     - Placement builds each reset synchronizer's tree by cluster before the
       first repair, at most eight loads a buffer, and keeps it from repair
       (design plan, Clocks and resets). The ECO enters it above, as before.
     - Run 016: five stages, worst recovery +5.538 ns (func) and +5.246 ns
       (shift) at the slow corner; run 018: sign-off of the gated layouts
   * - P10
     - The ECO hung a subtree on an ``sg13g2_buf_4`` two levels below the
       root, and the branch below it (``clknet_7_54__f_core_clk``) slewed
       0.214 ns against the flow's 0.2 ns target.
     - minor
     - Every inner buffer of the base tree is at least ``sg13g2_buf_8``, so
       the ECO's subtrees hang on drivers with headroom; ``make
       clock-slew-check`` fails a layout with any clock net over the target.
     - Run 016 and run 018: the clock slew check of every revision

Release 1.5 review
------------------

Release 1.5 adds the 130 MHz grade (design plan, Speed grade) and rebuilds
the register tree of every level with latency balancing (design plan,
Clocks and resets). The plan for the grade was read against the
specification's locked limits, the released constraints, floorplan,
configurations and run records before the work began; rows G1 to G5 are its
findings, and the rows after them are the changes that the work itself
brought. No RTL was changed for the grade beyond its revision byte.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The floorplan places the hit and south pins from the macro
       positions, so a macro moved for timing would move the frozen pins,
       and the frozen check would fail only after a full layout.
     - serious
     - Macros move only with a reason from the timing plan, and none does
       (run 020). The grade's placed pins are compared with the integration
       notes' table at placement, in CI.
     - ``make f130-pin-check`` (seen to fail on a pin moved by 5.04 um);
       sign-off's frozen group
   * - G2
     - Constraints "at 7.692 ns in both modes" would put the shift clocks
       at 7.692 ns under the locked 16 ns shift port budgets, and the shift
       SDC kept ``set_max_delay 8.0`` over the new 7.0 ns bound.
     - serious
     - Func mode at 7.692 ns, shift mode at 40 ns on both clocks as before,
       and every ``set_max_delay`` at 7.0 ns in both modes, in the grade's
       own SDC files.
     - Sign-off's sdc, constrained and slack groups in both modes
   * - G3
     - A 0.40 ns skew bar on all four levels cannot be met by the final
       revision and revision 3, whose ECO subtrees hang on the base
       revision's tree, and rebalancing could take away the macros' early
       clock that their input hold needs.
     - serious
     - The skew goal is set for the base revision and the grade; the ECO
       levels record their skew before and after with its cause. The
       macro branches are built after the balancing, against the balanced
       registers' mean arrival, and keep their 0.5 ns fast-corner lead.
     - Sign-off's ``clock_skew_ns`` goal; hold into the macros at the fast
       corner (run 021)
   * - G4
     - The idle window of 20,000 to 260,000 ns was set for 8.695 ns; at
       7.692 ns it takes in the closing reads and the drain, so the idle
       figure would read high.
     - serious
     - The grade's idle window is the same 27,600 cycles, 17,700 to
       230,000 ns (``signoff/alewife_cmt_f130_idle.toml``).
     - Idle power run of the grade
   * - G5
     - ``make integration-pins`` always reads the base revision's DEF, so
       regenerating the table without a difference says nothing of the
       grade's pins.
     - serious
     - The grade's pin table is generated from its own DEF into a scratch
       file and compared with ``doc/integration_pins.rst``.
     - ``make f130-pin-check``; the comparison in run 023
   * - G6
     - The clock gates are moved to the centre of their registers after
       the scan-enable tree is built, and ``scan_en`` is constant in both
       modes' constraints, so no repair saw the wires to their test
       enables. In the grade's first layout the fitter's gate saw 1.67 ns
       on ``SCE`` from a drive-1 inverter about 1.2 mm away.
     - serious
     - The clock tree stage runs one repair with ``scan_en`` free, and
       drives each gate's test enable from a cell of drive 4 at least.
     - Sign-off's electrical group in both modes (runs 021 and 023)
   * - G7
     - Pad cells in the clock tree add on-chip variation to the paths
       between balanced and padded registers, and could break hold at the
       fast corner or the clock slew target.
     - minor
     - Pads are delay cells and small buffers that each drive one tree
       input, and hold is repaired after the balancing as before;
       ``make clock-slew-check`` fails any clock net over 0.2 ns.
     - Sign-off's slack group at the fast corner; the clock slew check of
       every level (run 023)

Release 1.6 review
------------------

Release 1.6 mends two design faults of release 1.5 and lays every level out
again for them. The changes were read against the interface specification,
the locked bench and the crossing constraints before the layouts were
started. Rows H1 and H2 are the faults, and the rows after them are the
points that the mends themselves raised.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - The final revision's segment scale divided by
       ``15'(14'(u_max - u_min)) + 1``, whose 14-bit cast of a signed
       difference is signed, so a span of 8,192 ticks or more gave the
       divisor ``span + 1 + 16,384``: at a span of 8,192, ``K`` was 42
       instead of 127, the kept hits crowded into segments 0 to 5, and a
       clean track was vetoed (and lost with ``DROP`` set).
     - critical
     - The span is zero-extended before the 1 is added. No other change of
       the veto widens a signed value.
     - The ``veto_span`` case of the final revision, revision 3 and the
       grade, seen to fail on release 1.5's RTL
   * - H2
     - The core reset cleared the core's registers between clock edges.
       The output FIFO's words and write pointer have no reset and load at a
       write edge from the answer buffer, the record registers and the
       write side's state, which sit on different leaves of the reset tree.
       A reset that reached the data before a write edge and the valid flag
       after it stored half a word and stepped the pointer, and the link
       side could see the step before the clear request and send the word.
     - critical
     - Each domain reset is taken at the second clock edge after the pin
       falls, through a synchronizer without a clear, so every register of
       the domain changes only at its clock's edges. ``hit_ready`` and
       ``cand_valid`` keep a reset of their own that falls with the pin.
     - ``make reset-skew-check``, seen to fail on release 1.5's RTL; the
       locked bench's reset cases
   * - H3
     - The same fault on the link side: the read pointer, which has no
       reset and crosses to the core, stepped on ``cand_valid``, which the
       link reset clears between edges.
     - serious
     - The read side steps on a copy of ``cand_valid`` under the link
       domain's reset, and ``cand_valid`` itself drives only its port.
     - Reasoning; no zero-delay simulation can show it. The locked bench's
       link reset cases pass
   * - H4
     - Taking the core's clear request into the domain reset would start
       it two edges late while the release keeps its time, so a reset of
       the minimum 40 ns could end before the read side has answered a
       request that followed a handshake's release.
     - serious
     - The request, and the link side's reset flag, are set by the pair that
       falls with the pin, so the request still leads the release by the
       pin's length and a cycle.
     - The locked bench's ``reset_phase`` and ``reset_both`` cases, which
       reset in each cycle of a transfer between the clocks
   * - H5
     - In the two edges between the pin's fall and the domain's reset the
       core can still take a word that the port no longer offers to accept.
     - minor
     - The domain reset clears every trace of it: its answer needs four
       edges, the banks are cleared after the reset, and the fill count
       starts again, so the word is outside every window.
     - The locked bench's core reset cases, in which every word after the
       reset is checked
   * - H6
     - A synchronizer without a clear holds its power-up state until the
       second clock edge with the pin low, so the domain runs for two edges
       from a random state at power-up.
     - minor
     - Both clocks must run while a reset is asserted, as before, and the
       two edges leave nothing once the reset is taken. The RTL's two
       stages start at 0 in simulation, which cells do not hold, so the
       netlist checks start from unknown or random states.
     - ``make reset-check`` on the placed netlist; sign-off's gate
       simulation
   * - H7
     - The first stage samples the pin on its data pin, and an input with
       no input delay leaves that endpoint without a launch clock, which the
       placement stage's constraint check refuses.
     - minor
     - The reset pins take their clock's port budget, and the 8.0 ns bound
       (7.0 ns in the grade) still replaces the clock's requirement.
     - The placement stage's constraint check; sign-off's constrained group
   * - H8
     - The final revision's ECO hangs each part of its new registers a few
       levels above a peer; since the balancing of release 1.5 that level
       can be a pad's net, a drive-2 buffer for one load (0.518 ns of slew),
       and several parts that reach one clock gate each hung a root on the
       gate (0.235 ns).
     - serious
     - The climb passes through pads, and the parts that reach a gate share
       one root beside it.
     - ``make veto-clock-slew-check`` (run 026)
   * - H9
     - A chain can end on a flop that loads a macro's output in every
       cycle, which reads unknown until the memory is written, so a scan
       output is unknown after the reset.
     - minor
     - No chain ends on a flop whose data pin a macro drives.
     - ``make reset-check`` on the grade's placed netlist (run 026)
   * - H10
     - A clock repeater that the fix stage adds after the balancing delays
       a whole gated branch (0.25 ns for lane 3 of the grade), and registers
       on a net that also feeds a later subtree cannot be padded at the
       net's driver (0.2 ns early), so the grade's skew was 0.456 ns and then
       0.426 ns against its goal of 0.40 ns.
     - serious
     - The clock tree stage lays those repeaters before the balancing, and
       the balancing pads such registers in a group of their own.
     - Sign-off's ``clock_skew_ns`` goal (runs 026 and 027)
