Run 010: the final revision as an ECO on the base revision's routed database
============================================================================

Release 1.0 placed and routed the final revision again on the base
floorplan (run 009) and kept the ECO as an alternative that had failed its
checks twice (run 008). This run finds the causes of those failures, makes
the ECO the final revision's layout (``make veto-route``; ``VETO_LAYOUT=full``
still lays it out again) and records its sign-off.

Causes and fixes
----------------

Partial parasitics (2,110 nets in run 008)
  The ECO created its new registers under the names of the new netlist, with
  bare brackets (``u_fitter.u_segments.sums[2][9]$_DFFE_PP0P_``), while the
  netlist reader that built the start database keeps brackets inside a name
  escaped (``u_hit_store.rd_data\[10\]$_DFF_PP0_``). The parasitics that
  sign-off writes name the instances escaped, the timer then found no
  instance of that name (STA-1648, "instance ... not found") and every net at
  a new register, the new clock leaves included, counted as partly
  annotated. The ECO now escapes the names that it creates; the parasitics
  check passes.

Hit-store outputs over 64 fF (two in run 008)
  The final revision reads hit-store bits that the base revision leaves
  unread, so 18 new read registers sample macro outputs. They were not
  region members, the region fills the space in front of the pins, and the
  placer drew them toward their loads, up to 210 um from the pin. Such new
  cells now join the region, and a new register that samples a macro output
  starts a halo under its pin (``rd_data[5]`` moved from 210 um to 2 um
  across). Sign-off's slow corner takes the extracted capacitance times 1.12,
  so the fix stage now also frees the nets at macro outputs and repairs
  capacitance with a 15% margin; it added no buffer for capacitance in this
  run.

Clock slew of the new subtrees
  A third layout passed every check that run 008 had failed but missed the
  clock slew limit at the typical corner (181.86 ps against 150 ps, 17 pins):
  the tree builder places its buffers only where rows have room for cells of
  no group, so a leaf that drove four registers in the region's vertical box
  stood at (1544.6, 827.8), 700 um away. Making the region inclusive around
  the tree builder did not bring its buffers inside. The ECO now moves each
  new tree buffer to the mean of its sinks, leaves first and then each level
  above, and the 255 that then lie inside the region's boxes join it before
  legalization.

Hold into the new registers
  That layout then missed hold at the fast corner by -0.048 ns on 11
  endpoints, all captured by registers on the new subtrees
  (``u_hit_store.rd_data[56]`` to ``u_fitter.u_reader.buffer[1][56]``). The
  router's timing of the same path gave +0.09 ns: sign-off times each stage
  of the new subtrees 20 to 50 ps slower (capture clock 1.236 ns against
  1.07 ns), with the nets' capacitance within 3% of the router's. The cause
  of that gap was not found. The fix stage now gives the 718 registers of
  the new subtrees 0.15 ns more hold uncertainty and repairs hold on every
  net; it inserted 56 hold buffers.

DROP registers in the RTL comparison
  Release 1.0 listed nine registers under ``[[retimed]]`` because sign-off's
  RTL comparison found their next states different. They were the queue's
  DROP copies, declared as a 1-bit unpacked array (``logic
  queue_veto_drop [DEPTH]``), and the fitter's copy of the head entry. The
  synthesized netlist reads ``queue_veto_drop[0]`` at the head, as the RTL
  says. With the array declared packed (``logic [DEPTH-1:0]
  queue_veto_drop``), the same function, the RTL comparison proves every
  register, and ``[[retimed]]`` is gone. Yosys's SystemVerilog reader stores
  element 0 of a 1-bit unpacked array at the vector's top bit (seen on a
  four-element example), which would pair element i with element 7 - i by
  name; the base revision's 1-bit unpacked array ``pending_marker`` passes
  the same comparison, so that explanation is not established.

Stages
------

``make veto-route`` runs the ECO (``flow/eco.tcl``) on the base revision's
routed database; ``make veto-final`` runs the fix stage (``flow/fix.tcl``)
and streams the GDS. Figures of the stages in this run (logs in
``build/veto/eco/eco.log`` and ``build/veto/fix/fix.log``):

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Netlist patch
     - 802 register inputs changed, 718 registers added, 10,029 cells copied
       from the final netlist (8,982 into the region); 653 register inputs
       differ on random values, 149 more are unequal or undecided for the
       solver, the rest of the 17,584 in the changed units are proved equal
   * - Dead logic
     - 5,349 cells removed
   * - Placement
     - 18 new cells at the hit store's pins join the region, 18 new read
       registers start under their pins; the start's cells are locked
   * - Clock and reset
     - three clock subtrees (587, 121 and 10 registers) and one reset
       subtree; 255 tree buffers moved to their sinks join the region
   * - Scan
     - 102 or 103 new registers in front of a register of each core chain;
       chains of 1,336, 1,336, 1,336, 1,336, 1,335, 1,336, 1,336 and 89 flops
   * - Repair
     - 1,513 buffers in 833 nets on the patch's nets alone
   * - Routing
     - the nets whose pins changed are routed again; the router's last
       violations are the 67 zero-width shorts of the ``cand_`` pins against
       the notch obstruction, as in the base revision
   * - Fix stage
     - 841 nets at macro pins free; no buffer for slew or capacitance; 56
       hold buffers for the 718 registers of the new subtrees

Sign-off
--------

``make signoff-veto SIGNOFF_FLAGS=--record`` at commit ``942a6f8``, after the
own checks on the routed layout (scan shift through all eight chains, the
four-state reset run on the RTL and the routed netlist, TopMetal2 and the
floorplan check of the final DEF and GDS)::

  PASS  equiv        6 of 6 items passed, 262 s
  PASS  frozen       4 of 4 items passed, 422 s
  PASS  rtl          7 of 7 items passed, 1072 s
  PASS  lvs          11 of 11 items passed, 1221 s
  PASS  drc          3 of 3 items passed, 1344 s
  PASS  goals        3 of 3 items passed, 0 s
  N/A   record       14 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS alewife_cmt_veto: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen check compares the final DEF with the base revision's: outline,
pin shapes, pin order and ports have 0 changes. Its figures give the ECO's
size: 12,646 cells added (patch, clock, repair, hold and fill cells), 5,349
removed, 0 moved, 0 resized, 21,974 nets rerouted. ``cells_moved`` at most 0
is the final revision's goal in its configuration.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before: base revision (run 009)
     - After: final revision, ECO
   * - Setup, func, slow / typ / fast (ns)
     - +1.795 / +3.423 / +3.968
     - +1.181 / +3.382 / +3.938
   * - Hold, func, slow / typ / fast (ns)
     - +0.346 / +0.188 / +0.098
     - +0.343 / +0.148 / +0.019
   * - Setup, shift, slow (ns)
     - +2.669
     - +2.502
   * - Recovery, shift, slow (ns): the reset pin in test mode
     - +1.914
     - +1.021
   * - Placed cells
     - 52,255
     - 59,552
   * - Cell area (um2)
     - 958,613
     - 1,067,219
   * - Fitter region
     - 40.1% of 642,842 um2
     - 54.4% (20,920 members of 349,912 um2)
   * - Wire length (um)
     - 3,313,890
     - 3,877,254
   * - Power, workload (mW)
     - 82.0
     - 85.3, veto on
   * - Static IR drop, VDD
     - 0.106%
     - 0.106% (1.27 mV)
   * - Coverage, lines / branches
     - 99.2% / 96.7%
     - 99.3% / 97.1%
   * - Mutants, all / control
     - 28 of 30 / 19 of 20
     - 28 of 30 / 18 of 20

The worst hold slack, +0.019 ns at the fast corner, is thin: it rests on the
fix stage's 0.15 ns of extra uncertainty at the new registers, which covers
the gap between the router's and sign-off's timing of the new subtrees seen
on one path, whose cause is open.

.. image:: images/alewife_cmt_veto_route.png
   :width: 320

.. image:: images/alewife_cmt_veto_region.png
   :width: 320

The second picture shows the fitter region's members in red over the placed
ECO: the veto's cells, the hit store's new read registers along the region's
lower box and the new tree buffers among them.
