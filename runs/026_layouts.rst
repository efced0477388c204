Run 026: the four levels laid out again for the mended RTL, working build
=========================================================================

The mends of run 025 change the base revision's RTL, which every level
builds on, and the final revision's. The base revision and the 130 MHz grade
were laid out again in full, the final revision again as the ECO on the base
revision's fixed database and revision 3 as the change of its metal layers.
Outline, pins and macro origins are those of release 1.5: the hand-off DEFs'
``PINS`` sections and die areas equal release 1.5's, byte for byte, in the
base revision and the grade, ``make macro-origins`` against release 1.5's
DEFs gives "7 macros before, 7 after, 0 differ" for both, and ``make
pin-check`` and ``make f130-pin-check`` find all 127 rows of the pin table.

Sign-off ran in the working build on each level with every group but DRC and
``--record``. Each run below found something that the next commit mended;
the layouts of the last commit (``9bbe59e``) were signed off from a clean
checkout in run 027.

What failed and what followed
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Seen
     - Cause
     - Change
   * - The placement stage's constraint check: 2 unconstrained endpoints,
       ``u_core_reset.stage1/D`` and ``u_link_reset.stage1/D``
     - The first stage of each domain reset samples its pin on a data pin,
       and a pin with no input delay gives that endpoint no launch clock
     - The reset pins are timed from their clock (``d2bf06d``)
   * - ``make latency-check``: 3,060 clear errors; ``make reset-check``:
       ``cand_kind`` and ``scan_out`` unknown from 33.5 ns, and the RTL's
       assertions on unknown state
     - Both benches assumed that the reset clears every register with the
       pin; the domains now take it at the second edge
     - The benches wait for the second edge where the specification says
       so (``7f5f218``); both still fail with a reset pin tied off
   * - Sign-off's slack group in shift mode: recovery -13.268 ns,
       ``core_rst_n`` to every clear pin, 8,188 of 8,188 endpoints
     - The shift mode's 16 ns port budget as the pins' launch reference,
       under the 8.0 ns bound, through the test-mode bypass
     - 0 ns in shift (``cd4340f``), and in func too, where 3.5 ns had set
       the grade's worst setup figure to +0.451 ns on the pin's own path
       (``f9747cf``)
   * - The clock slew check of the final revision: 0.518 and 0.305 ns
     - Two ECO subtrees hung on nets of latency pads (a drive-2 buffer for
       one load)
     - The ECO climbs through pads (``6289167``)
   * - The same check, next layout: 0.235 ns on queue entry 0's gate
     - Four parts of the entry's new registers each hung a root on the gate
     - The parts that reach one gate share its root (``f534c98``)
   * - The grade's four-state reset check on the placed netlist:
       ``scan_out[2]`` unknown in 1,491 of 1,505 samples
     - Chain 2 ended on the hit store's read word, which loads the macro's
       unwritten output in every cycle
     - No chain ends on a flop that a macro drives (``538356e``)
   * - The grade's clock skew goal: 0.456 ns against 0.40 ns; lane 3's 552
       registers 2.35 to 2.47 ns against a mean of 2.14 ns
     - The fix stage put a repeater before lane 3's gate, after the
       balancing
     - The clock tree stage lays those repeaters before the balancing
       (``a912509``)
   * - The grade's clock skew, next layout: 0.426 ns; three registers of the
       hit store's read word at 1.956 ns against 2.15 to 2.38 ns for the
       rest
     - The three share a leaf net with the repeaters toward the word's far
       bits, so the balancing could not pad them at the leaf's driver
       without delaying the later bits
     - Such registers get a pad chain of their own (``9bbe59e``). The
       grade's clocks and slack groups then gave a skew of 0.211 ns, setup
       +0.874 ns, hold +0.081 ns and shift +0.232 ns. The base revision's
       final DEF was unchanged by it

Figures of the last complete working-build run
----------------------------------------------

From the runs at ``538356e``, before the last two changes of the clock tree
stage, every group but DRC, with ``--record`` (the grade failed only its
skew goal there). They show where the levels stood; run 027 gives the
signed-off figures of the final layouts.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base revision
     - Final revision
     - Revision 3
     - 130 MHz grade
   * - Power (mW)
     - 66.57
     - 69.58
     - 69.58
     - 77.25
   * - Func setup, slow (ns)
     - +1.570
     - +1.413
     - +1.413
     - +0.867
   * - Func hold, fast (ns)
     - +0.063
     - +0.025
     - +0.025
     - +0.071
   * - Clock skew (ns)
     - 0.201
     - 1.016
     - 1.016
     - 0.456 (goal 0.40, failed)
   * - Frozen check
     -
     - 12,663 added, 5,321 removed, 0 moved, 0 resized, 21,968 nets rerouted
     - 0 added, removed, moved or resized; 8 nets rerouted
     - outline, pins, pin order, ports: 0 changes

Revision 3 used the ``sg13g2_mux2_1`` and the tie-high of spare group 72
and the tie-high of group 35. The mutants of every level drew the three
survivors of release 1.5 (two registers that the running clock sets during
the reset, and mutant 91).

The release 1.5 layouts used for the pin and macro comparison were built
from a clean clone of ``f2c6d90`` on this machine. The grade's picture is
``images/run026_f130_region.png`` and the base revision's
``images/run026_base_region.png``, both of the placements at ``9bbe59e``.
