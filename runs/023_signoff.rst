Run 023: the four levels signed off in the working build
========================================================

This run takes the four levels of release 1.5 through sign-off in the
working build: the base revision with the balanced tree of run 021, the
final revision as the ECO on it, revision 3 as the change of the final
revision's metal layers, and the 130 MHz grade laid out in full (run 020).
The sign-off command ran every group but DRC, with ``--record``, on the four
configurations side by side at 4 threads each (29 to 33 minutes), and wrote
``runs/signoff.csv``. DRC runs in the clean build of run 024.

Verdicts
--------

::

  SIGNOFF PARTIAL alewife_cmt (not signed off): 28 passed; not applicable: frozen, rebuilt, levels, faults, record; not run: drc
  SIGNOFF PARTIAL alewife_cmt_veto (not signed off): 29 passed; not applicable: rebuilt, levels, faults, record; not run: drc
  SIGNOFF PARTIAL alewife_cmt_r3 (not signed off): 29 passed; not applicable: rebuilt, levels, faults, record; not run: drc
  SIGNOFF PARTIAL alewife_cmt_f130 (not signed off): 29 passed; not applicable: rebuilt, levels, faults, record; not run: drc

  f130 goals  power_mw 77.444 (at most 83.2); clock_skew_ns 0.22822 (at most 0.4);
              bench_cycles_per_word 4 (at most 4); die_area_um2 4.8571e+06 (at most 4.8571e+06)
  base goals  power_mw 67.79 (at most 75.2); clock_skew_ns 0.18617 (at most 0.4)
  f130 frozen outline, pins, pin_order, ports: 0 changes (against the base revision's final DEF)

Two earlier runs of the grade failed its electrical group on the clock
gates' test enables, which led to the changes of run 021; the last one
passes.

Figures
-------

Release 1.4's figures (run 019) are in parentheses.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base revision
     - Final revision
     - Revision 3
     - 130 MHz grade
   * - Power, workload (mW)
     - 67.79 (67.09)
     - 70.80 (70.11)
     - 70.80 (70.11)
     - 77.44
   * - Setup, func, slow (ns)
     - +1.309 (+1.306)
     - +1.309 (+1.263)
     - +1.309 (+1.263)
     - +1.023
   * - Hold, func, fast (ns)
     - +0.080 (+0.060)
     - +0.042 (+0.061)
     - +0.042 (+0.061)
     - +0.084
   * - Setup, shift, slow (ns)
     - +3.632 (+3.529)
     - +3.544 (+3.454)
     - +3.544 (+3.454)
     - +2.359
   * - Clock skew, port skew (ns)
     - 0.186, 0.057 (1.033, 0.253)
     - 0.873, 0.088 (1.138, 0.201)
     - 0.873, 0.088 (1.138, 0.201)
     - 0.228, 0.068
   * - Mean clock arrival, slow (ns)
     - 2.247 (2.104)
     - 2.296 (2.147)
     - 2.296 (2.148)
     - 2.001
   * - Clock slew, typical (ps)
     - 83.9 (96.3)
     - 87.5 (99.2)
     - 87.5 (99.2)
     - 57.7
   * - Worst clock net, slow (ns; flow target 0.2)
     - 0.156 (0.157)
     - 0.185 (0.192)
     - 0.185 (0.192)
     - 0.186
   * - Data transition, slow (ns)
     - 1.022 (1.144)
     - 1.096 (1.123)
     - 1.096 (1.123)
     - 1.094
   * - Static IR drop
     - 0.092% (0.091%)
     - 0.092% (0.091%)
     - 0.092% (0.091%)
     - 0.091%
   * - Synthesized / placed cells
     - 41,093 / 53,288 (52,999)
     - 44,710 / 60,580 (60,229)
     - 44,684 / 60,580 (60,229)
     - 44,731 / 56,731

The grade's worst setup path is a bank read, ``A_DOUT[19]`` into
``g_lane[1].u_lane.rd_q[19]`` (+1.023 ns), and its worst hold a spare flop's
output into ``u_fitter.u_pass.sum_w[11]``'s scan input at the fast corner
(+0.084 ns). The reset pins' recovery, bounded at 7.0 ns, is +3.985 ns in
func and +3.074 ns in shift mode at the slow corner. Its worst data
transition is 1.094 ns, at the slow corner, in both modes.

Power
-----

.. list-table::
   :header-rows: 1

   * - Group (mW)
     - Base revision
     - Final revision
     - 130 MHz grade
   * - Clock network
     - 14.54 (13.80)
     - 16.27 (15.55)
     - 15.95
   * - Registers
     - 20.71 (20.71)
     - 21.65 (21.65)
     - 24.45
   * - Combinational logic
     - 3.13 (3.17)
     - 3.48 (3.51)
     - 3.82
   * - SRAM macros
     - 29.41 (29.41)
     - 29.40 (29.40)
     - 33.23
   * - Total
     - 67.79 (67.09)
     - 70.80 (70.11)
     - 77.44

The grade draws 77.44 mW against its goal of 83.2 mW, 9.4% over the final
revision at 130 MHz against 13% from the clock alone, because its clock
network (15.95 mW) is smaller than the final revision's ECO tree. The
workload run accepts 9,773 words in 54,144 core cycles at either period, so
the energy per accepted hit is the power times the run's length over those
words: 3.30 nJ for the grade (77.44 mW over 416.48 us) and 3.41 nJ for the
final revision (70.80 mW over 470.80 us), against 3.38 nJ in release 1.4.

Idle power, both clocks running, the block configured and no hits, over
the same 27,600 idle cycles (``make power-idle`` and its ``veto-`` and
``f130-`` forms on the working layouts):

.. list-table::
   :header-rows: 1

   * - Level
     - Window (ns)
     - Idle power
     - Clock network
     - Registers
   * - Base revision
     - 20,000 to 260,000
     - 10.95 mW (10.63)
     - 6.46 mW
     - 4.49 mW
   * - Final revision
     - 20,000 to 260,000
     - 11.61 mW (11.28)
     - 6.96 mW
     - 4.64 mW
   * - 130 MHz grade
     - 17,700 to 230,000
     - 11.68 mW
     - 6.48 mW
     - 5.19 mW

Revision 3's idle power was not run; it has the final revision's cells and
registers.

Pins and macros
---------------

A pin table written by ``scripts/pin_table.py`` from the grade's final DEF
into a scratch file differs from ``doc/integration_pins.rst`` only in its
first line, which names the DEF; ``make f130-pin-check`` compares the 127
rows of its placed pins the same way and passes (review rows G1 and G5).
The seven macros' origins in the grade and in release 1.5's base revision
against release 1.4's base revision, from ``scripts/macro_origins.py``:

.. list-table::
   :header-rows: 1

   * - Instance
     - Release 1.4 (um)
     - 130 MHz grade (um)
     - Result
   * - ``g_lane[0].u_lane.u_bank.u_macro``
     - 71.04, 11.34 FS
     - 71.04, 11.34 FS
     - same
   * - ``g_lane[1].u_lane.u_bank.u_macro``
     - 71.04, 643.44 N
     - 71.04, 643.44 N
     - same
   * - ``g_lane[2].u_lane.u_bank.u_macro``
     - 817.92, 11.34 FS
     - 817.92, 11.34 FS
     - same
   * - ``g_lane[3].u_lane.u_bank.u_macro``
     - 817.92, 643.44 N
     - 817.92, 643.44 N
     - same
   * - ``g_lane[4].u_lane.u_bank.u_macro``
     - 71.04, 1347.78 FS
     - 71.04, 1347.78 FS
     - same
   * - ``g_lane[5].u_lane.u_bank.u_macro``
     - 71.04, 1979.88 N
     - 71.04, 1979.88 N
     - same
   * - ``u_hit_store.u_ram.u_macro``
     - 1340.64, 1010.52 N
     - 1340.64, 1010.52 N
     - same

The base revision of release 1.5 also has 0 of 7 macros moved.

Frozen checks
-------------

- Final revision: 12,690 cells added, 5,398 removed, 0 moved, 0 resized,
  21,966 nets rerouted (12,718, 5,488, 0, 0 and 22,025 in release 1.4);
  outline, pins, pin order and ports 0 changes.
- Revision 3: 0 cells added, removed, moved or resized, base layers 0
  changes, 7 nets rerouted. The change uses ``spare_72_7_sg13g2_mux2_1`` and
  the tie-highs of groups 72 and 60 (groups 65 and 64 in release 1.4). The stage takes the spares nearest
  the loads of ``u_fitter.accept``, which the final revision's ECO placed
  anew on the rebuilt base tree.
- 130 MHz grade: outline, pins, pin order and ports 0 changes against the
  base revision's final DEF. Its layout is its own, so sign-off counts
  12,780 cells added, 9,336 removed, 42,323 moved and 25,172 resized against
  that DEF; ``[frozen]`` keeps only the outline and pins.

Own checks
----------

On the grade's fixed layout: scan shift through the eight chains (9,571
flops), the four-state reset run, the vote latency check (last vote at edge
11 for all 311 hits) and the clock slew check (3,694 clock nets, worst
0.186 ns) pass. The clean build of run 024 runs them again on every level,
with the TopMetal2 and notch checks.

.. image:: images/run023_f130_place.png
   :width: 400
   :alt: the 130 MHz grade after placement

.. image:: images/run023_f130_region.png
   :width: 400
   :alt: the 130 MHz grade's fitter region and spare cells after placement
