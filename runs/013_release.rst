Run 013: spare cells before placement, ECO timing, revision 3 in metal
======================================================================

Release 1.2 was read as a hand-off to a change of the metal layers, and the
findings are listed in the design review (Release 1.2 review, A1 to A4 and
R3). This run carries their fixes and adds revision 3, made from the final
revision's routed database by a change of the metal layers alone. The
figures come from one build of commit ``17aaea7`` in the working build
folder, stage by stage: the base revision, the final revision's ECO on it,
and revision 3 on the final revision. Each revision then ran sign-off with
``--record``: revision 3 as one whole run, the base and final revisions as
runs of every check but ``drc``, and ``drc`` (the kit's extra rules
included) as runs of their own beside them. The clean-checkout run of all
three with one ``make signoff``, and the release runs, are still to come.

Spare cells before placement
----------------------------

The groups are now fixed on legal sites after the first, wirelength-driven
global placement and before the timing-driven pass (design plan, Spare
cells), so that placement and timing repair work round them, and no later
legalization moves them. Mix and pitches are those of release 1.2. The
lanes now get 23 groups, 131 in all: fixed groups need a free place for the
whole group, and the lane search takes up to eight 30 um steps along each
diagonal, since the mean positions of four lanes lie over a bank.

The base revision was built twice with the same flow and netlist, with the
spares and with ``SKIP_SPARES=1``, and judged by sign-off's slack,
placement and power checks:

.. list-table::
   :header-rows: 1

   * - Base revision
     - Release 1.2, with spares
     - Without spares
     - With spares (fixed before placement)
   * - Setup, func, slow (ns)
     - +1.388, fitter multiplier
     - +1.470, hit store read data
     - +1.701, ``hit_valid`` into ``u_ingress.word_data``
   * - Hold, fast (ns)
     - +0.101
     - +0.103
     - +0.091, spare flop into a scan input
   * - Setup, shift, slow (ns)
     - +1.683
     - +1.825
     - +2.116
   * - Placed cells
     - 54,648
     - 53,032
     - 55,002
   * - Core utilization
     - 43.1%
     - 42.6%
     - 43.0%
   * - Power, workload (mW)
     - 83.9
     - 82.5
     - 83.6

The spares no longer cost setup. The two builds differ by 0.23 ns the other
way, which is the spread between placements rather than an effect of the
spares: the build without them is limited by the hit store's read path
(clock to output of the macro, no logic), whose slack follows the macro's
clock arrival, and the build with them by an input port path through two
hold delay cells, with the fitter multiplier at +1.755 ns. The same
comparison on the flow before the data transition limit gave +1.898 ns
without and +1.859 ns with spares. The picture shows the groups (yellow)
as whole rectangles on their grids, with the placed cells round them.

.. image:: images/alewife_cmt_region.png
   :width: 400

Data transition limit
---------------------

A kit's transition limit is the edge of its tables and no design target.
Both modes' constraints now set ``set_max_transition 1.25`` on the design,
just inside the finer part of the slow corner's tables (indices 0.641,
1.263 and 2.507 ns), and every configuration holds it as ``max_slew_ns``,
so sign-off's electrical check judges it (design plan, Data transition).
The worst data pins at the slow corner:

.. list-table::
   :header-rows: 1

   * - Revision
     - Worst data transition (ns, limit 1.25)
   * - Base
     - 1.160, ``remap9739/C``
   * - Final
     - 1.201, ``u_broadcast.bc_data[100]/D``
   * - Revision 3
     - 1.201, ``u_broadcast.bc_data[100]/D`` (as the final revision)

The fix stage now frees any routed net over the limit for repair, beside
the nets at macro pins, and first puts a ``sg13g2_buf_8`` beside the
driver of such a net. Without that, one start cell of the final revision
beside the fitter region's fence drove 480 um round the fence to a repair
buffer at the far end (no room for it on the way) and slewed 1.5 ns after
two rounds. Four nets were so buffered in the final revision.

The ECO's patch timing
----------------------

The ECO places the patch's cones with the timing-driven placer (the start's
cells locked) and repairs setup on the patch up to 1.4 ns, the base
revision's own slack; only the patch's cells and nets may change. The fix
stage repairs the patch's setup again on the routed wires, since placement
estimates read its long nets short: the first trial lost 0.29 ns from
placement to routing on ``u_fitter.u_pass.distance``. The ECO's repair
resized 2,148 cells and inserted 667 buffers for setup; the fix stage's
first round resized 16 patch cells and inserted 474 buffers more. The
frozen check counts 13,379 cells added, 5,777 removed, 0 moved and 0
resized, and 23,111 nets rerouted. Two more faults turned up on
the way and are fixed: the fix stage's repair strung buffers on the ECO's
reset trees (now kept out of it), and the fix stage upsized a start clock
buffer, which legalization then moved (cells_moved 1 at sign-off); an ECO's
start cell now grows only where it fits in place.

.. list-table::
   :header-rows: 1

   * - Final revision
     - Release 1.1
     - Release 1.2
     - Run 013
   * - Setup, func, slow (ns)
     - +1.181
     - +0.638
     - +1.607
   * - Worst setup path
     -
     - queue count into ``queue_veto_ratio``
     - the fitter pass's ``sum_uw`` adder, start logic (40 stages)

Reset tree of the new registers
-------------------------------

The ECO builds the new registers' reset as a tree: halving by place into
parts of at most eight registers and 400 um, a ``sg13g2_buf_4`` a part,
level by level, up to one ``sg13g2_buf_8`` beside the driver of the start's
reset tree after the synchronizer's test mux, where it is entered. For the
718 new registers that is 128, 17 and 7 buffers and the top one. The
figures below come from ``report_checks`` through the tree's buffers on the
final revision's fix database with its extracted parasitics (slow corner),
in each mode's constraints:

.. list-table::
   :header-rows: 1

   * - Mode
     - Stages after the mux
     - Mux output to register (ns)
     - Worst recovery of a new register (ns)
   * - func, from the synchronizer
     - 4
     - 2.05
     - +5.262 (``u_fitter.scan_go``)
   * - shift, from ``core_rst_n``
     - 4
     - 2.27
     - +4.648 (``u_fitter.u_segments.sums[3][10]``)

Release 1.2 reached the new registers through about thirty repair buffers.
Sign-off's worst recovery is now a start register of the base revision's own
reset tree, +2.117 ns in func mode (``u_fitter.intercept[30]``, 31 stages from the synchronizer) and +2.010 ns from ``core_rst_n`` in shift mode.

Mutant 101
----------

``make proof-mutant101`` runs the proof that the final revision's mutant 101
equals the design: SymbiYosys (smtbmc with z3) on the final revision's
``cmt_fitter``, with a bound shadow register that clears ``exceeded`` in
every idle cycle as the mutant does, proves by k-induction at depth 3 that
the shadow equals ``exceeded`` whenever the fitter is not idle, that
``rec_data[1]`` equals it while ``rec_valid`` is high, and that ``accept``
and ``vetoed`` equal the mutant's. The same property on a wrong shadow, set
in idle instead of cleared, must fail: the prover refutes it in the base
case at step 2 (``shadow_equal``), and the target passes only then. It fails
if a prover is missing. Both tasks take about 2 s.

Revision 3
----------

Revision 3's RTL gives the ``FIT_REJECTS`` enable ``!vetoed``; its bench
(patched on the final revision's) passes with 16 of 16 runs, and fails
against the revision 2 model, in every case at ``ID`` and in
``veto_counters`` at eleven ``FIT_REJECTS`` reads. The layout stage
(``flow/metal_eco.tcl``) found one load of ``accept``'s tree whose logic
reaches only the counter (``eco_3209/A``, on the buffered net ``net11430``)
and wired the spare mux nearest to it:

.. list-table::
   :header-rows: 1

   * - Spare cell
     - Place (um)
     - Use
   * - ``spare_65_7_sg13g2_mux2_1``
     - 1075.68, 1149.12 (fitter region)
     - ``u_fitter.accept_or_vetoed = vetoed ? 1 : accept`` into ``eco_3209/A``
   * - ``spare_65_tie_high``
     - 1073.76, 1152.90
     - the mux's high input (now two loads)
   * - ``spare_64_tie_high``
     - 973.92, 1152.90
     - revision bit 0, in place of its tie-low (now two loads)

Seven nets lost their wires; six were routed again (``scripts/route_lengths.py``
on the two final DEFs, um):

.. list-table::
   :header-rows: 1

   * - Net
     - Metal2
     - Metal3
     - Metal4
     - Metal5
     - Total, before
   * - ``net11430`` (accept's buffered net)
     - 36.5
     - 50.8
     - 100.0
     - 61.3
     - 248.6 (348.5)
   * - ``eco_q_570_Q`` (``vetoed``)
     - 6.1
     - 106.8
     - 24.8
     - 0
     - 137.6 (71.0)
   * - ``u_fitter.accept_or_vetoed`` (new)
     - 0.4
     - 0.1
     - 9.2
     - 112.3
     - 122.0 (0)
   * - ``spare_65_high``
     - 5.0
     - 14.4
     - 0
     - 0
     - 19.4 (11.9)
   * - ``spare_65_low_2``
     - 4.4
     - 26.8
     - 0
     - 0
     - 31.2 (35.0)
   * - ``spare_64_high``
     - 2.1
     - 26.4
     - 23.5
     - 97.3
     - 149.3 (11.9)

The revision bit's old net (``eco_9580_L_LO``, 6 um on Metal2) lost its
load and its wire, and keeps only its tie-low's output. The first sign-off
of revision 3 had removed that net and left the tie-low with every pin
open: its frozen check then counted one cell removed (goal 0), although the
base layers were unchanged, because a cell with no connection drops out of
the netlist that it compares. Revision 3's frozen check: 0 cells added, removed, moved or resized, base layers, outline, pins, pin order and ports unchanged, 7 nets rerouted. No antenna violation
was found, so no layer change was needed. The changed paths at both
corners (``build/r3/route/changed_paths.rpt``, flow timing):

.. list-table::
   :header-rows: 1

   * - Path
     - Setup slow
     - Hold slow
     - Setup fast
     - Hold fast
   * - Through the mux into ``fit_rejects``
     - +2.78 (from ``accept``)
     - +1.31 (from ``vetoed``)
     - +6.21
     - +0.48
   * - Any path from ``vetoed``
     - +3.18 (into ``fit_rejects``)
     - +0.67 (a scan input)
     - +6.31
     - +0.23

.. image:: images/alewife_cmt_r3_region.png
   :width: 400

The used spares are drawn in cyan, larger than the others.

Verdicts
--------

Each revision's checks, as run in this build:

.. list-table::
   :header-rows: 1

   * - Revision
     - Runs
     - Result
   * - Base
     - every check but ``drc`` with ``--record``; ``drc`` alone (862 rules,
       the extra rules included)
     - ``SIGNOFF PARTIAL alewife_cmt: 28 passed; not applicable: frozen,
       rebuilt, levels, faults, record; not run: drc``; ``drc`` PASS, 0
       markers
   * - Final
     - the same
     - ``SIGNOFF PARTIAL alewife_cmt_veto: 29 passed; not applicable:
       rebuilt, levels, faults, record; not run: drc``; ``drc`` PASS, 0
       markers
   * - Revision 3
     - one whole run with ``--record``
     - ``SIGNOFF PASS alewife_cmt_r3: 30 passed; not applicable: rebuilt,
       levels, faults, record`` (79 minutes)

Before their last runs, the final revision failed its goal of 0 cells moved
(a start clock buffer upsized and moved by the fix stage) and revision 3
its goal of 0 cells removed (the tie-low with every pin open); both are
fixed as above. ``.ci/run`` on a clean clone of ``8103d50`` with an empty
HOME gave ``11 passed, 0 failed`` in 28 minutes, the revision 3 bench
included; the commits after it change the metal-only stage and documents.

Not run or still open
---------------------

- Release 1.3 is not signed off: the clean-checkout ``make signoff`` of the
  three revisions with the extra DRC rules and the ``--release`` runs have
  not run. The checks ran in parts on one build, as above.
- The final revision's fix stage leaves ``clknet_7_54__f_core_clk`` at
  0.214 ns of slew at the slow corner, against the flow's 0.2 ns target: the
  ECO hangs a subtree on it and its driver has no room to grow in place.
  Sign-off's clock slew is 115.9 ps at typical (limit 150).
- The spares' effect on setup is within the spread between placements, so
  the without and with figures differ by more than the spares explain.
- The base revision's own reset tree is still a chain of about thirty
  repair buffers from the synchronizer (worst recovery +2.239 ns in the
  base revision, func mode); the new registers enter it at its top.
- 131 spare groups where release 1.2 had 128, for the reason above.
- The reset tree's figures are the flow's, from ``report_checks`` on the fix
  database; sign-off's reports list only its worst recovery paths.
- Not run: the kit's density rules.

Run 014 is the clean-checkout run and the release runs of this design and
flow.
