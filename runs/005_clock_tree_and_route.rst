Run 005: clock tree, routing and GDS
====================================

The placed six-lane database went through the clock tree, routing, fill and
the GDS stream. Figures are from the flow's own reports at commit ``aba5a39``
(``build/cts/cts.log``, ``build/route/route.log``).

.. image:: images/alewife_cmt_route.png
   :width: 300

Clock tree
----------

A hand-built trunk to the L's centre was tried first and was worse. With the
tree built only below the trunk, the gated subtrees came out 0.4 to 0.7 ns
later than the free ones at the fast corner, since trees on separate nets are
not balanced against each other; without that restriction the tree builder
moved the trunk buffers and latency rose to 2.0 ns against 1.66 ns with no
trunk. The tree builder's own tree is kept. Its shape matches the plan: the
south-edge pin feeds a root buffer at (755, 245) um and a buffer at (868, 876)
um near the L's centre, which branches to the lane channels, the northwest arm,
the east band and the fitter's gate.

The 13 macro clock pins are taken off the tree before it is built and hung on
four short branches of their own, one per bank pair and one for the hit store.

.. list-table::
   :header-rows: 1

   * - Branch
     - Length
     - Offset before the registers, fast corner
   * - Bank pair 0
     - 783 um
     - 0.496 ns
   * - Bank pair 1
     - 836 um
     - 0.495 ns
   * - Hit store
     - 1,976 um
     - 0.403 ns
   * - Bank pair 2 (northwest arm)
     - 2,120 um
     - 0.354 ns

The offset needed at the fast corner is about 0.3 ns (macro input hold 0.32 to
0.45 ns plus 0.05 ns of hold uncertainty, against 0.14 ns of clock-to-Q and
about 0.07 ns of wire, with 0.1 ns of margin); the plan's 0.5 ns also covers
variation on the separate paths. The two long branches fall short of 0.5 ns
and still meet hold. Register insertion delay is 1.91 ns slow and 0.76 ns
fast, macro clock slew 0.038 to 0.133 ns at slow (held near 0.2 ns as design
review row R10 asks).

Design review row R10 after the tree, in the flow's view before routing: the
worst bank read from ``A_DOUT`` into ``rd_q`` at the slow corner arrives at
7.90 ns against 9.77 ns required (+1.88 ns, the early macro clock included),
and the worst input hold into a macro at the fast corner is +0.10 ns (a bank's
``B_DIN`` and ``B_ADDR`` in the northwest arm, the branch with the smallest
offset), with the 0.05 ns extra margin at the macro pins met. The sign-off
run gives hold at every corner (run 006).

After the tree the constraints are read again, setup is repaired at the slow
corner and hold at the fast one with a margin of 0.10 ns (0.05 ns more at the
macro pins). Setup WNS and TNS 0, worst hold +0.10 ns in the flow's view.

Routing
-------

Global routing with adjustments of 0.45 on Metal2, 0.40 on Metal3 and 0.15 on
Metal4 and Metal5 ends without overflow; signals stay on Metal2 to Metal5.
Antenna repair cut 135 violations to 3 and then 0. Detailed routing ends with
0 violations in about four minutes on 8 threads. The routed block has 52,030
cells without fill, 3.02 m of signal wire and 413,967 vias.

Two faults came from a first sign-off pass and were fixed in the scripts: the
macro branch nets had the names of their buffers, which broke the SPEF; and
repair had moved a load back onto ``link_rst_n``, so port nets are now
``dont_touch`` after ``buffer_ports``.

The scan check on the routed netlist first reported five broken chains: hold
repair had put delay cells on scan paths, which the check did not follow. With
delay cells taken as buffers, all eight chains shift through in their traced
lengths (1,233 or 1,234 flops, and 89 on chain 7), and the four-state reset
check passes on the routed netlist too.
