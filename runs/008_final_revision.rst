Run 008: final revision with the shower veto
============================================

The final revision adds the shower veto of the requirements' final RTL drop in
the base revision's outline and pins. Every change to the sources is a patch
in ``eco/``, which ``make veto-sources`` applies to a copy of the frozen
sources in ``build/veto/src``.

Function
--------

The rule is the interface specification's section Shower veto: after the
refit, the span of the kept hits is cut into 16 segments by
``K = tdiv(2^20, span + 1)``, pass 3 sums each kept hit's charge into its
segment (17-bit sums that cannot saturate), and a candidate is vetoed when
``RATIO != 0`` and ``256 x Qmax > RATIO x Qtot``. ``flags[0]`` says that the
veto was enabled for the candidate's marker and ``flags[1]`` that it was
exceeded; with ``DROP`` set a vetoed candidate sends no record and counts in
``FIT_REJECTS``. ``VETO_RATIO`` (0x4C) resets to 0, and ``VETOES`` (0x76)
counts the vetoed candidates. At ``VETO_RATIO`` 0 the final revision gives the
base revision's words; only the readback of the register itself differs.

The fit keeps its fixed length of 1,280 cycles: the K division (24 cycles),
the scan for the largest segment sum (18) and the product on the shared
multiplier (7) leave 180 cycles to spare, against 229 in the base revision.
The workload with the veto on gives 4.000 cycles per word.

The review of the veto's plan worked concrete cases through the rule and
reported six findings (doc/design_review.rst, rows V1 to V6). All six were
faults of the documents, which were corrected; the cases of V2, V5 and V6
were added to the bench afterwards.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base revision
     - Final revision
   * - Synthesized cells
     - 44,888
     - 48,557 (+8.2%)
   * - Registers
     - 8,722
     - 9,440
   * - Cell area at synthesis (um2)
     - 1,814,721
     - 1,877,240
   * - Fitter schedule, cycles to spare of 1,280
     - 229
     - 180

Tests
-----

``eco/veto_tests.patch`` gives the reference model the veto behind a setting
(``Model(veto=True)``), a generator of four veto cases and bench runs that take
a list of cases, so each veto case runs with a base case in one of the twelve
runs: a clean muon (flags 01), a shower sent with flags 11 and one dropped, a
spread exactly at the ratio (256 x 250 = 40 x 1,600) and one step beyond, empty
segments, 256 hits of charge 511 with 200 in one segment, ratios 0, 255, 256
and 511, a ratio write between a marker and its fit, readback of every field,
``VETOES``, a refit that keeps no hit, spans of 7 and 1 ticks, one hit per
tick over a span of 143 at RATIO 16, 17 and 18, and the workload with the
veto on. Each veto check was seen to fail on a copy of the model with that
rule changed, and the runs with veto cases fail on the base RTL.

Layout
------

The final revision is placed and routed by the same stages as the base
revision, on the same floorplan script: outline, pins, macro positions,
region and grid are those of the base revision, and the sign-off's frozen
check holds outline, pin shapes and pin order to the base revision's final
DEF. The fitter region takes the veto:

.. image:: images/alewife_cmt_veto_region.png
   :width: 320

ECO on the base revision's routed database
------------------------------------------

The layout was first built as an ECO on the base revision's routed database
(``make eco-route``, ``flow/eco.tcl``). ``scripts/eco_patch.py`` compares the
two synthesized netlists register by register: random leaf values, then an
SMT solver with a fixed resource limit on every register input that the
random values found equal. A register input that differs or stays undecided
gets a copy of its new fan-in cone; the lanes and the broadcast, whose RTL the
patch leaves alone, keep the random result. The patch changed 802 register
inputs and added 718 registers with 10,029 copied cells (8,982 of them in the
fitter region). The stage swept 5,414 cells of dead logic, placed the new
cells with the start's cells locked, hung the new registers' reset net on the
top of the reset tree and their clocks on three subtrees, put 102 or 103 new
registers into each core scan chain, repaired the patch's nets alone and
routed again the nets whose pins changed (1,868 of the start's wires were
removed).

Its first layout failed the equivalence check at the hit store's
``A_ADDR[8]``, a difference that random values had missed; with the solver
the placed netlist was proved equal to the final RTL (the equivalence check gave EQUIVALENT),
with the region at 53.4% and the core chains at 1,335 and 1,336 flops. A
sign-off run of that layout then failed three checks::

  FAIL  parasitics   0 of 3 items passed
        fail slow_1p08V_125C: 2196 of 60338 loaded nets have no or partial parasitics (unrouted or open?)
  FAIL  electrical   15 of 19 items passed
        fail capacitance/func/slow_1p08V_125C: 3 pins over; worst u_hit_store.u_ram.u_macro/A_DOUT[0] 75.38 fF (at most 64)
  FAIL  slack        35 of 39 items passed
        fail hold/func/fast_1p32V_m40C: -0.037474 ns (at least 0), u_fitter.u_pass.charge4[4]$_DFF_PP0_/Q to u_fitter.u_pass.charge5[4]$_DFF_PP0_/D

A second attempt dropped the repair round on the global routes, whose
incremental global route had reported 0 nets, and gave the repair on
placement estimates margins of 20% on slew and 30% on capacitance and 0.15 ns
on hold. Its checks of parasitics, electrical limits, slack and routing::

  PASS  slack        39 of 39 items passed
  PASS  routing      6 of 6 items passed
  FAIL  electrical   15 of 19 items passed
        fail capacitance/func/slow_1p08V_125C: 2 pins over; worst u_hit_store.u_ram.u_macro/A_DOUT[0] 72.84 fF (at most 64)
  FAIL  parasitics   0 of 3 items passed
        fail slow_1p08V_125C: 2110 of 59766 loaded nets have no or partial parasitics (unrouted or open?)
  figures: wire_length_um=3.9168e+06 period_ns=8.695 setup_slack_ns=1.2416 hold_slack_ns=0.047798

Setup (+1.24 ns) and hold (+0.048 ns) now meet, and the routing check finds
every net connected, but the extraction still leaves 2,110 nets without full
parasitics, all of them nets that the ECO routed again, such as the new clock
subtrees' leaf nets. The cause was not found in the time of this run. The two
hit-store outputs over their capacitance limit drive both the start's read
register and the new charge logic; a buffer at each macro output would cure
them, but the repair on placement estimates did not see them.

The final revision that is signed off is therefore the full placement and
routing on the base floorplan; the ECO stays in the flow as ``make
eco-TARGET`` with its own build folder.
