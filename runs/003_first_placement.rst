Run 003: six-lane floorplan and first placement
===============================================

The six-lane netlist (44,971 cells) was placed in the outline that
``scripts/core_size.py`` derived from it: die 2196.48 x 2211.30 um, L core
3.886 mm2, notch 878.88 x 997.92 um. Two bank pairs sit along the south edge
and one in the northwest arm, with the hit store under the notch. Timing is at
the slow corner with the func constraints, ideal clocks and global-route
parasitics.

.. image:: images/alewife_cmt_place_congestion.png
   :width: 300

Diagnosis and fixes
-------------------

A first placement in the eight-lane outline (22.7% utilization) missed core_clk
by 0.33 ns and overflowed 181 tracks, because the logic spread thin across a
die sized for eight banks. In the six-lane outline the plain placement met
(+0.22 ns), and the worst placement-caused path was lane 1's product
multiplier, placed in the band above its upper bank: the wire from
``input_data`` added about 0.94 ns at 0.145 pF. A timing-driven incremental
placement pass buffers that wire. Three more faults came out of the reports:

* Tie cells: every tied pin had its own cell (about 2,300). Neighbouring pins
  now share one, eight loads a cell (278 cells for 2,219 pins).
* ``test_mode`` drove 20 loads against the fanout limit of 8; it now has a
  buffer tree.
* After buffer removal all eight ``scan_out`` ports shared the constant-low
  net, so stitching wired every scan output to chain 7. The stitch now
  disconnects them first.

.. list-table::
   :header-rows: 1

   * - Run
     - Utilization
     - core_clk WNS (ns)
     - link_clk WNS (ns)
     - Global-route overflow
   * - Eight-lane outline
     - 22.7%
     - -0.33
     -
     - 181 tracks
   * - Six-lane outline, plain placement
     - 51.2%
     - +0.22
     - +1.73
     - 45 tracks
   * - Six-lane outline, timing-driven pass
     - 50.9%
     - +0.89
     - +2.63
     - 34 tracks on 34 edges

TNS is zero on both clocks. The remaining overflow is one track on each of 34
edges, all in the gap between the two south pairs beside bank 1, where the
channels' vertical wiring meets the south pins; the densest area is 82% of
what detailed routing can fill. Channel densities are 37%, 26% and 43%, under
the 50% of design review row R6.

Worst remaining paths (all met): the fitter's multiplier product (38 cells,
+0.89 ns), its ``sum_uu`` accumulator (+1.01 ns), lane 1's ``product_tick``
(+1.40 ns), and the bank reads from ``A_DOUT`` into ``rd_q`` (+1.08 ns before
any early macro clock). Chains came out at 1,233 or 1,234 core_clk flops each
and 89 link_clk flops on chain 7; the placed design holds 49,646 instances.

Not checked in this run: hold at the fast corner (the flow loads the slow
views only until the clock tree), the clock tree, routing. The fitter was
placed in the southeast corner, not in the arm beside the notch where the plan
keeps whitespace for the shower veto; a placement region for it is open.
