Run 027: release 1.6 from a clean checkout
==========================================

A clean clone of ``9bbe59e`` with an empty ``build/`` ran ``make -k -j4
signoff SIGNOFF_FLAGS=--record``: it built the four levels from the sources
to GDS, ran the own checks on each routed layout, wrote the hand-off views
and ran the sign-off command on the four configurations side by side at 4
threads each, the kit's extra DRC rules included. ``--record`` wrote
``runs/signoff.csv`` from this run, so its ``record`` group compares
nothing; the commit after ``9bbe59e`` holds that file.

The four levels' layouts were built once, and their final DEFs equal the
working build's of run 026 (sha256 ``4aac7f67…``, ``fa539ede…``,
``68d45e2c…`` and ``6ca57790…``). The four sign-offs then ran side by side
and took more than the machine's 48 GiB during DRC: the kernel killed
revision 3's sign-off, as in run 024, and it ran again alone in the same
clone with ``make signoff-r3 SIGNOFF_FLAGS=--record``.

Verdicts
--------

::

  SIGNOFF PASS alewife_cmt: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS alewife_cmt_veto: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF PASS alewife_cmt_f130: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF PASS alewife_cmt_r3: 30 passed; not applicable: rebuilt, levels, faults, record (run again alone; DRC 3327 s)

  base  goals  power_mw 66.797 (at most 75.2); clock_skew_ns 0.21011 (at most 0.4)
  f130  goals  power_mw 77.539 (at most 83.2); clock_skew_ns 0.21051 (at most 0.4)
  veto  goals  power_mw 69.829 (at most 79.1); cells_moved 0 (at most 0)
  drc   3279 s (base), 3589 s (final revision, grade), main and extra rules, 0 markers

CI (``HOME= bash .ci/run`` on a clean clone of ``4abd239``, the release's
code with run 026's records): 14 passed, 0 failed.

The ``record`` group is not applicable in these runs because ``--record``
wrote ``runs/signoff.csv`` instead of comparing with it.

Figures
-------

Release 1.5's figures (run 024) are in parentheses.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base revision
     - Final revision
     - 130 MHz grade
   * - Power (mW)
     - 66.80 (67.79)
     - 69.83 (70.80)
     - 77.54 (77.44)
   * - By group: clock, registers, logic, SRAM (mW)
     - 13.46, 20.76, 3.17, 29.41
     - 15.18, 21.69, 3.56, 29.40
     - 16.21, 24.49, 3.62, 33.23
   * - Func setup, slow (ns)
     - +0.984 (+1.309)
     - +0.888 (+1.309)
     - +0.874 (+1.023)
   * - Func hold, fast (ns)
     - +0.071 (+0.080)
     - +0.011 (+0.042)
     - +0.081 (+0.084)
   * - Shift setup, slow (ns)
     - +1.352 (+3.632)
     - +1.208 (+3.544)
     - +0.232 (+2.359)
   * - Reset pin recovery, func / shift, slow (ns)
     - +4.828 / +2.496
     - +4.772 / +2.272
     - +3.748 / +1.195
   * - Clock skew (ns)
     - 0.210 (0.186)
     - 0.986 (0.873)
     - 0.211 (0.228)
   * - Data transition, worst (ns)
     - 1.067 (1.022)
     - 1.223 (1.096)
     - 0.947 (1.094)
   * - Static IR drop, worst rail
     - 0.125%, 1.50 mV
     - 0.143%, 1.71 mV
     - 0.100%, 1.20 mV
   * - Cells, synthesized / placed
     - 40,864 / 53,369
     - 44,507 / 60,597
     - 44,525 / 57,209
   * - Frozen check
     -
     - 12,609 added, 5,381 removed, 0 moved, 0 resized, 22,075 nets
       rerouted; outline, pins, pin order, ports 0 changes
     - outline, pins, pin order, ports 0 changes

The worst func setup path of the base revision runs from the fitter's state
into the multiplier, of the final revision into ``u_fitter.u_pass.sum_uu[31]``,
and of the grade from a bank read into ``g_lane[0].u_lane.rd_q[18]``. The
final revision's worst hold is a spare flop's output into
``u_fitter.u_pass.distance[1]``'s scan input at the fast corner, +0.011 ns;
with the kit's 0.1.4 cell views the flow's timer gives -0.016 ns there
(``make veto-liberty-check`` on the same layout). The shift mode's worst
setup is the reset pin through the test-mode bypass into a clock gate's
enable, which the reset bound of 8.0 ns (7.0 ns in the grade) times from the
clock's mean arrival. The mutants of every level are 28 of 30 and 19 of 20
with the three survivors of release 1.5.

Own checks
----------

Run by ``make signoff`` on each routed layout in the clean clone:

- scan shift through 8 chains: 8,860 flops in the base revision, 9,578 in
  the others: SCAN CHECK PASS;
- four-state reset on the RTL and the placed netlist: RESET CHECK PASS;
- clock slew, worst clock net: 0.166 ns (base), 0.177 ns (final revision
  and revision 3), 0.195 ns (grade), each within the 0.2 ns target;
- TopMetal2: 0 shapes; notch: 0 shapes past the notch edges;
- vote latency: edge 11 for every hit.

The pins and macros of the final layouts were compared with release 1.5's
in the working build (run 026): ``PINS`` sections and die areas identical,
0 of 7 macros moved, 127 pin table rows equal.

Not run or not met
------------------

- No ``--release`` run: a release run compares with ``runs/signoff.csv``,
  which this run wrote.
- Idle power, the kit's density rules and revision 3's Liberty cross-check
  were not run.
