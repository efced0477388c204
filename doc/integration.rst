Integration notes
=================

alewife-cmt is one flat hard block in IHP SG13G2, placed once on each trigger
chip beside the link macro. Its outline is an L: the die is 2196.48 x 2211.30
um, and the notch at its northeast corner, from (1317.60, 1213.38) um to the
corner, belongs to the chip and holds the link macro. Four levels share the
outline, the pins and the macro positions. The base revision reports 0 in the
record's flag bits, the final revision adds the shower veto, revision 3
changes its counting in the metal layers, and the 130 MHz grade has
revision 3's function at a faster core clock. Any of them can be placed in
the same site without a change at the chip level.

Hand-off views
--------------

Each revision's views are written by ``make views-base`` into ``build/views``
and by ``make views-veto`` into ``build/veto/views``, from that revision's
routed database and final DEF and GDS. ``make views`` writes both, ``make
r3-views-r3`` writes revision 3's into ``build/r3/views`` and ``make
f130-views`` the 130 MHz grade's into ``build/f130/views``.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``alewife_cmt.gds``
     - Final layout with the kit's cell and SRAM layouts merged in
   * - ``alewife_cmt.lef``
     - Abstract: the L as an ``OVERLAP`` shape, signal pins, the ``VDD`` and
       ``VSS`` pins on TopMetal1, obstructions on Metal1 to Metal5 and
       TopMetal1 within the L
   * - ``alewife_cmt.v``
     - Routed netlist without fill cells
   * - ``alewife_cmt_CORNER.spef``
     - Parasitics of the routed wires at each corner
   * - ``alewife_cmt_MODE_CORNER.lib``
     - Timing model of each mode (``func``, ``shift``) at each corner, library
       ``alewife_cmt_MODE_CORNER``
   * - ``alewife_cmt_MODE_CORNER.sdc``
     - The block's constraints in each mode, with the port budgets as numbers
       at that corner

The corners are ``slow_1p08V_125C``, ``typ_1p20V_25C`` and
``fast_1p32V_m40C``. The SRAMs have no m40C view, so the fast corner uses
their ``fast_1p32V_m55C`` view. Each timing model is written in a session
with its own corner alone, from the SDC of its mode and corner without the
``set_driving_cell`` line, so the arcs hold no delay of an assumed driver.
The clock insertion delay of the block is inside the arcs.

Each SDC stands alone. It names no file and no helper procedure, and it is
checked to load in OpenSTA with the view netlist and the kit's Liberty
without a warning. The budgets are counted from the clock's arrival at the
register nearest the mean, early for one edge of the window and late for
the other, as the view script measured it on the routed layout. Output
budgets written this way lose the common clock path credit between the
launching register and that register, so an output slack with the written
SDC is up to 0.11 ns smaller than at sign-off, and never larger. The check
in ``make views`` compares every port's slack with both forms.

Pins
----

Signal pins are 1.0 um long and 0.2 um wide and end on the die edge or on
the notch's vertical inner edge. ``hit_`` enters on the west edge on
Metal3, level with the ingress, so the hit finder can abut the west edge.
``cand_`` leaves on Metal3 along the notch's vertical inner edge (x =
1317.60 um), facing the link macro. The clocks, resets, test pins and scan
chains are on the south edge on Metal2, the ``core_clk`` group between the
two southern bank pairs and the ``link_clk`` group east of them. The tables
below are generated from the base revision's final DEF by
``make integration-pins``, and the final revision keeps these positions.

.. include:: integration_pins.rst

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional
     - Shift
     - Setup uncertainty
     - Hold uncertainty
   * - ``core_clk``
     - 115 MHz (8.695 ns)
     - 25 MHz (40 ns)
     - 0.26 ns
     - 0.05 ns
   * - ``link_clk``
     - 100 MHz (10 ns)
     - 25 MHz (40 ns)
     - 0.30 ns
     - 0.05 ns

The two clocks are asynchronous to each other, and every crossing between
them is inside the block. The mean clock arrival at the registers in
sign-off's clock check of release 1.6 (run 027) is given below; the final
revision and revision 3 are within 0.06 ns of the base revision. The timing models carry it as the block's insertion delay,
and the chip's clock tree must allow for it.

.. list-table::
   :header-rows: 1

   * - Clock
     - Level
     - slow_1p08V_125C
     - typ_1p20V_25C
     - fast_1p32V_m40C
   * - ``core_clk``
     - base revision
     - 2.215 ns
     - 1.425 ns
     - 0.969 ns
   * - ``core_clk``
     - 130 MHz grade
     - 2.258 ns
     - 1.438 ns
     - 0.967 ns
   * - ``link_clk``
     - base revision
     - 1.049 ns
     - 0.661 ns
     - 0.447 ns
   * - ``link_clk``
     - 130 MHz grade
     - 1.183 ns
     - 0.741 ns
     - 0.501 ns

``core_rst_n`` and ``link_rst_n`` are active low and may be asserted at any
time. Each is taken and released through a two-stage synchronizer in its
own domain, so the chip needs no timing on either edge, and only
``hit_ready`` and ``cand_valid`` fall at once with their pins. Each reset
must be held low for at least 4 cycles of ``core_clk`` and 4 cycles of
``link_clk`` (40 ns at the functional frequencies), and both clocks must
run while a reset is asserted and after it. After ``core_rst_n`` rises the
block clears its vote banks and accepts a word at the 516th ``core_clk``
edge at the earliest (interface specification, Resets). The reset pins are
bounded to 8 ns from the pin to their synchronizers and have no hold
relation to either clock.

Port budgets
------------

A budget counts from the mean arrival of its clock at the block's
registers. An input budget is the latest arrival of the input after that
edge, and an output budget is the time that the chip needs after the
block's output settles, before the next edge. The minimum is 0 ns
everywhere. Every input is timed with an ``sg13g2_buf_4`` driver and every
output with a load of 10 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Direction
     - ``func`` (ns)
     - ``shift`` (ns)
   * - ``hit_data``, ``hit_type``, ``hit_valid``
     - ``core_clk``
     - in
     - 3.5
     - 16.0
   * - ``hit_ready``
     - ``core_clk``
     - out
     - 3.5
     - 16.0
   * - ``cand_ready``
     - ``link_clk``
     - in
     - 4.5
     - 16.0
   * - ``cand_data``, ``cand_kind``, ``cand_valid``
     - ``link_clk``
     - out
     - 4.5
     - 16.0
   * - ``scan_en``, ``test_mode``, ``scan_in[6:0]``
     - ``core_clk``
     - in
     - 3.5
     - 16.0
   * - ``scan_out[6:0]``
     - ``core_clk``
     - out
     - 3.5
     - 16.0
   * - ``scan_in[7]``
     - ``link_clk``
     - in
     - 3.5
     - 16.0
   * - ``scan_out[7]``
     - ``link_clk``
     - out
     - 3.5
     - 16.0

``hit_ready`` is driven by a register, and every ``cand_`` output comes from
the output register, so the ``func`` timing models have no combinational
arc from an input to an output.

Test mode and scan
------------------

``test_mode`` is held at 1 in every test mode and at 0 in operation. With
``test_mode`` at 1 the reset synchronizers are bypassed, so the reset pins
clear the flops directly, and every SRAM enable is held off, so a shift
never writes a memory. ``scan_en`` selects the scan inputs of every flop
and opens every clock gate. The block is timed in two modes.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
   * - ``func``
     - 0
     - 0
     - 115 MHz and 100 MHz
   * - ``shift``
     - 1
     - 1
     - 25 MHz on both pins

Every flop is on one of eight chains. Chain 7 holds every ``link_clk`` flop
and shifts on ``link_clk``, and chains 0 to 6 share the ``core_clk`` flops.
Both clocks must run during a shift, and both reset pins must be held high.
The lengths below are those of the base revision's routed netlist, as the
scan shift check traced them; each core chain includes the base revision's
spare flops near it (see Spare cells). The final revision's ECO puts its 718
new flops in front of a register of each core chain: 1,356 flops on chain 3,
1,355 on the other core chains and 92 on chain 7 (run 027). Revision 3
changes no chain, and the 130 MHz grade's chains hold its 9,578 flops.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops on each chain
   * - 0 to 2
     - ``core_clk``
     - 1,252
   * - 3 to 6
     - ``core_clk``
     - 1,253
   * - 7
     - ``link_clk``
     - 92

Memories
--------

The block holds seven SRAM macros: six ``RM_IHPSG13_2P_512x32_c2_bm_bist``
vote banks and one ``RM_IHPSG13_1P_512x64_c2_bm_bist`` hit store. The BIST
ports of every macro (``BIST_EN``, ``BIST_CLK``, ``BIST_MEN``, ``BIST_WEN``,
``BIST_REN``, ``BIST_ADDR``, ``BIST_DIN``, ``BIST_BM`` on each port) are tied
to 0 inside the block and are not brought out, so a chip-level memory BIST
cannot reach these memories.

Supply
------

``VDD`` and ``VSS`` are the block's only supply pins. Both are vertical
TopMetal1 stripes 2.2 um wide at a pitch of 100.8 um, the two nets
alternating every 50.4 um, and the chip joins them from its TopMetal2 grid.
The L has 21 ``VDD`` and 22 ``VSS`` stripes, and the stripes under the notch
stop at its horizontal inner edge.

The static IR drop limit is 3% of 1.2 V (36 mV) on each rail, shared
between the block and the chip. In the sign-off of the base revision of
release 1.6 (run 027) the block's own drop, with ideal supplies at its
TopMetal1 pins and 66.8 mW on the workload run, is given below together with
the share left to the chip's grid and package. The final revision drops at
most 1.71 mV (0.143%) on ``VSS``.

.. list-table::
   :header-rows: 1

   * - Rail
     - Block's own drop
     - Left to the chip
   * - ``VDD``
     - 1.01 mV (0.085%)
     - 34.99 mV (2.915%)
   * - ``VSS``
     - 1.50 mV (0.125%)
     - 34.50 mV (2.875%)

The block's power from sign-off's power group on the typical corner
(workload: run 027; idle: run 023, on release 1.5's layouts, not run again):

.. list-table::
   :header-rows: 1

   * - Run
     - Base revision
     - Final revision
   * - Workload
     - 66.8 mW
     - 69.8 mW
   * - Idle (both clocks running, configured, no hit), release 1.5
     - 11.0 mW
     - 11.6 mW

The plan's worst-case estimate is about 131 mW, with every bank reading and
writing in each cycle and every register clocked, so the chip should size its
grid for that figure rather than for the workload run.

Notch keep-out
--------------

The block owns nothing past its L. The link macro abuts the notch's inner
edges: the vertical edge at x = 1317.60 um from y = 1213.38 um to the top of
the die, and the horizontal edge at y = 1213.38 um from x = 1317.60 um to
the east side. The LEF marks the L with its ``OVERLAP`` shape, and its
obstructions stop at the inner edges, so the notch is free on every layer
for the link macro and its wiring. The ``cand_`` pins end exactly on the
vertical edge.

Note that the GDS boundary layer (``prBoundary``) of the block covers its
whole bounding box, the notch included. The L is given by the LEF only.

The floorplan blocks every routing and cut layer from the inner edges
themselves, and the floorplan check of each final layout reads every shape of
its GDS and fails on any that reaches past the L. Both released layouts (run
009) have none; a layout that has not passed that check must not be abutted.

Metal fill and density
----------------------

The block holds fill cells (``sg13g2_fill_1`` to ``sg13g2_fill_8``) but no
metal fill and no decap cells. The kit's density rules were not checked on
the block. TopMetal1 covers about 4.4% of the block against the kit's
minimum of 25%, so metal fill on every layer and the density checks are
left to the chip.

TopMetal2
---------

The block draws nothing on TopMetal2, and its LEF has no TopMetal2
obstruction, so the chip may route and strap over the whole L on
TopMetal2. The chip's own TopMetal2 must keep the kit's rule TM2.bR: 5 um
between two lines where one is wider than 5 um and they run side by side
for more than 50 um, in straps and rings too.

Flag bits of the final revision
-------------------------------

The two low bits of a track record (``flags``, bits [1:0]) are 0 in the
base revision. In the final revision ``flags[0]`` is 1 when the shower veto
was enabled for the candidate, which is when the ``RATIO`` field of
``VETO_RATIO`` (0x4C) was not 0, and ``flags[1]`` is 1 when the candidate's
segment charges spread beyond that ratio. With the ``DROP`` bit of
``VETO_RATIO`` set, such a candidate sends no record. The register resets
to 0, and with it at 0 the final revision's records are identical to the
base revision's, so a chip that never writes ``VETO_RATIO`` sees the same
records from either revision. The rule and the counter ``VETOES`` (0x76) are
specified in the interface specification, section Shower veto.

Revision byte
-------------

``ID`` (0x7F) reads revision 1 in the base revision, 2 in the final
revision, 3 in revision 3 and 4 in the 130 MHz grade, in bits [15:8]. In the final revision each bit of that byte is
driven by a tie cell of its own, ``u_ingress.u_revision.g_bit[N].g_high.u_tie``
(``sg13g2_tiehi``) for a 1 or ``u_ingress.u_revision.g_bit[N].g_low.u_tie``
(``sg13g2_tielo``) for a 0, kept dont_touch through synthesis, the ECO and
the fix stage. Revision 2 has a tiehi on bit 1 and tielos on bits 0 and 2 to
7. Revision 3 was made this way: bit 0's load takes the output of
``spare_35_tie_high``, and the tielo keeps its own net, now without loads or
wires. A cell whose pins are all left open reads as removed in a netlist
comparison. A change of the metal layers alone sets bit N to the other level: cut the
bit's net at its tie cell's output and join it, in Metal1 to Metal5, to the
output of a tie cell of the other kind, for example a spare group's
``spare_K_tie_high`` (one load) or ``spare_K_tie_low_2`` (seven loads), which
stay within the fanout limit of eight with one load more. The base
revision's RTL is frozen, and there the revision byte is folded into the
read logic, so the base layout has no such cells.

Spare cells
-----------

Every layout holds the base revision's 131 spare groups of fifteen cells
(``spare_K_*``; mix, pitch and places in the design plan, section Spare
cells). Every input is tied low through the group's own tie cells, the flop's
reset high, and every output is open. To use a spare gate, disconnect its
inputs from the tie net and wire them, and its output, in the metal layers.
The spare flop ``spare_K_flop`` is already on core_clk through a local leaf
of the tree and on a core scan chain; a change that uses it rewires D (and
RESET_B, to the local reset net, if it needs a reset) and keeps SCD, SCE and
its place in the chain. The groups' places are in the hand-off DEF.

Revision 3
----------

Revision 3 is made from the final revision's layout by a change of the
metal layers alone: every cell, filler and fill stays where it is, and only
the nets that the change joins or cuts are routed again. Software sees two
changes. With ``DROP`` set, a candidate whose spread is exceeded counts in
``VETOES`` alone and no longer also in ``FIT_REJECTS``, so ``FIT_REJECTS``
counts only fits that fail a line or the span check. ``ID`` reads 0x0306.
With ``DROP = 0`` or ``RATIO = 0`` the records, answers and counters are
those of the final revision (interface specification, Shower veto). Port
timing, pins, views and hand-off files keep the final revision's form.

The change uses three spare cells of the fitter region: the
``sg13g2_mux2_1`` of group 72 (``spare_72_7_sg13g2_mux2_1``), whose high
input takes its own group's tie-high, and the tie-high of group 35 for
revision bit 0. All other spare cells stay unused: the 60 groups in the
fitter region keep every gate and flop except that mux, and the tie-highs of
groups 35 and 72 now drive two loads each, so they can take six more.

130 MHz grade
-------------

The 130 MHz grade (``alewife_cmt_f130``) is a drop-in for the other
revisions in the same site: the same outline, pins, pin order, ports,
macro origins, supply stripes and notch keep-out, and revision 3's function
with ``ID`` reading 0x0406. Its views are written by ``make f130-views``
into ``build/f130/views``, with the files, corners and checks of the other
revisions' views.

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional
     - Shift
     - Setup uncertainty
     - Hold uncertainty
   * - ``core_clk``
     - 130 MHz (7.692 ns)
     - 25 MHz (40 ns)
     - 0.26 ns
     - 0.05 ns
   * - ``link_clk``
     - 100 MHz (10 ns)
     - 25 MHz (40 ns)
     - 0.30 ns
     - 0.05 ns

The port budgets are those of the 115 MHz revisions (section Port budgets).
The reset pins, like every crossing inside the block, are bounded to 7.0 ns
from the pin to their synchronizers. The chip's hit finder must deliver
``hit_`` inputs within 3.5 ns of the grade's core_clk edge, which is 45% of
its period against 40% at 115 MHz.

The grade's mean clock arrivals are in the table of section Clocks and
resets, and its registers lie within 0.22 ns of each other at the slow
corner.

.. list-table::
   :header-rows: 1

   * - Run (sign-off's power group, typical corner)
     - 130 MHz grade
     - Final revision, 115 MHz
   * - Workload
     - 77.5 mW
     - 69.8 mW
   * - Idle (both clocks running, configured, no hit), release 1.5
     - 11.68 mW
     - 11.61 mW
   * - Energy per accepted hit on the workload run
     - 3.30 nJ
     - 3.36 nJ

The grade's own static IR drop is 1.11 mV on ``VDD`` (0.092%) and 1.20 mV on
``VSS`` (0.100%), which leaves 34.8 mV of the 36 mV limit to the chip. The chip's
grid should be sized for the plan's worst case scaled to 130 MHz, about
148 mW.

