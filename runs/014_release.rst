Run 014: release 1.3 from a clean checkout
==========================================

This run signs off release 1.3: the three revisions of run 013 (the base
revision with spare cells fixed before placement, the final revision as an
ECO with its patch repaired for setup, and revision 3 as a change of the
final revision's metal layers alone), rebuilt from the sources of commit
``29a9beb`` in a fresh clone with an empty ``build/``. Its design and flow
are those of ``17aaea7`` (run 013); the commits between change documents
only.

Verdicts
--------

One ``make signoff`` in the clone built the three revisions one after the
other (base revision, ECO of the final revision on the base revision's
fixed database, metal-only stage of revision 3 on the final revision's
fixed database) and ran the sign-off command on each, the kit's extra DRC
rules included (233 minutes). Before each sign-off it ran the own
checks on the routed layout: scan shift through all eight chains (1,252
flops in seven chains and 89 in the eighth in the base revision; 1,355 in
four, 1,354 in three and 89 in the final revision and in revision 3), the four-state reset
run, the TopMetal2 check (0 shapes) and the floorplan check of the final
DEF and GDS (0 shapes past the notch edges). Verdicts::

  SIGNOFF PASS alewife_cmt: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS alewife_cmt_veto: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS alewife_cmt_r3: 31 passed; not applicable: rebuilt, levels, faults

  PASS  frozen       4 of 4 items passed     (final: outline, pins, pin order, ports 0 changes)
  PASS  frozen       5 of 5 items passed     (revision 3: base layers too; 0 cells added,
                                              removed, moved or resized; 7 nets rerouted)
  PASS  goals        6 of 6 items passed     (revision 3: cells_added, _removed, _moved,
                                              _resized each 0, at most 0)
  PASS  record       16 of 16 items passed   (each revision: figures within the tolerance
                                              of runs/signoff.csv)
  PASS  drc          3 of 3 items passed, 3394 s     (base: 862 rules, main and extra, 0 markers)
  PASS  drc          3 of 3 items passed, 3716 s     (final: 862 rules, 0 markers)
  PASS  drc          3 of 3 items passed, 3374 s     (revision 3: 862 rules, 0 markers)

The sign-off command then ran with ``--release`` on each configuration in
the same clone, one after the other; a release of over 10,000 cells leaves
the extra rules out, as its note says (20, 25 and 22 minutes)::

  SIGNOFF PASS alewife_cmt: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS alewife_cmt_veto: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS alewife_cmt_r3: 31 passed; not applicable: rebuilt, levels, faults
          note: the kit's extra rules were not run: this is a release of over 10,000 cells

``.ci/run`` on a clean clone of ``29a9beb`` with an empty HOME ended
``11 passed, 0 failed`` in 29 minutes.

Figures
-------

Every figure that the clean build gives equals run 013's, in
``runs/signoff.csv``, to the last digit that the sign-off reports print:
the layouts are rebuilt exactly from the committed files at the pinned
thread counts. The placement pictures that the clean build writes equal the
committed ones byte for byte; revision 3's, with the spares in use in cyan:

.. image:: images/alewife_cmt_r3_region.png
   :width: 400

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Final
     - Revision 3
   * - Setup, func, slow (ns)
     - +1.701
     - +1.607
     - +1.607
   * - Hold, func, fast (ns)
     - +0.091
     - +0.041
     - +0.041
   * - Setup, shift, slow (ns)
     - +2.116
     - +2.010
     - +2.010
   * - Worst data transition, slow (ns; at most 1.25)
     - 1.160 (``remap9739/C``)
     - 1.201 (``u_broadcast.bc_data[100]`` register, D)
     - 1.201 (the same pin)
   * - Clock slew, typical (ps; at most 150)
     - 102.5
     - 115.9
     - 115.9
   * - Synthesized / placed cells
     - 44,881 / 55,002
     - 48,497 / 62,604
     - 48,409 / 62,604
   * - Cell area (um2)
     - 992,388
     - 1,108,462
     - 1,108,462
   * - Power, workload (mW)
     - 83.6
     - 87.9
     - 87.9
   * - Static IR drop
     - 0.124%
     - 0.123%
     - 0.123%
   * - Frozen check: cells added, removed, moved, resized; nets rerouted
     - not applicable
     - 13,379, 5,777, 0, 0; 23,111
     - 0, 0, 0, 0; 7

The spare cells' effect on the base revision (run 013, same flow, sign-off's
slack, placement and power checks): setup +1.470 ns without spares and
+1.701 ns with them, hold +0.103 and +0.091 ns, utilization 42.6% and 43.0%,
power 82.5 and 83.6 mW. The reset tree of the final revision's new
registers (run 013, the flow's ``report_checks`` on the fix database, slow
corner): 4 stages after the synchronizer's mux, 2.05 ns (func) and 2.27 ns
(shift) from the mux to the register, worst recovery +5.262 ns (func) and
+4.648 ns (shift).

Not run or still open
---------------------

- Not run: the kit's density rules; fill is left to the chip. The release
  runs leave out the extra DRC rules, which the ordinary runs above pass.
- The final revision's fix stage leaves ``clknet_7_54__f_core_clk`` at
  0.214 ns of slew at the slow corner, against the flow's 0.2 ns target;
  sign-off's clock slew is 115.9 ps at typical (limit 150).
- The base revision's own reset tree is still a chain of about thirty
  repair buffers (worst recovery +2.239 ns, func mode).
- The reset tree's figures are the flow's own, not sign-off's.
- The open items of the README stand as listed there.
