Run 016: reset trees, clock tree room for the ECO, flow timing against sign-off
================================================================================

The review of release 1.3 left three items in the flow: the base revision's
reset reached the fitter through a chain of repair buffers, the final
revision's ECO left one clock net over the flow's 0.2 ns slew target, and the
flow's setup slack lay about 0.3 ns below sign-off's. This run changes the
layout flow for all three (commits ``4d66d61``, ``de16fe0``, ``597eeef`` and
``212bc38``) and builds the three revisions again in the working build
folder: the base revision from placement on, with the synthesized netlist of
release 1.3, the final revision as the ECO on the new base database, and
revision 3 as the metal-only stage on the new final database. The router ran
at 4 threads (``BACKEND_THREADS=4``). Each revision then ran sign-off's timing
groups alone (``signoff run CONFIG --only timing``), which all passed. No
whole sign-off was run. Release 1.3's figures come from the clean build of
run 014.

Reset trees
-----------

Placement's electrical repair buffered the core reset net after the
synchronizer's test mux for fanout and slew, and the clock tree stage's timing
repair then rebuffered it. The result was 1,454 buffers in chains of up to 28
in series, and sign-off's worst recovery path ran through 28 buffers after
the mux::

  0.2394    2.5903 ^ _36687_/X (sg13g2_mux2_2)
  0.2249    2.8153 ^ rebuffer4972/X (sg13g2_buf_2)
  ...
  0.3121    7.5675 ^ rebuffer4304/X (sg13g2_buf_1)
  0.0020    7.5695 ^ u_fitter.intercept[30]$_DFFE_PP0P_/RESET_B (sg13g2_sdfrbpq_1)
            2.2393   slack (MET)

Placement now builds each synchronizer's tree by place, after the
timing-driven pass and the scan stitch and before the first repair (design
plan, Clocks and resets): groups of at most eight loads, an ``sg13g2_buf_4``
a group, ``sg13g2_buf_8`` above, and a root beside the mux. The tree's cells
and nets are dont_touch, so repair leaves them. The mux's own net stays
free, because the ECO connects its trees there. The clock tree stage is too
late for it, since placement's repair has by then already buffered the net.
The place log reads::

  reset tree u_core_reset: 8108 loads, buffers a level 1014 127 16 2 1, from _36687_
  reset tree u_link_reset: 79 loads, buffers a level 10 2 1, from _36987_

and sign-off's worst recovery path now reads::

  0.2093    2.2332 ^ _36687_/X (sg13g2_mux2_1)
  0.2051    2.4382 ^ core_reset_tree_root/X (sg13g2_buf_8)
  0.5188    2.9570 ^ core_reset_tree_3_1/X (sg13g2_buf_8)
  0.4303    3.3873 ^ core_reset_tree_2_14/X (sg13g2_buf_8)
  0.2865    3.6739 ^ core_reset_tree_1_118/X (sg13g2_buf_8)
  0.3507    4.0246 ^ core_reset_tree_0_942/X (sg13g2_buf_4)
  0.0209    4.0454 ^ u_broadcast.bc_data[112]$_DFFE_PP0P_/RESET_B (sg13g2_sdfrbpq_1)
            5.5385   slack (MET)

The ECO found its entry on the new tree as before, on the mux's net above
the base revision's tree (``flow/eco.tcl``, ``tree_net``)::

  reset reset_b_0: 718 registers, buffers a level 1 7 17 128, entered 5 levels above u_fitter.u_pass.sum_uu\[21\]$_DFFE_PP0P_ on _00544_

Stages and insertion delay are the flow's (the tree walked from the mux
through its buffers, arrival at the slow corner on the fix database's
extracted parasitics). Slacks are sign-off's. Shift mode has no removal
check, since the reset pins are released from hold there, and its recovery
is the 8 ns bound from the pin.

.. list-table::
   :header-rows: 1

   * - Core reset
     - Release 1.3 base
     - Run 016 base
     - Release 1.3 final
     - Run 016 final
   * - Buffers, stages after the mux
     - 1,454, up to 28
     - 1,160, 5
     - 1,454 and the ECO's 153, up to 28
     - 1,160 and the ECO's 153, 5
   * - Mux to the latest register, slow (ns)
     - 5.05
     - 1.84
     -
     -
   * - Recovery, func, slow / fast (ns)
     - +2.239 / +5.975
     - +5.538 / +7.253
     - +2.117 / +5.945
     - +5.471 / +7.198
   * - Recovery, shift, slow / fast (ns)
     - +2.116 / +5.670
     - +5.246 / +6.856
     - +2.010 / +5.629
     - +5.145 / +6.825
   * - Removal, func, slow / fast (ns)
     - +1.059 / +0.398
     - +1.281 / +0.513
     - +1.183 / +0.416
     - +1.074 / +0.383

The link reset's 79 loads take three stages (0.87 ns from the mux, 2.07 ns
through eight buffers before). Revision 3 gives the final revision's reset
figures. The worst recovery endpoint is now a broadcast register
far from the mux, and the worst removal the link side's ``cand_data``
registers (base) and a new fitter register of the ECO (final).

Clock tree room for the ECO
---------------------------

The ECO hangs each part of its new registers on an inner net of the base
revision's tree. In release 1.3 one root (``eco_clock_root_clk_1_4``) went on
``clknet_2_3_0_core_clk``, driven by an ``sg13g2_buf_4`` two levels below the
root buffer, whose slew rose to 0.192 ns. Its branch below,
``clknet_7_54__f_core_clk``, then slewed 0.212 ns (0.214 ns in the fix
stage's report of that release, which timed with the kit's Liberty), and the
fix stage could not grow its driver without moving a start cell.

The clock tree stage now makes every inner tree buffer, one that drives only
tree buffers or clock gates, at least an ``sg13g2_buf_8`` (255 upsized in the
base tree). The fix stage and the metal-only stage write the worst load slew
of every clock net to ``clock_slew.rpt``, and ``make clock-slew-check``
(``scripts/clock_slew.py``) lists the worst nets and fails a layout with any
net over the target. On the layouts of this run (``make clock-slew-check``,
``veto-clock-slew-check``, ``r3-clock-slew-check``)::

  base: 2362 clock nets, worst 0.183 ns, 0 over 0.200 ns (build/fix/clock_slew.rpt)
         0.183  clknet_7_1__f_core_clk  sg13g2_buf_8, 7 loads, at clkbuf_leaf_20_core_clk/A
  veto: 2700 clock nets, worst 0.194 ns, 0 over 0.200 ns (build/veto/fix/clock_slew.rpt)
         0.194  clknet_0_eco_clock_clk_0_4  sg13g2_buf_16, 7 loads, at clkbuf_leaf_1_eco_clock_clk_0_4/A
  r3: 2700 clock nets, worst 0.194 ns, 0 over 0.200 ns (build/r3/route/clock_slew.rpt)
         0.194  clknet_0_eco_clock_clk_0_4  sg13g2_buf_16, 7 loads, at clkbuf_leaf_1_eco_clock_clk_0_4/A
  clock slew: PASS, every clock net within 0.200 ns

On the bad input, the report of release 1.3's final revision
(``tests/cases/clock_slew_bad``), it fails as it must::

  final: 12 clock nets, worst 0.212 ns, 1 over 0.200 ns (tests/cases/clock_slew_bad/clock_slew.rpt)
    OVER 0.212  clknet_7_54__f_core_clk  sg13g2_buf_4, 7 loads, at clkbuf_leaf_376_core_clk/A
  clock slew: FAIL, over 0.200 ns in final

.. list-table::
   :header-rows: 1

   * - Revision
     - Worst clock net, slow corner (ns), release 1.3
     - Run 016
     - Sign-off clock slew, typical (ps), release 1.3
     - Run 016
   * - Base
     - 0.191 (``clknet_7_39__f_core_clk``)
     - 0.183 (``clknet_7_1__f_core_clk``)
     - 102.5
     - 94.2
   * - Final
     - 0.212 (``clknet_7_54__f_core_clk``)
     - 0.194 (``clknet_0_eco_clock_clk_0_4``)
     - 115.9
     - 98.6
   * - Revision 3
     - 0.212 (the same net)
     - 0.194 (the same net)
     - 115.9
     - 98.6

Release 1.3's column is ``write_clock_slews`` on that release's databases,
timed as this flow times them. The larger inner buffers were sized after the
tree builder had balanced the tree, so the register clock pins now spread
from 1.589 to 2.094 ns at the slow corner after the clock tree stage, where
they spread from 1.832 to 2.136 ns before, and sign-off's clock skew figure
rose from 0.353 to 0.464 ns in the base revision (0.810 to 0.815 ns in the
final revision). Hold still passes at every corner.

Flow timing against sign-off
----------------------------

Run 012 ascribed the flow's setup gap of about 0.3 ns to the common
clock path's derate. That was wrong. The router's timer credits it back as
sign-off's does: ``sta_crpr_enabled`` is 1 by default, and the flow's report
of release 1.3's worst fitter path carries the line
``0.1634   10.2132   clock reconvergence pessimism``. The flow now sets the
variable explicitly. The gap came from the cell Liberty: sign-off times the
cells with the flow platform's views (revision 0.1.3), the flow read the
kit's (revision 0.1.4), whose delays and pin capacitances are larger. The
macro views agree. One endpoint of release 1.3's base revision,
``u_fitter.u_pass.slope_low[29]``, timed in the router with each view and
each extraction:

.. list-table::
   :header-rows: 1

   * - Cell Liberty
     - Parasitics
     - Setup slack, slow (ns)
   * - kit, 0.1.4 (release 1.3 flow)
     - the flow's extraction
     - +1.430
   * - kit, 0.1.4
     - sign-off's SPEF
     - +1.506
   * - platform, 0.1.3
     - the flow's extraction
     - +1.744
   * - platform, 0.1.3
     - sign-off's SPEF
     - +1.821
   * - sign-off
     -
     - +1.821

The Liberty accounts for 0.31 ns and the extraction for 0.08 ns. The
router's extractor is its own (962,017 pieces and 819,598 coupling
capacitors, where sign-off's extractor writes 375,417 segments and 514,837
coupling capacitors for the same layout) and gives a median 5.6% more
capacitance a net over the 53,980 nets. That part is left as margin. The flow
now reads the platform's cell Liberty at both corners (``flow/settings.tcl``,
``flow/settings_backend.tcl``). Synthesis and the hand-off views keep the
kit's.

``flow/correlation.tcl`` (the script of ``make correlation``) ran against the
``--only timing`` runs and wrote ``runs/correlation/base_run_016.tsv`` and
``final_run_016.tsv``. A negative gap is a flow slack below sign-off's.

.. list-table::
   :header-rows: 1

   * - Layout, flow
     - Setup, 20 worst (ns)
     - Hold, 20 worst (ns)
     - Clock arrival, slow / fast (ns)
     - Worst slew pin (ns)
     - Worst capacitance pin (fF)
   * - Base of release 1.3, flow of release 1.3
     - -0.312 mean, -0.402 largest
     - -0.018 mean, -0.023 largest
     - +0.124 / -0.054
     - 1.160 sign-off, 1.155 flow (``remap9739/C``)
     - 46.0 sign-off, 46.1 flow (``u_hit_store.u_ram.u_macro/A_DOUT[10]``)
   * - Base of release 1.3, this flow
     - -0.063 mean, +0.110 largest
     - -0.000 mean, -0.003 largest
     - +0.099 / -0.037
     - 1.160 sign-off, 1.152 flow (``remap9739/C``)
     - 46.0 sign-off, 46.0 flow (the same pin)
   * - Base, run 016
     - -0.037 mean, -0.109 largest
     - -0.000 mean, -0.002 largest
     - +0.093 / -0.034
     - 1.123 sign-off, 0.082 flow (``scan_enable_buffer_748/A``)
     - 32.5 sign-off, 31.8 flow (``u_hit_store.u_ram.u_macro/A_DOUT[11]``)
   * - Final, run 016
     - -0.072 mean, -0.103 largest
     - +0.000 mean, +0.003 largest
     - +0.095 / -0.035
     - 1.118 sign-off, 0.079 flow (``fanout10648/A``)
     - 37.9 sign-off, 36.6 flow (``u_hit_store.u_ram.u_macro/A_DOUT[12]``)

The one optimistic endpoint, +0.110 ns at ``u_ingress.word_data[7]`` from
``hit_valid``, is an input port path. The port budgets count from the mean
clock arrival at the registers, which the flow reads about 0.1 ns later than
sign-off because its arrivals carry the late derate, so the flow's input
delay is that much larger. Register paths lie 0.06 to 0.11 ns below
sign-off's.

Sign-off figures of the three revisions (``--only timing``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, release 1.3
     - Base, run 016
     - Final, release 1.3
     - Final, run 016
     - Revision 3, run 016
   * - Setup, func, slow (ns)
     - +1.701
     - +1.885 (``u_hit_store.rd_data[13]``)
     - +1.607
     - +1.605 (``u_fitter.u_pass.sum_uu[31]``)
     - +1.606
   * - Hold, func, fast (ns)
     - +0.091
     - +0.077
     - +0.041
     - +0.055
     - +0.055
   * - Setup, shift, slow (ns)
     - +2.116 (recovery)
     - +3.644 (``u_fitter_gate`` enable from the reset)
     - +2.010 (recovery)
     - +3.338 (the same path)
     - +3.338
   * - Placed cells / cell area (um2)
     - 55,002 / 992,388
     - 54,979 / 1,005,018
     - 62,604 / 1,108,462
     - 61,853 / 1,113,145
     - 61,853 / 1,113,145

Failed or not checked
---------------------

- The first build of this run stopped in placement: odb refuses to connect
  a pin of a dont_touch cell, so the tree's cells and nets are now made
  dont_touch only once the whole tree is connected. The mux's net is left
  free, since the ECO connects its trees there.
- Not run: a whole sign-off of any revision (DRC, LVS, equivalence of the
  routed netlists, power and the frozen check included), the scan shift and
  four-state reset checks on the routed netlists, and the hand-off views. On
  the base revision's placed layout the equivalence check (EQUIVALENT), the
  early sign-off (4 passed), the floorplan check, the scan shift check and
  the four-state reset check passed. The router reported 67 violations left
  in every revision, as in release 1.3, whose sign-off DRC was clean.
- After the last edits to comments in the settings, the three layouts were
  built again from the committed flow, and their placed and final DEFs are
  byte for byte those that the figures above come from.
- The router ran at 4 threads. A build at the make include's default of 8
  was not compared.
- The flow cannot see transitions on the scan enable tree: ``scan_en`` is
  constant in both modes, and the router's timer gives a constant net no
  slew (0.079 ns at ``fanout10648/A`` with the case analysis, 1.089 ns
  without it). Sign-off reads 1.123 ns there in the base revision, under
  the 1.25 ns limit, and no repair of the flow acts on it.
- The clock skew figure grew, as above. Rebalancing after the upsizing was
  not tried.
- The setup gap that the router's extraction leaves (about 0.08 ns on
  register paths, on the safe side) is kept. The flow does not extract with
  sign-off's extractor.
