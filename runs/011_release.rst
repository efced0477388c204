Run 011: both revisions from a clean checkout, the final revision as an ECO
==========================================================================

A fresh clone of commit ``96efe8f``, in a folder beside the working checkout
and with an empty ``build/``, built both revisions from the sources with one
``make signoff`` (78 minutes): the base revision to GDS, its own checks, views
and sign-off, then the final revision's patched sources, synthesis, the ECO
on the base revision's routed database, the fix stage, the GDS, its own
checks, views and sign-off, both compared with the recorded figures. The
sign-off command then ran with ``--release`` on each configuration in the
same clone.

Verdicts of ``make signoff``::

  SIGNOFF PASS alewife_cmt: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS alewife_cmt_veto: 31 passed; not applicable: rebuilt, levels, faults

Verdicts with ``--release``::

  SIGNOFF PASS alewife_cmt: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS alewife_cmt_veto: 31 passed; not applicable: rebuilt, levels, faults

The release runs took 20 and 27 minutes. A check run of ``.ci/run`` in a
clean clone of commit ``0c39cd3`` with an empty ``HOME`` ended ``10 passed,
0 failed`` in 21 minutes.

The base revision's figures equal run 009's; the final revision's equal run
010's, so the ECO repeats exactly from the committed files. Before each
sign-off ``make signoff`` ran the own checks on the routed layout: scan shift
through all eight chains (1,233 to 1,234 and 89 flops in the base revision;
1,335 to 1,336 and 89 in the final revision), the four-state reset run on the
RTL and the routed netlist, the TopMetal2 check and the floorplan check of
the final DEF and GDS (0 shapes past the notch edges in both).

.. list-table::
   :header-rows: 1

   * - Figure
     - Base revision
     - Final revision (ECO)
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
   * - Synthesized cells
     - 44,881
     - 48,550
   * - Placed cells
     - 52,255
     - 59,552
   * - Cell area (um2)
     - 958,613
     - 1,067,219
   * - Fitter region
     - 40.1%
     - 54.4%
   * - Power on the workload (mW)
     - 82.0
     - 85.3, veto on
   * - Static IR drop, VDD
     - 0.105%
     - 0.106%
   * - ECO (frozen check)
     -
     - 12,646 cells added, 5,349 removed, 0 moved, 0 resized, 21,974 nets
       rerouted; outline, pins, pin order and ports unchanged

Runs 007 and 009 gave the shift mode's setup slack as +2.669 ns (base) and
+3.589 ns (final revision placed again), the worst setup check (from
``core_rst_n`` to the configuration clock gate's enable); the shift mode's
worst check is the recovery from the reset pin, which test mode passes
straight to the registers, +1.914 ns and +2.442 ns in those layouts, now
listed beside it.
