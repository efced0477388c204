Run 006: first full sign-off of the base revision
=================================================

``signoff run signoff/alewife_cmt.toml --record`` on the routed base revision
at commit ``aba5a39`` (final DEF and GDS from ``make final``), 21 minutes on 8
jobs. Verdict::

  SIGNOFF PASS alewife_cmt: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS (ns)
     - Hold WNS (ns)
   * - func
     - slow_1p08V_125C
     - +1.665
     - +0.339
   * - func
     - typ_1p20V_25C
     - +3.574
     - +0.182
   * - func
     - fast_1p32V_m40C
     - +4.049
     - +0.083
   * - shift
     - slow_1p08V_125C
     - +2.336
     - +0.339
   * - shift
     - typ_1p20V_25C
     - +4.520
     - +0.182
   * - shift
     - fast_1p32V_m40C
     - +5.787
     - +0.083

TNS is 0 everywhere. Clock latency 1.75 ns, skew 0.161 ns, clock-pin slew 53 ps
at the typical corner, port skew 0.050 ns. DRC 0 (main rules), LVS clean,
antenna 0, router violations 0. Power on the workload run is 80.8 mW (macros
29.4, clock 15.2, switching 10.4, leakage 0.014). Static IR drop is 1.04 mV
(0.087%) with the supply fed at the 21 VDD and 22 VSS pin shapes on
TopMetal1, so nearly all of the 3% budget is left to the chip's grid.
Synthesis held 44,881 cells; the routed block has 52,030. The figures are in
``runs/signoff.csv``, written by the sign-off command's ``--record``.

What the run left out or only estimated, as its notes say:

* The kit's extra DRC rules were not run (``extra_rules = false``, as at a
  release of a block over 10,000 cells), and the density rules were not
  checked. TopMetal1 stripes cover about 4.4% of the block against the kit's
  minimum density of 25%, so metal fill is left to chip integration.
* The SRAMs are black boxes for DRC and LVS.
* The equivalence of the final netlist with the RTL is a full proof for all
  but 316 of 28,383 compare points (lane ``product_tick`` bits), which rest
  on 20,000 random cycles.
* Crossings: the reset bypass in shift mode is listed with a reason and not
  verified, and Gray coding is left to the bench.
* Power leaves out glitches; IR drop is static with ideal supplies at the pins.
* Four mutants survive within the bars (28 of 30 and 18 of 20): the fitter's
  ``span`` and a lane's ``lookup_valid`` losing their reset (both written
  before any use), pass 3 accumulating a sum that no output uses, and the age
  saturation on the entry inserted from the release buffer, which reaches
  the queue with a small age.
