Run 007: base revision on the region floorplan
==============================================

The base revision was laid out again with four changes to the floorplan and
flow, and signed off. The RTL is unchanged. The layout comes from the flow
scripts of commit ``c05f0f6``; the sign-off ran on that layout with
``--record``. Verdict::

  SIGNOFF PASS alewife_cmt: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Notch keep-out
--------------

In run 006 a Metal4 wire, its Via4 and a Metal5 wire reached about 0.1 um
past the notch's horizontal inner edge, because the routing obstructions
started 0.48 um inside the notch and the router only keeps its spacing from
an obstruction. The obstructions on every routing and cut layer now start on
the notch edges themselves. The floorplan check gained a rule that reads every
shape of the final GDS, on every layer and at every depth, and fails on any
that reaches past the notch edges (the boundary layer 189/4, which the GDS
draws as the die's bounding box, is left out). On the GDS of run 006 it fails::

  FAIL notch shapes: 5 shapes of run006_final.gds on 33 layers reach past the notch edges
       50/0 shape of alewife_cmt at (1334.300, 942.800)-(1334.500, 1213.480)
       50/0 shape of VIA_Via4_YX at (1334.295, 1213.235)-(1334.505, 1213.525)
       67/0 shape of alewife_cmt at (1271.420, 1213.280)-(1334.500, 1213.480)
       67/0 shape of VIA_Via4_YX at (1334.255, 1213.280)-(1334.545, 1213.480)
       66/0 shape of VIA_Via4_YX at (1334.305, 1213.285)-(1334.495, 1213.475)

On this run's GDS it passes with 0 shapes. The ``cand_`` pins still touch the
vertical edge from inside. The router reports each of the 67 pins as a Metal3
short against the obstruction, with a box of zero width on the edge; the
sign-off's routing check and the kit's DRC deck, which do not see
obstructions, find no fault there.

Fitter region
-------------

The fitter, its clock gate, the output link, the link reset synchronizer and
the 12,119 combinational cells that feed only them are placed in an exclusive
region round the notch's inner corner (doc/plan.rst, Fitter region). The
floorplan check measures it on the placed DEF::

  ok   region: 2 boxes, 642842 um2, 14909 members of 257826 um2, utilization 40.1 % (limit 65 %)

.. image:: images/alewife_cmt_region.png
   :width: 320

The region lengthened the wires between the queue in the band and the
fitter: total wire length rose from 3.02 to 3.31 m, and the setup slack at
the slow corner improved from +1.665 to +1.795 ns.

Slew at the hit store's tied pins
---------------------------------

The first sign-off run on the region floorplan failed one check::

  FAIL  electrical   17 of 19 items passed
        fail slew/func/slow_1p08V_125C: 5 pins over; worst u_hit_store.u_ram.u_macro/A_BM[10] 0.6295 ns (at most 0.5952)

The hit store's bit-mask pins are tied high by one shared tie cell. The region
now covers the band under the store's pins, and the tie cell, which belonged
to no group, was legalized outside the region, about 130 um from the pins. A
tie cell placed within a macro halo of the region now joins the region's
group, and the slew at A_BM[10] fell below the limit (the electrical check
passes with its worst pin at 0.3214 ns, a bank's A_MEN).

Macro clock offset
------------------

The plan now derives the offset that the macros need at the fast corner,
0.29 ns, and sets a floor of 0.35 ns, below which the clock-tree stage stops.
This run's branches reach 0.53 and 0.52 ns (southern pairs), 0.49 ns (hit
store) and 0.47 ns (northwest pair).

Results
-------

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup (ns)
     - Hold (ns)
     - Recovery (ns)
   * - func
     - slow_1p08V_125C
     - +1.795
     - +0.346
     - +2.334
   * - func
     - typ_1p20V_25C
     - +3.423
     - +0.188
     - +4.664
   * - func
     - fast_1p32V_m40C
     - +3.968
     - +0.098
     - +5.961
   * - shift
     - slow_1p08V_125C
     - +2.669
     - +0.347
     - +1.914
   * - shift
     - typ_1p20V_25C
     - +4.746
     - +0.188
     - +4.283
   * - shift
     - fast_1p32V_m40C
     - +5.907
     - +0.098
     - +5.604

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 006
     - Run 007
   * - Setup slack, slow corner (ns)
     - +1.665
     - +1.795
   * - Hold slack, fast corner (ns)
     - +0.083
     - +0.098
   * - Standard-cell area (um2)
     - 952,509
     - 958,613
   * - Wire length (m)
     - 3.02
     - 3.31
   * - Power on the workload run (mW)
     - 80.8
     - 82.0
   * - Static IR drop, worst rail
     - 0.087%
     - 0.106% (1.27 mV on VDD)
   * - Shapes past the notch edges
     - 5
     - 0
   * - Mutants caught
     - 28 of 30, 18 of 20
     - 28 of 30, 19 of 20

DRC (main rules) and LVS are clean, antenna 0, clock skew 0.189 ns, port
skew 0.063 ns, clock-pin slew at most 91 ps, 52,255 placed cells, coverage 99.2% of lines and 96.7% of
branches. ``runs/signoff.csv`` holds the recorded figures.

Mutants
-------

The burst case gained a section in which a hit is written at the take that
moves the last queue place forward, so the age counted there decides whether
three entries one hit past the limit are dropped. The mutant that drops the
age saturation on that place (mutant 103) now fails the burst run. The run 006
record placed this mutant on the entry inserted from the release buffer; the
mutated netlist shows it on queue place 6. Three mutants survive, and no test
can tell them from the design:

* The fitter's ``span`` without reset. The register is loaded at the end of
  pass 3 of every fit and read only by the accept decision after that load and
  in the record that follows it. A core reset abandons a fit in progress
  without a record, and ``span`` has no register address, so no port value
  depends on it before its first load, from any start state.
* Lane 5's ``lookup_valid`` without reset. It reloads ``product_valid``,
  which has a reset, at every lane clock edge, and the lane's clock gate is
  open during a core reset. The reset lasts at least 4 core_clk cycles with
  both clocks running (interface specification, Resets), so the flop is 0 at
  every release in the design and in the mutant.
* Pass 3's guard on ``sum_uw`` stuck at 1, which clears the sum at the start
  of pass 3 instead of holding it. The specification (Fit, Pass 3 and Result)
  uses only Se and n2 after pass 2; the line sums of pass 3 are read by
  nothing, and the next fit clears them at its start. The RTL follows the
  specification, so nothing was changed.

Not run or open
---------------

* The kit's extra DRC rules (``extra_rules = false``) and the density rules.
* The flow's own clock slew target of 0.2 ns is missed at the fitter's clock
  gate output (0.29 ns at the slow corner), which has drive strength 1 and
  feeds the root buffer of its tree; the sign-off's clock checks pass at the
  Liberty limits.
* The equivalence of the final netlist with the RTL rests on random runs for
  316 of 8,720 registers (the lanes' ``product_tick`` bits), as in run 006.
