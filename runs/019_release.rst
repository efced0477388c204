Run 019: release 1.4 from a clean checkout
==========================================

This run signs off release 1.4: the three revisions of runs 017 and 018
(the base revision with 44 clock gates, its reset tree built by place and
room in its clock tree for the ECO; the final revision as the ECO on the
base revision's fixed database; revision 3 as a change of the final
revision's metal layers alone), rebuilt from the sources of commit
``016afd2`` in a fresh clone with an empty ``build/``. Its design and flow
are those of ``93f5011`` (run 018); the commits between change documents
only.

Verdicts
--------

One ``make signoff`` in the clone built the three revisions one after the
other (base revision, ECO of the final revision on the base revision's
fixed database, metal-only stage of revision 3 on the final revision's fixed
database) and ran the sign-off command on each, the kit's extra DRC rules
included (235 minutes). Before each sign-off it ran the own checks
on the routed layout: scan shift through all eight chains (8,853 flops: 1,252 in seven chains and 89 in the eighth in the base
revision; 9,571 flops: 1,355 in four, 1,354 in three and 89 in the final
revision and in revision 3), the four-state reset run, the clock
slew check, the TopMetal2 check (0 shapes) and the floorplan check of the
final DEF and GDS (0 shapes past the notch edges). Verdicts::

  SIGNOFF PASS alewife_cmt: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS alewife_cmt_veto: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS alewife_cmt_r3: 31 passed; not applicable: rebuilt, levels, faults

  PASS  goals        3 of 3 items passed     (base: power_mw 67.092, at most 75.2)
  PASS  goals        4 of 4 items passed     (final: power_mw 70.105, at most 79.1; cells_moved 0)
  PASS  goals        7 of 7 items passed     (revision 3: power_mw 70.105, at most 79.1;
                                              cells_added, _removed, _moved, _resized each 0)
  PASS  frozen       4 of 4 items passed     (final: outline, pins, pin order, ports 0 changes)
  PASS  frozen       5 of 5 items passed     (revision 3: base layers too; 0 cells added,
                                              removed, moved or resized; 7 nets rerouted)
  PASS  record       16 of 16 items passed   (each revision: figures within the tolerance
                                              of runs/signoff.csv)
  PASS  drc          3 of 3 items passed, 3179 s     (base: main and extra rules, 0 markers)
  PASS  drc          3 of 3 items passed, 3417 s     (final)
  PASS  drc          3 of 3 items passed, 4151 s     (revision 3)

  base:  3256 clock nets, worst 0.157 ns, 0 over 0.200 ns
  veto:  3632 clock nets, worst 0.192 ns, 0 over 0.200 ns
  r3:    3632 clock nets, worst 0.192 ns, 0 over 0.200 ns

The sign-off command then ran with ``--release`` on each configuration in
the same clone, one after the other; a release of over 10,000 cells leaves
the extra rules out, as its note says, and only the locked bench counts for
coverage and mutants (16, 19 and 20 minutes)::

  SIGNOFF PASS alewife_cmt: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS alewife_cmt_veto: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS alewife_cmt_r3: 31 passed; not applicable: rebuilt, levels, faults
          note: the kit's extra rules were not run: this is a release of over 10,000 cells

With the locked bench alone, each revision's draw kills 28 of 30 mutants
and 19 of 20 control mutants, as in the ordinary runs. The survivors are the
three statements of release 1.3: ``u_fitter.span`` and a lane's
``lookup_valid``, registers without a reset that the running clock sets, and
mutant 91 (``pass != 2'd3`` stuck at 1 in ``u_fitter.u_pass``); no input
tells them from the design (runs 007 and 012). Sign-off set aside by its own
rule and redrew mutants 4, 9 and 31 in the base revision, and 5, 10 and
control mutant 100 in the final revision and revision 3.

Figures
-------

The base and final revisions' sign-off reports equal run 018's reports of
the working build in 86 of 87 and 91 of 92 figures; the one that differs is
the simulator's run time. Revision 3's figures equal those that run 018
recorded for it in ``runs/signoff.csv`` to the digits that the file holds
(run 018 did not run its DRC and LVS). The final DEFs of the three revisions have
the sha256 of run 018's (``363d3e43...``, ``7882ae1c...`` and
``39c271b4...``): the layouts are rebuilt exactly from the
committed files at the pinned thread counts. The placement pictures that
the clean build writes equal run 018's byte for byte; revision 3's, with the
fitter region in red, the spare cells in yellow and the three in use in
cyan:

.. image:: images/run018_r3_region.png
   :width: 400

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Final
     - Revision 3
   * - Power, workload (mW; goal)
     - 67.092 (at most 75.2; release 1.3 83.6)
     - 70.105 (at most 79.1; release 1.3 87.9)
     - 70.105 (at most 79.1; release 1.3 87.9)
   * - Setup, func, slow (ns)
     - +1.306
     - +1.263
     - +1.263
   * - Hold, func, fast (ns)
     - +0.060
     - +0.061
     - +0.061
   * - Setup, shift, slow (ns)
     - +3.529
     - +3.454
     - +3.454
   * - Worst data transition, slow (ns; at most 1.25)
     - 1.144
     - 1.123
     - 1.123
   * - Clock slew, typical (ps; at most 150)
     - 96.3
     - 99.2
     - 99.2
   * - Worst clock net, slow (ns; flow target 0.2)
     - 0.157
     - 0.192
     - 0.192
   * - Clock skew, port skew (ns)
     - 1.033, 0.253
     - 1.138, 0.201
     - 1.138, 0.201
   * - Static IR drop
     - 0.091%
     - 0.091%
     - 0.091%
   * - Synthesized / placed cells
     - 41,093 / 52,999
     - 44,710 / 60,229
     - 44,684 / 60,229
   * - Frozen check: cells added, removed, moved, resized; nets rerouted
     - not applicable
     - 12,718, 5,488, 0, 0; 22,025
     - 0, 0, 0, 0; 7

The base revision's reset tree (five stages after the synchronizer's mux,
1.99 ns to the latest register; recovery +5.281 ns func and +4.926 ns shift
at the slow corner), the macro origins table and the flow-against-sign-off
tables are those of run 018, whose layouts these are byte for byte.

Power before and after
----------------------

``scripts/power_breakdown.py`` on the clean run's sign-off outputs, workload
run, typical corner (mW; internal / switching / total); each group equals
sign-off's figure to the last printed digit. Release 1.3's figures are run
015's breakdown of run 014.

.. list-table::
   :header-rows: 1

   * - Group
     - Base, release 1.3
     - Base, release 1.4
     - Final, release 1.3
     - Final, release 1.4
   * - Clock network
     - 8.558 / 8.762 / 17.321
     - 7.817 / 5.982 / 13.801
     - 10.283 / 9.628 / 19.913
     - 8.962 / 6.581 / 15.546
   * - Registers
     - 33.079 / 0.702 / 33.787
     - 20.062 / 0.641 / 20.709
     - 34.360 / 0.764 / 35.130
     - 20.951 / 0.690 / 21.649
   * - Combinational logic
     - 0.900 / 2.144 / 3.049
     - 0.961 / 2.205 / 3.171
     - 1.003 / 2.418 / 3.427
     - 1.054 / 2.453 / 3.513
   * - SRAM macros
     - 29.395 / 0.011 / 29.408
     - 29.395 / 0.014 / 29.412
     - 29.382 / 0.012 / 29.396
     - 29.382 / 0.015 / 29.399
   * - Total (leakage)
     - 83.565 (0.014)
     - 67.092 (0.015)
     - 87.866 (0.016)
     - 70.105 (0.017)

By unit, with the clock tree and logic that each unit's registers use (mW,
total); revision 3 equals the final revision within 0.001 mW a unit:

.. list-table::
   :header-rows: 1

   * - Unit
     - Base, release 1.3
     - Base, release 1.4
     - Final, release 1.3
     - Final, release 1.4
   * - Each lane (bank 4.75)
     - 9.0
     - 8.34 to 8.62
     - 9.0
     - 8.33 to 8.62
   * - Peak queue
     - 12.78
     - 2.47
     - 14.07
     - 2.58
   * - Output link
     - 4.86
     - 1.00
     - 4.83
     - 1.00
   * - Fitter
     - 4.01
     - 4.03
     - 6.50
     - 6.40
   * - Hit store
     - 1.46
     - 1.51
     - 1.79
     - 1.80
   * - Ingress, broadcast
     - 1.05, 1.00
     - 1.29, 1.17
     - 1.06, 1.02
     - 1.31, 1.17
   * - Shared clock tree
     - 3.50
     - 3.64
     - 3.72
     - 3.87

Idle power, sign-off's power group on the idle run (both clocks running,
the block configured, no hit) on the clean build's layouts (``signoff run
signoff/alewife_cmt_idle.toml --only power`` and its final-revision form,
then ``scripts/power_breakdown.py``; mW, internal / switching / total):

.. list-table::
   :header-rows: 1

   * - Group
     - Base, release 1.3 (run 015)
     - Base, release 1.4
     - Final, release 1.3 (run 015)
     - Final, release 1.4
   * - Clock network
     - 9.28
     - 3.669 / 2.466 / 6.136
     - 10.52
     - 3.978 / 2.648 / 6.628
   * - Registers
     - 15.33
     - 4.482 / 0.000 / 4.488
     - 15.93
     - 4.636 / 0.000 / 4.643
   * - Total
     - 24.61
     - 10.632
     - 26.46
     - 11.279

Revision 3's idle run was not made; its cells and registers are those of
the final revision.

Not run or still open
---------------------

- Not run: the kit's density rules; fill is left to the chip. The release
  runs leave out the extra DRC rules, which the ordinary runs above pass.
- Not run: revision 3's idle power.
- Sign-off's power figure counts each flop's clock pin energy twice and
  weighs the banks' enable pins as independent (run 015); the goals are
  judged on that figure as it stands.
- The open items of the README stand as listed there.
