Run 020: timing plan of the 130 MHz grade
=========================================

The 130 MHz grade (``alewife_cmt_f130``) has revision 3's function, with
``ID`` reading revision 4, at a core_clk period of 7.692 ns in place of
8.695 ns (design plan, Speed grade). Before any change to the RTL, the
floorplan or the flow, its sources were synthesized at the new period and
placed on release 1.4's floorplan with the same scripts: the same outline,
macro origins and pins, scan flops swapped in, the 44 clock gates, 5% OCV
derates and the 0.26 ns setup uncertainty. ``make f130-timing-plan``
(``flow/unit_paths.tcl``) reports the worst setup path into each unit's
registers and macros, at placement with ideal clocks and global-route
estimates, and on the last layout with its clock tree and extracted
parasitics at the slow corner.

Synthesis at 7.692 ns gives 44,738 cells, 9,440 of them registers, against
44,691 for revision 3 at 8.695 ns, and its own estimate meets the period by
0.15 ns. The placed layout has no global-route overflow.

Worst setup slack by unit
-------------------------

Figures are ns at the slow corner. The placed column has ideal clocks; the
layout column is the grade's fixed layout of run 021, with the balanced
tree, timed by the router's timer on its own extraction.

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Placed
     - Layout
     - Worst path in the layout
   * - Lanes, macro read into ``rd_q`` (192)
     - +0.074
     - +0.949
     - ``u_bank.u_macro/A_DOUT[27]`` to ``rd_q[27]``, lane 1
   * - Lanes, read-modify-write into ``wr_q`` (192)
     - +0.713
     - +0.995
     - ``slice[1]`` to ``wr_q[11]``, lane 2
   * - Lanes, other registers (3,696)
     - +0.850
     - +0.969
     - ``input_data[24]`` to ``product_wire[20]``, lane 1
   * - Lanes, macro inputs (1,860)
     - +5.444
     - +3.987
     - ``lookup_read`` to ``A_MEN``, lane 1
   * - Ingress (236)
     - +0.754
     - +1.389
     - ``word_valid`` to ``hits[23]``
   * - Broadcast (140)
     - +2.917
     - +2.431
     - ``u_ingress.word_valid`` to ``bc_data[50]``
   * - Peak queue (2,075)
     - +1.325
     - +1.450
     - ``list_valid[2]`` to ``release_span_min[9]``
   * - Fitter multiplier (122)
     - +0.894
     - +0.979
     - ``multiplier[1]`` to ``product[45]``
   * - Fitter divider (84)
     - +0.921
     - +1.170
     - ``u_fitter.state[1]`` to ``overflow``
   * - Fitter pass (925)
     - +0.578
     - +0.991
     - ``u5[3]`` to ``square[26]``
   * - Fitter, other registers (1,057)
     - +0.749
     - +1.031
     - ``u_divider.quotient[3]`` to ``intercept[30]``
   * - Hit store (87)
     - +0.172
     - +1.060
     - ``u_macro/A_DOUT[1]`` to ``rd_data[1]``
   * - Output link (630)
     - +2.589
     - +2.331
     - ``cand_ready`` to ``cand_data[18]`` (link_clk)
   * - Crossing into link_clk, bound 7.0 ns
     - +5.439
     - +5.276
     - ``storage[508]`` to ``cand_data[53]``
   * - Crossing into core_clk, bound 7.0 ns
     - +6.150
     - +6.082
     - ``read_gray[1]`` to the read pointer's first stage
   * - Reset pins, bound 7.0 ns
     - +5.611
     - +4.952
     - ``link_rst_n`` to ``u_link_reset.stage1``

At placement the macro reads are the tightest paths: the macros' slow read
access is 6.45 to 6.86 ns, and with ideal clocks they have only 0.07 ns
(banks) and 0.17 ns (hit store) of the period left. The built tree clocks
the macros about 1.2 ns ahead of the registers at the slow corner (their
fast-corner lead of 0.5 ns for input hold), and the read paths gain that
lead, so in the layout they come out near +0.95 ns like the rest. The
vote's read-modify-write into ``wr_q``, the ingress enable into ``hits``
and the fitter's multiplier and pass are all above +0.97 ns. The crossings
and the reset pins keep more than 4.9 ns under the 7.0 ns bound.

Decisions
---------

- No RTL change. Every unit meets 7.692 ns with about 1 ns to spare in the
  layout, so the vote latency keeps its spare cycle, the read-modify-write
  bypass stays one cycle, and the shared sources are not touched.
- No macro moves. The floorplan is release 1.4's, and the pins are placed
  from the unmoved macros exactly as in the base revision (review row G1).
  A pin table from the grade's final DEF equals ``doc/integration_pins.rst``
  but for the name of the DEF in its first line, and
  ``scripts/macro_origins.py`` against release 1.4's base DEF finds 0 of 7
  macros moved (table in run 023).
- Flow: the grade is laid out by the same scripts as the base revision, with
  its own constraints. The first full layout met setup by +0.96 ns in
  sign-off's slack group but failed its electrical group on the clock
  gates' test enables (run 021), which led to the scan-enable repair in the
  clock tree stage; the clock tree's balancing of run 021 is shared by all
  levels.
