Run 018: sign-off of the gated revisions in the working build
=============================================================

This run signs off the layouts of run 017 in the working build, commit
``93f5011``: the base revision and the final revision as whole runs of
``make signoff-base`` and ``make signoff-veto`` with ``--record``, one after
the other, the kit's extra DRC rules included, and revision 3 with every
group but DRC and LVS (``signoff run ... --only`` with ``--record``), while
the final revision's whole run went on. ``runs/signoff.csv`` holds the
figures. It is not the clean-checkout run of release 1.4, which is still to
do.

Two own checks failed on the way and were fixed before the runs counted:

- The four-state reset check failed on the placed base netlist: an output
  FIFO word, which has no reset, ended scan chain 4, so ``scan_out[4]`` stayed
  unknown after the reset. No chain now ends on a flop without a reset
  (``flow/scan_stitch.tcl``); the reset and scan shift checks pass.
- The clock slew check failed on the final revision: the ECO hung the new
  queue registers on six entry gates' own outputs, whose drive-1 outputs
  slewed 0.40 ns (0.24 ns with a second ``sg13g2_buf_16`` beside the gate).
  Such a root is now an ``sg13g2_buf_4`` beside the gate (``flow/eco.tcl``),
  and the worst clock net is 0.192 ns. The base layout was rebuilt with the
  changed settings and came out the same byte for byte (DEF sha256
  ``363d3e43...``, as signed off).

The pictures show the fitter region (red) and the spare cells (yellow) of
the three layouts, revision 3's three spares in use in cyan:

.. image:: images/run018_base_region.png
   :width: 260
.. image:: images/run018_veto_region.png
   :width: 260
.. image:: images/run018_r3_region.png
   :width: 260

Revision 3's groups first ran with its synthesized netlist of release 1.3
(48,409 cells), because its metal-only layout does not need synthesis and
the stage was not rebuilt. Its size, structure, equivalence and gate-level
checks ran again on the netlist of the gated sources (``make r3-synth``,
44,684 cells, ``--record`` for the size figure), and all passed.

Verdicts
--------

::

  SIGNOFF PASS alewife_cmt: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS alewife_cmt_veto: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF PARTIAL alewife_cmt_r3 (not signed off): 28 passed; not applicable: record; not run: drc, lvs, rebuilt, levels, faults
  PASS  size, structure, equiv; PASS  gatesim (again, on the new synthesized netlist)

The base revision's whole run took 71 minutes, 60 of them in DRC (3,586 s), and the final revision's 79 minutes (DRC 3,629 s).

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Final
     - Revision 3
   * - Power, workload (mW; goal)
     - 67.092 (at most 75.2)
     - 70.105 (at most 79.1)
     - 70.105 (at most 79.1)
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
   * - Mutants (all; control)
     - 28 of 30; 19 of 20
     - 28 of 30; 19 of 20
     - 28 of 30; 19 of 20
   * - Frozen check
     - not applicable
     - 12,718, 5,488, 0, 0; 22,025 nets rerouted
     - 0, 0, 0, 0; 7 nets rerouted

Base revision reset tree
------------------------

Sign-off's report gives the base revision's worst reset paths through the
tree of run 016: five stages after the synchronizer's mux (1,016, 127, 16,
2 and 1 buffers), 1.99 ns from the mux output to the latest register at the
slow corner::

  2.7056 ^ _33225_/X (sg13g2_mux2_1)
  2.9148 ^ core_reset_tree_root/X (sg13g2_buf_8)
  3.4634 ^ core_reset_tree_3_1/X (sg13g2_buf_8)
  3.8614 ^ core_reset_tree_2_12/X (sg13g2_buf_8)
  4.1627 ^ core_reset_tree_1_112/X (sg13g2_buf_8)
  4.6117 ^ core_reset_tree_0_950/X (sg13g2_buf_4)
  4.6983 ^ u_fitter.u_pass.distance[13]$_DFF_PP0_/RESET_B (sg13g2_sdfrbpq_1)
  5.2807   slack (MET)

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.3 base (run 014)
     - Base, run 018
   * - Recovery, func, slow / fast (ns)
     - +2.239 / +5.975
     - +5.281 / +7.161
   * - Recovery, shift, slow / fast (ns)
     - +2.116 / +5.670
     - +4.926 / +6.744
   * - Removal, func, slow / fast (ns)
     - +1.059 / +0.398
     - +1.095 / +0.406

Pins and macros
---------------

``make integration-pins`` regenerates ``doc/integration_pins.rst`` from the
base revision's final DEF without a difference (125 signal pins, 2 supply
pins), and the frozen checks of the final revision and revision 3 find their
pins, pin order and outline unchanged. ``make macro-origins`` with release
1.3's final DEF (run 014) prints this table and finds 0 of 7 macros moved;
the final revision's DEF against release 1.3's final revision gives the same:

test -n "/var/cache/alewife-cmt/rel13/final/alewife_cmt.def" || { echo "MACRO_BEFORE names the DEF to compare with"; exit 1; }
python3 scripts/macro_origins.py /var/cache/alewife-cmt/rel13/final/alewife_cmt.def build/final/alewife_cmt.def
.. list-table::
   :header-rows: 1

   * - Instance
     - Master
     - Before (um)
     - After (um)
     - Result
   * - ``g_lane[0].u_lane.u_bank.u_macro``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 71.04, 11.34 FS
     - 71.04, 11.34 FS
     - same
   * - ``g_lane[1].u_lane.u_bank.u_macro``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 71.04, 643.44 N
     - 71.04, 643.44 N
     - same
   * - ``g_lane[2].u_lane.u_bank.u_macro``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 817.92, 11.34 FS
     - 817.92, 11.34 FS
     - same
   * - ``g_lane[3].u_lane.u_bank.u_macro``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 817.92, 643.44 N
     - 817.92, 643.44 N
     - same
   * - ``g_lane[4].u_lane.u_bank.u_macro``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 71.04, 1347.78 FS
     - 71.04, 1347.78 FS
     - same
   * - ``g_lane[5].u_lane.u_bank.u_macro``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 71.04, 1979.88 N
     - 71.04, 1979.88 N
     - same
   * - ``u_hit_store.u_ram.u_macro``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 1340.64, 1010.52 N
     - 1340.64, 1010.52 N
     - same

Flow against sign-off
---------------------

``make correlation`` on the base revision (``correlation/base_run_018.tsv``):
at sign-off's 20 worst setup endpoints the flow lies 0.086 ns below
sign-off on average and 0.123 ns at most; at the 20 worst hold endpoints
0.006 ns above on average and 0.046 ns at most, at scan inputs, which the
flow's 0.1 ns hold margin covers. On the final revision
(``correlation/final_run_018.tsv``) setup lies 0.079 ns below on average and
0.123 ns at most, and hold within 0.005 ns.

Before and after by class of change
-----------------------------------

.. list-table::
   :header-rows: 1

   * - Class
     - Change
     - Before (release 1.3, base)
     - After (base)
   * - RTL
     - 44 clock gates (run 017)
     - 83.6 mW; registers 33.8 mW
     - 67.1 mW; registers 20.7 mW
   * - Clock tree
     - inner buffers at least ``sg13g2_buf_8``, region buffers, gate roots
       (runs 016, 017)
     - clock network 17.3 mW; worst net 0.191 ns; clock slew 102.5 ps
     - clock network 13.8 mW; worst net 0.157 ns; clock slew 96.3 ps
   * - Sizing
     - none
     - combinational logic 3.05 mW
     - combinational logic 3.17 mW

No sizing change was made: the logic is 3 mW of the total, and the setup
margin that power recovery would spend is now +1.3 ns.

Not run
-------

Revision 3's DRC and LVS, and a clean-checkout ``make signoff`` and the
release runs of the three revisions.
