Run 021: latency balancing of the register tree, and the gates' test enables
===========================================================================

Sign-off's clock skew, which counts every register of these flat levels,
was 1.033 ns in release 1.4's base revision and 1.138 ns in its final
revision and revision 3 (runs 018 and 019), against 0.353 and 0.810 ns in
release 1.3. This run finds the cause, changes the clock tree stage that
every level shares, and rebuilds the four levels. Sign-off figures come
from ``--only`` runs of every group but DRC on the working build, the ones
that wrote ``runs/signoff.csv`` (run 023).

Cause
-----

The tree builder's own report on release 1.4's base revision already had
the registers spread over 837 ps (``CTS-0901 Latency 2159.8 - 2997.0 ps``),
and the inner buffers were upsized to ``sg13g2_buf_8`` after it had
balanced the tree (run 016). After the tree stage the registers' clock pins
spread from 1.873 to 2.805 ns at the slow corner:

.. list-table::
   :header-rows: 1

   * - Registers (release 1.4, base, tree stage)
     - Count
     - Arrival, slow corner (ns)
   * - Behind the fitter's gate
     - 1,601
     - 1.873 to 2.240
   * - Behind the other 43 gates
     - 6,339
     - 2.142 to 2.515
   * - On the free clock
     - 824
     - 2.056 to 2.805

The earliest were the fitter's gated branch, and the latest a few ingress
answer registers and spare flops on ``sg13g2_buf_4`` leaves at the end of a
branch 13 levels deep. Between them, the gated branches sat wherever the
tree builder had put their gates.

Fix
---

``flow/clock_balance.tcl`` runs in the clock tree stage once the inner
buffers, the gates' root buffers and the fitter region's buffers are final,
and before the macro branches (design plan, Clocks and resets). It first
gives each driver above the latest 1% of the registers one step more drive,
from the leaf upward while every register under it arrives after the
median. Then, in rounds, every node of the tree whose latest register
arrives 0.15 ns or more before the latest register of all gets a chain of
delay cells and buffers at its input, as high in the tree as possible, sized
by the cells' nominal delays to bring its latest register to 0.05 ns short
of the target. Each round times the tree again and corrects.

A first form put one ``sg13g2_buf_2`` at each early node per round and
took the latest register of each round as the new target. The pads pushed
that target up from 2.53 to 2.78 ns as they went, and the base revision took
2,974 pad buffers. With a fixed target and delay cells it takes 398.

.. code-block:: text

   clock balance: registers 1.848 to 2.781 ns at the slow corner before balancing
   clock balance: 38 drivers upsized, registers 1.848 to 2.552 ns
   clock balance: 181 cells at 180 nodes, registers 2.162 to 2.538 ns
   clock balance: 167 cells at 167 nodes, registers 2.351 to 2.538 ns
   clock balance: 398 pad cells in all

Results
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Sign-off clock skew, release 1.3
     - Release 1.4
     - Release 1.5
     - Registers after routing, slow corner (flow)
     - Pad cells
   * - Base revision
     - 0.353 ns
     - 1.033 ns
     - 0.186 ns
     - 2.271 to 2.474 ns
     - 398
   * - Final revision
     - 0.810 ns
     - 1.138 ns
     - 0.873 ns
     - base tree as above; ECO subtrees 2.36 to 3.24 ns
     - the base's
   * - Revision 3
     - 0.810 ns (the final revision's tree)
     - 1.138 ns
     - 0.873 ns
     - as the final revision
     - the base's
   * - 130 MHz grade
     -
     -
     - 0.228 ns
     - 2.002 to 2.245 ns
     - 394

The base revision and the 130 MHz grade meet the 0.40 ns goal of their
configurations. The final revision and revision 3 do not, and carry no such
goal (review row G3). Their ECO hangs new subtrees on the base revision's
locked tree, and two of them arrive late (the router's timer on the final
revision's fixed layout with placement wire estimates, slow corner):

- ``u_peak_queue.queue_veto_ratio[0]`` (3 registers, 3.24 ns). The ECO hung
  their root on the net of queue entry 0's gate, about 1.7 mm away, through
  five clock repeaters.
- The fitter pass and segment registers under ``eco_clock_clk_0_10``
  (37 registers, 2.99 to 3.03 ns). Their root hangs on a leaf-level net of
  the fitter's gated branch, and a subtree of four levels follows it.

Those two subtrees, not the base tree, set the final revision's skew. The
ECO itself is not changed in this release. Setup, hold and port skew stay
within their limits in every level.

The macro branches keep their lead. At the fast corner the tree stage pads
each branch to 0.5 ns ahead of the registers' mean arrival, which is now
the balanced one: 0.491 ns in the base revision (0.503 in release 1.4) and
0.513 ns in the 130 MHz grade, above the 0.35 ns floor that the macros'
input hold needs. Sign-off's hold passes at every corner.

Hold buffers
------------

.. list-table::
   :header-rows: 1

   * - Level
     - Release 1.4
     - Release 1.5
   * - Base revision
     - 503 at the tree stage, 16 and 0 in the fix stage's two rounds
     - 395 at the tree stage, 26 and 6
   * - Final revision
     - 109 in the ECO, 11 and 12 in the fix stage
     - 116 in the ECO, 12 and 0
   * - Revision 3
     - none (metal only)
     - none (metal only)
   * - 130 MHz grade
     -
     - 417 at the tree stage, 0 and 0

Power
-----

The pads and the larger drivers cost 0.7 mW in the base revision: sign-off's
clock network group is 14.54 mW against 13.80 mW in release 1.4, and the
workload power 67.79 mW against 67.09 mW. The final revision and revision 3
draw 70.80 mW against 70.11 mW. All stay under their goals of 75.2 and
79.1 mW.

The gates' test enables
-----------------------

The 130 MHz grade's first full layout met setup (+0.958 ns) and its power
and skew goals (77.38 mW, 0.226 ns) but failed sign-off's electrical group
in both modes:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed
     fail slew/func/slow_1p08V_125C: 5 pins over; worst u_fitter_gate.u_gate/SCE 1.673 ns
       (at most 1.25), u_peak_queue.u_settings_gate.u_gate/SCE 1.657 ns (at most 1.25)

Synthesis buffers ``scan_en`` to the 44 gates' ``SCE`` pins with small
inverters. The placement stage's scan-enable tree takes those inverters as
its sinks, and the clock tree stage then moves each gate to the centre of
its registers, so the fitter's gate ended about 1.2 mm from the drive-1
inverter that drives it. ``scan_en`` is constant in both modes'
constraints, so no repair saw that slew. The clock tree stage now runs one
``repair_design`` with ``scan_en`` free after the gates have moved. That
left one pin over in the grade's next layout (the first entry list's gate,
1.445 ns from ``rebuffer2``, an ``sg13g2_inv_1``), because the placement
estimate of those long wires reads lower than the routed ones. The stage
now also drives every gate's test enable from a cell of drive 4 at least (5
drivers in the base revision, 6 in the grade), and the electrical group
passes in all four levels, worst data transition 1.022 ns (base), 1.096 ns
(final and revision 3) and 1.094 ns (grade). Review row G6.
