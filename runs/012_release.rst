Run 012: release 1.2, spare cells, parasitics as sign-off extracts
===================================================================

Release 1.1 was read as a hand-off, and the findings are listed in the design
review (Release 1.1 review, H1 to H9). This run carries their fixes and signs
off both revisions from a clean checkout. The design and flow are those of
commit ``e230e37``.

Parasitics
----------

The flow's timing did not match sign-off's, and release 1.1's fix stage
covered the gap with margins. Two causes were found by reading sign-off's
extraction script and SPEF files against the flow's:

- The flow platform's RC script sets Via1 to Via4 to 2 ohm a cut and the top
  vias to a tenth of their value, where the technology LEF, which sign-off
  uses, gives 20, 4 and 2.2 ohm (Cont 22 ohm). The script also writes those
  values into the database's cut layers, which the flow's extraction then
  read.
- Sign-off writes one SPEF a corner, the capacitance scaled by 1.12 at the
  slow corner and 0.88 at the fast one (``*C_UNIT`` in its SPEF headers);
  the flow read one unscaled SPEF for both.

The layer RC and the rules file were the same as sign-off's. The flow now sets
the cut layers back to the LEF's values after the RC script, in every stage,
and each routed stage extracts once and reads a SPEF a corner scaled as
sign-off scales it. The fix stage runs on both revisions, in two rounds
(design plan, Parasitics and the fix stage), with no margin: 0.45 ns of slew,
15% of capacitance and 0.15 ns of extra hold uncertainty are gone.

The correlation tables compare the flow's timing of each signed-off layout
with sign-off's, at sign-off's 20 worst setup endpoints of the functional
mode (slow corner) and 20 worst hold endpoints (fast corner), at its worst
slew and capacitance pins, and the clock arrival at every register.
``make correlation`` (and ``make veto-correlation``) writes them after a
sign-off run; the files are ``runs/correlation/*.tsv``. A negative gap is a
flow slack below sign-off's.

.. list-table::
   :header-rows: 1

   * - Layout
     - Setup, 20 worst (ns)
     - Hold, 20 worst (ns)
     - Clock arrival, slow / fast (ns)
     - Worst slew pin (ns)
     - Worst capacitance pin (fF)
   * - Base, release 1.1
     - -0.239 mean, -0.365 largest
     - +0.014 mean, +0.032 largest
     - -0.027 / -0.110
     - 0.321 sign-off, 0.200 flow (``g_lane[4].u_lane.u_bank.u_macro/A_MEN``)
     - 43.8 sign-off, 39.6 flow (``u_hit_store.u_ram.u_macro/A_DOUT[9]``)
   * - Base, release 1.2
     - -0.356 mean, -0.455 largest
     - -0.022 mean, -0.027 largest
     - +0.126 / -0.054
     - 0.398 sign-off, 0.406 flow (``u_hit_store.u_ram.u_macro/A_DIN[4]``)
     - 43.4 sign-off, 43.0 flow (``u_hit_store.u_ram.u_macro/A_DOUT[9]``)
   * - Final, release 1.1
     - -0.132 mean, -0.265 largest
     - +0.137 mean, +0.143 largest
     - -0.042 / -0.122
     - 0.335 sign-off, 0.190 flow (``g_lane[3].u_lane.u_bank.u_macro/B_BM[13]``)
     - 46.4 sign-off, 41.8 flow (``u_hit_store.u_ram.u_macro/A_DOUT[9]``)
   * - Final, release 1.2
     - -0.270 mean, -0.397 largest
     - -0.018 mean, -0.026 largest
     - +0.128 / -0.057
     - 2.289 sign-off, 2.296 flow (``remap13373/B1``)
     - 54.0 sign-off, 53.0 flow (``u_hit_store.u_ram.u_macro/A_DOUT[10]``)

Before, the flow was up to 0.14 ns optimistic on the final revision's hold
endpoints, all new registers of the ECO on its new clock subtrees, and read 43% less
slew than sign-off at the worst slew pin. After, slew and capacitance agree
within 2%, and hold lies 18 to 27 ps below sign-off's, on the safe side. The
setup gap of about 0.3 ns, pessimistic, is the router's: it applies the 5%
derates to the clock path common to launch and capture, which sign-off
removes, and its clock arrivals carry the derate (about +0.13 ns late at
the slow corner, -0.06 ns early at the fast one) where sign-off's listed
arrivals do not.

Spare cells
-----------

The base layout gets 128 groups of fifteen spare cells (design plan, Spare
cells): 1,920 cells of 26,940 um2, 60 groups in the fitter region. The ECO
keeps them in place (0 cells moved). Their flops are on the core chains, so the
chains are 1,251 and 1,252 flops long in the base revision. The effect on the
base revision, against the same flow without the spares
(``flow/spares.tcl`` left out, a scratch build of this commit):

.. list-table::
   :header-rows: 1

   * - Base revision
     - Without spares
     - With spares
   * - Setup, func, slow (ns)
     - +1.898
     - +1.388
   * - Hold, func, fast (ns)
     - +0.104
     - +0.101
   * - Placed cells
     - 52,555
     - 54,648
   * - Cell area (um2)
     - 962,037
     - 998,778
   * - Utilization of the core (sign-off)
     - 42.3%
     - 43.1%
   * - Power on the workload run (mW)
     - 82.4 (clock 16.8)
     - 83.9 (clock 17.7)

Both builds' worst setup path is the fitter multiplier's, from
``multiplier`` into ``product[45]``, 40 stages. With the spares its data
path takes 6.72 ns against 6.12 ns, while its clock arrivals move by less
than 0.06 ns. The spares enter after the timing-driven global placement,
and legalizing them moved placed cells by up to 14 um (a trial on the placed
database). That the groups in the fitter region (100 um apart, about 35 um
wide) spread the multiplier's cone this way is the likely cause; it was not
traced cell by cell. The slack stays positive; adding the groups as fixed
cells before the timing-driven placement, so that it places the logic around
them, is the next step.

.. image:: images/alewife_cmt_region.png
   :width: 320

The picture shows the base revision's placement, with the fitter region's
members in red and the spare cells in yellow, drawn 8 um larger than they
are.

Clock slew
----------

The fitter's clock gate drove its tree's root buffer 240 um away at 0.29 ns,
because the tree builder keeps its buffers out of the exclusive region; each
gate's root buffer now stands beside its gate, and the fitter gate's output
slews 0.14 ns at the slow corner, as the lanes' gates do. With the cut resistance
corrected, the ECO's clock trees showed nets of 1.5 mm slewing 0.30 ns: one
tree served all the new registers of a clock source, across the die. The
ECO now gives each part of at most 400 um a tree of its own, and the fix
stage adds repeaters on any clock net still over 0.2 ns. The fix stage's
reports list no clock net over the flow's 0.2 ns target in either revision.

Revision byte, spare ties and the final revision
------------------------------------------------

The final revision reports revision 2 in ``ID``. The patch adds
``cmt_revision``, one tie cell a bit; synthesis keeps them (dont_touch) and
the ECO copies them with their names and marks them dont_touch. The
``readback`` and ``reset_both`` cases of each revision compare every ``ID``
answer with the specification's value; with the model left at revision 1,
the final revision's bench failed (``expected 7f00000000000106, seen
7f00000000000206``), and with 2 it passes. The veto's synthesized netlist
has 48,497 cells, 53 fewer than release 1.1's, because the read logic no
longer folds the revision constant in the same way.

Extra DRC rules
---------------

Every ordinary sign-off run now includes the kit's extra rules. On release
1.1's layouts, both configurations' DRC with the extra rules passed with no
marker (862 rules, 51 minutes for the base revision on one core). The results
on this run's layouts are in the verdicts below.

RTL comparison and 1-bit unpacked arrays
----------------------------------------

Release 1.1 had declared the queue's DROP copies as a packed vector because
the sign-off command's RTL comparison failed them as a 1-bit unpacked array.
A 24-line module reproduces it: an eight-entry array ``logic entry_flag [8]``
shifted toward entry 0 and read there, beside a multiplier that leaves some
points of the comparison undecided. Synthesis, the equivalence tool (register
by register, exit 0), the simulator and Verilator (20,000 random cycles, RTL
and netlist equal) all agree. The comparison's RTL reader stores element i at
bit N-1-i of a vector and then pairs registers by name, so it compares the
netlist's ``entry_flag[i]`` with the RTL's element N-1-i, and failed eight
registers and the output. Arrays of 3 to 6 entries and packed or ``[N-1:0]``
arrays passed; multi-bit arrays are named ``x[i][b]`` by synthesis and were
not affected. The design's one remaining 1-bit unpacked array,
``pending_marker`` (3 entries), passes. The fault is the comparison's alone;
the design keeps the packed vector. The case was run in a scratch folder
and is not part of the repository.

Mutant 101 of the final revision
--------------------------------

The mutation check's control draw holds ``take`` at 1 as the condition of
``if (take)`` in the logic of ``u_fitter.exceeded``, so the mutant clears
``exceeded`` in every idle cycle of the fitter instead of only at a take.
No input tells it from the design, by this argument. ``exceeded`` is read in
two places only: in ``DIV_RESIDUAL``, to decide ``accept`` and ``vetoed``,
and as bit 1 of ``rec_data``, which the output link stores only while
``rec_valid`` is high, and ``rec_valid`` is high only in ``HOLD``. The
fitter's clock enable does not depend on ``exceeded``. Both copies leave
``IDLE`` only at a take, and both clear ``exceeded`` there. So every other
register is equal in the two, and ``exceeded`` is equal whenever the state is
not ``IDLE``, which holds after reset and at every edge. The two differ only
in ``rec_data[1]`` while idle with ``rec_valid`` low, which no port shows. The
invariant was proved by induction (SymbiYosys, depth 2, 2 s) on a copy of the
fitter with a shadow register that follows the mutant's rule, run outside the
repository; a wrong shadow failed the base case, as it should. The design,
the bench and the draw are unchanged. The final revision's draw has four
survivors: 101, and 18, 22 and 91, which are the statements of the base
revision's three survivors (the resets of ``span`` and ``lookup_valid`` and
the pass-3 sum), reasoned in run 007.

Worst paths
-----------

The lines come from sign-off's timing reports of this run
(``build/signoff/timing/MODE/CORNER/setup.rpt``, ``hold.rpt`` and
``sta.tsv``), summarised by ``scripts/worst_paths.py``: slack, startpoint and
endpoint, the number of stages, and the three largest stage delays of the
data path.

Base revision, func mode, setup at the slow corner (core_clk)::

  +1.388  u_fitter.u_multiplier.multiplier[1] -> u_fitter.u_multiplier.product[45]  (39 stages; largest 0.458 multiplier[1]/Q, 0.247 _46187_ a21o_2, 0.238 _46136_ a21o_2)
  +1.506  u_fitter.u_multiplier.multiplier[1] -> u_fitter.u_multiplier.product[44]  (38 stages; the same cone)
  +1.564  u_fitter.u_pass.sum_uu[0] -> u_fitter.u_pass.sum_uu[31]  (43 stages; largest 0.441 sum_uu[0]/Q, 0.221 _49245_ a21o_1, 0.220 _49324_ o21ai_1)
  +1.573  u_fitter.u_pass.sum_uu[0] -> u_fitter.u_pass.sum_uu[34]  (43 stages; the same cone)
  +1.577  u_fitter.u_pass.wire5[3] -> u_fitter.u_pass.wire_u[22]  (31 stages; largest 0.454 wire5[3]/Q, 0.450 _51877_ a21oi_1, 0.360 fanout7370 buf_1)

Base revision, func mode, hold at the fast corner::

  +0.101  g_lane[0].u_lane.access_sin[11] -> g_lane[1].u_lane.access_address[0]/SCD  (scan path, 0.135 clock-to-output)
  +0.103  g_lane[0].u_lane.read_sin[14] -> g_lane[1].u_lane.read_address[0]/SCD
  +0.107  g_lane[0].u_lane.read_sin[8] -> g_lane[1].u_lane.read_address[2]/SCD
  +0.108  spare_123_flop -> g_lane[4].u_lane.product_wire[6]/SCD
  +0.108  u_peak_queue.queue_angle[2][1] -> g_lane[2].u_lane.write_sin[3]/SCD

Base revision, shift mode: the worst check is recovery at the slow corner,
+1.683 ns, from ``core_rst_n`` (the synchronizer is bypassed in test mode)
to ``u_fitter.u_reader.buffer[0][20]/RESET_B``; the worst setup path on
core_clk has +20.46 ns, from ``hit_valid``. Hold is the func mode's, +0.101
ns on the same scan path.

The setup paths are the fitter's arithmetic: the multiplier's
carry chain and the pass's wide sums, about 40 gates of 0.15 to 0.25 ns.
They lost 0.51 ns to the spares' legalization (see Spare cells). The hold
paths are scan connections between neighbouring chain flops, a clock-to-output
and a short wire, meeting by the hold repair's margin. Next would be the
spares placed before the timing-driven placement; nothing is needed for hold.

Final revision, func mode, setup at the slow corner (core_clk)::

  +0.638  u_peak_queue.count[2] -> u_peak_queue.queue_veto_ratio[1][3]  (19 stages; largest 0.911 fanout12424 buf_1, 0.870 eco_2715 inv_1, 0.731 remap13285 nor2b_2)
  +0.670  u_fitter.u_reader.hit_tick[3] -> u_fitter.u_pass.distance[19]  (30 stages; largest 0.556 hit_tick[3]/Q, 0.511 eco_5932 xor2_1, 0.407 eco_5937 nand2_1)
  +0.685  u_fitter.u_reader.hit_tick[3] -> u_fitter.u_pass.distance[20]  (30 stages; the same cone)
  +0.841  u_fitter.u_reader.hit_tick[3] -> u_fitter.u_pass.distance[18]  (29 stages; the same cone)
  +0.885  u_peak_queue.count[2] -> u_peak_queue.queue_veto_ratio[1][4]  (17 stages; largest 0.911 fanout12424 buf_1, 0.879 max_cap12632 buf_1, 0.870 eco_2715 inv_1)

Final revision, func mode, hold at the fast corner::

  +0.057  u_fitter.u_pass.charge3[8] -> u_fitter.u_pass.charge4[6]/SCD  (scan path, 0.147 clock-to-output)
  +0.064  spare_68_flop -> u_fitter.u_pass.sum_e[6]/SCD
  +0.072  spare_64_flop -> u_fitter.u_pass.sum_e[32]/SCD
  +0.074  spare_60_flop -> u_fitter.u_divider.remainder[24]/SCD
  +0.078  spare_65_flop -> u_fitter.determinant[11]/SCD

Final revision, shift mode: the worst check is recovery at the slow corner,
+0.799 ns, from ``core_rst_n`` to the new
``u_peak_queue.queue_veto_ratio[0][6]/RESET_B``, through the chain of repair
buffers on the new registers' reset subtree; the worst setup path on
core_clk has +20.42 ns, from ``hit_valid``. Hold is +0.056 ns on the func
mode's scan path.

The final revision's setup is limited by the ECO's patch, not by the base
logic. The worst path goes from the queue's entry count into the enables of
the new ``queue_veto_ratio`` copies through drive-1 cells of the patch that
each take about 0.9 ns on long wires: the patch copies the new netlist's
cone with its sizes, the new cells are placed at the mean of their
neighbours, and repair fixes only limit violations. One of these nets,
``eco_2716_Y``, runs 890 um from a drive-1 ``a22oi`` and reaches 2.29 ns of
transition against its pin's 2.51 ns limit. The next paths are the new
``distance`` arithmetic of the pass, from the reader's ``hit_tick``. Next
would be setup repair on the patch's nets in the ECO stage (upsizing, with
the start's cells locked) and placing the patch's cones by their timing.
The hold paths are scan connections in the fitter region, several from the
spare flops there to their chain neighbours, and meet by the hold repair's
margin.


Verdicts
--------

A fresh clone of commit ``e230e37``, beside the working checkout and with an
empty ``build/``, built both revisions from the sources with one
``make signoff`` (139 minutes, most of it the extra DRC rules: 46 and 56
minutes on one core). Before each sign-off it ran the own checks on the
routed layout: scan shift through all eight chains (1,251 to 1,252 and 89
flops in the base revision, 1,354 to 1,355 and 89 in the final revision),
the four-state reset run, the TopMetal2 check and the floorplan check of the
final DEF and GDS (0 shapes past the notch edges). Verdicts::

  SIGNOFF PASS alewife_cmt: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS alewife_cmt_veto: 31 passed; not applicable: rebuilt, levels, faults

  PASS  drc          3 of 3 items passed, 2755 s     (base: 862 rules, main and extra, 0 markers)
  PASS  drc          3 of 3 items passed, 3378 s     (final: 862 rules, 0 markers)

The sign-off command then ran with ``--release`` on each configuration in
the same clone (17 and 21 minutes); a release of over 10,000 cells leaves
the extra rules out, as its note says::

  SIGNOFF PASS alewife_cmt: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS alewife_cmt_veto: 31 passed; not applicable: rebuilt, levels, faults
          note: the kit's extra rules were not run: this is a release of over 10,000 cells

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, 1.1 (run 011)
     - Base, 1.2
     - Final, 1.1 (run 011)
     - Final, 1.2
   * - Setup, func, slow (ns)
     - +1.795
     - +1.388
     - +1.181
     - +0.638
   * - Hold, func, fast (ns)
     - +0.098
     - +0.101
     - +0.019
     - +0.056
   * - Shift, slow: recovery from ``core_rst_n`` (ns)
     - +1.914
     - +1.683
     - +1.021
     - +0.799
   * - Synthesized cells
     - 44,881
     - 44,881
     - 48,550
     - 48,497
   * - Placed cells
     - 52,255
     - 54,648
     - 59,552
     - 61,545
   * - Cell area (um2)
     - 958,613
     - 998,778
     - 1,067,219
     - 1,107,189
   * - Fitter region
     - 40.1%
     - 42.1%
     - 54.4%
     - 55.9%
   * - Power on the workload run (mW)
     - 82.0
     - 83.9
     - 85.3
     - 88.4
   * - Static IR drop
     - 0.105%
     - 0.117%
     - 0.106%
     - 0.133%
   * - Clock slew at the registers, typical (ps)
     -
     - 71.9
     -
     - 85.3
   * - Coverage, lines / branches
     - 99.2% / 96.7%
     - 99.2% / 96.7%
     - 99.3% / 97.1%
     - 99.3% / 97.1%
   * - Mutants, all / control
     - 28 of 30 / 19 of 20
     - 28 of 30 / 19 of 20
     - 28 of 30 / 18 of 20
     - 28 of 30 / 18 of 20

The final revision's ECO, by the frozen check against the base revision's
final DEF: outline, pins, pin order and ports unchanged; 12,647 cells added,
5,750 removed, 0 moved, 0 resized; 22,288 nets rerouted. The final
revision's hold rests on no margin of its own; its setup fell by 0.54 ns,
on the patch's drive-1 cells (see Worst paths). A check run of ``.ci/run``
in a clean clone of commit ``e230e37`` with an empty ``HOME`` ended ``10
passed, 0 failed`` in 17 minutes.

Not run, or open
----------------

- The kit's density rules were not run; metal fill is left to the chip.
- The final revision's setup slack (+0.638 ns) and the net ``eco_2716_Y``
  (2.29 ns of transition against 2.51 ns) come from the ECO placing and
  sizing its patch without setup repair.
- The spares cost the base revision 0.51 ns of setup on the fitter
  multiplier; they are added after the timing-driven placement.
- The reset subtree of the final revision's new registers runs through about
  thirty repair buffers.
- The RTL comparison's fault with 1-bit unpacked arrays is the sign-off
  command's; the design avoids it. The case and the mutant 101 proof were run
  in a scratch folder, not kept in the repository.
- The previous runs' clock-slew figure at the registers was not recorded in
  their tables.
