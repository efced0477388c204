Run 015: power breakdown of release 1.3
=======================================

This run takes apart the power that sign-off gave release 1.3 (run 014) on
the workload, before any change for power. Every figure of the workload
comes from run 014's sign-off outputs of the base and the final revision
(instance table, activity, netlist and typical parasitics), read by
``scripts/power_breakdown.py`` (``make power-breakdown POWER_OUT=...``).
The idle figures are this run's own, made by sign-off's power group on the
layouts of run 014 (``make power-idle`` and ``make veto-power-idle`` with
``POWER_LAYOUT`` naming run 014's build folder). Revision 3 changes the
metal layers alone and was not broken down.

The script traces the clock network from the clock ports through buffers
and clock gates to the registers and macros, and fails where another cell
drives a clock net, where a cell's name and its place in the tree disagree,
or where a cell outside the tree switches faster than data can. The traced
network holds 2,195 cells in the base revision and 2,600 in the final one,
the same cells that sign-off counts as its clock group. The table totals
must equal sign-off's ``power_mw`` to within 0.01 mW. On a copy of the base
revision's folder it failed three ways, as it must::

  instances.tsv cut at 5 MB:  FAIL: instances.tsv:109529: 5 fields, or no line end
  activity.tcl cut at 6 MB:   FAIL: activity.tcl:120068: not an activity line
  one register +20 uW:        FAIL: instances add up to 83.5848 mW, sign-off gives 83.5648 mW

By group
--------

Workload, typical corner, run 014 (mW). The clock network holds the clock
buffers and gates with the switching power of the clock nets that they
drive, and the registers hold their own clock pin energy.

.. list-table::
   :header-rows: 1

   * - Group
     - Base internal
     - Base switching
     - Base total
     - Final internal
     - Final switching
     - Final total
   * - Clock network
     - 8.558
     - 8.762
     - 17.321
     - 10.283
     - 9.628
     - 19.913
   * - Registers
     - 33.079
     - 0.702
     - 33.787
     - 34.360
     - 0.764
     - 35.130
   * - Combinational logic
     - 0.900
     - 2.144
     - 3.049
     - 1.003
     - 2.418
     - 3.427
   * - SRAM macros
     - 29.395
     - 0.011
     - 29.408
     - 29.382
     - 0.012
     - 29.396
   * - Total (leakage 0.014 and 0.016)
     - 71.932
     - 11.619
     - 83.565
     - 75.027
     - 12.822
     - 87.866

Each group equals sign-off's ``clock_``, ``sequential_``,
``combinational_`` and ``macro_power_mw`` to the last printed digit.

By unit
-------

Workload, run 014 (mW). Combinational cells keep no unit name after
synthesis, so unnamed logic and repair buffers go to the unit whose cells
read their output, and clock tree cells to the unit whose registers and
macros they clock. What feeds several units stays apart.

.. list-table::
   :header-rows: 1

   * - Unit
     - Base internal
     - Base switching
     - Base total
     - Final internal
     - Final switching
     - Final total
   * - ``u_ingress``
     - 0.911
     - 0.135
     - 1.047
     - 0.913
     - 0.141
     - 1.055
   * - ``u_broadcast``
     - 0.734
     - 0.268
     - 1.002
     - 0.732
     - 0.289
     - 1.021
   * - ``g_lane[0]``
     - 8.169
     - 0.901
     - 9.072
     - 8.165
     - 0.901
     - 9.068
   * - ``g_lane[1]``
     - 8.121
     - 0.913
     - 9.035
     - 8.118
     - 0.914
     - 9.033
   * - ``g_lane[2]``
     - 8.094
     - 0.817
     - 8.912
     - 8.090
     - 0.817
     - 8.908
   * - ``g_lane[3]``
     - 8.156
     - 0.845
     - 9.002
     - 8.153
     - 0.853
     - 9.007
   * - ``g_lane[4]``
     - 8.056
     - 0.838
     - 8.896
     - 8.053
     - 0.842
     - 8.896
   * - ``g_lane[5]``
     - 8.119
     - 0.869
     - 8.989
     - 8.116
     - 0.871
     - 8.988
   * - ``u_peak_queue``
     - 11.160
     - 1.621
     - 12.784
     - 12.219
     - 1.849
     - 14.071
   * - ``u_hit_store``
     - 1.327
     - 0.131
     - 1.459
     - 1.588
     - 0.204
     - 1.792
   * - ``u_fitter``
     - 2.966
     - 1.040
     - 4.009
     - 4.729
     - 1.762
     - 6.495
   * - ``u_link_out``
     - 3.811
     - 1.043
     - 4.855
     - 3.768
     - 1.061
     - 4.829
   * - Resets
     - 0.019
     - 0.000
     - 0.019
     - 0.019
     - 0.000
     - 0.019
   * - Spare cells
     - 0.662
     - 0.000
     - 0.663
     - 0.662
     - 0.000
     - 0.663
   * - Port buffers
     - 0.006
     - 0.009
     - 0.015
     - 0.006
     - 0.009
     - 0.015
   * - Clock tree, shared
     - 1.586
     - 1.918
     - 3.504
     - 1.663
     - 2.052
     - 3.715
   * - Logic between units
     - 0.036
     - 0.268
     - 0.304
     - 0.033
     - 0.257
     - 0.290

Ties, the scan enable tree and fill draw nothing. Each lane's figure holds
its bank (4.75 mW) and its clock tree (1.06 to 1.22 mW). The fitter's
parts, base and final: ``u_pass`` 1.700 and 2.053, ``u_reader`` 0.447 and
0.649, ``u_multiplier`` 0.220 and 0.209, ``u_divider`` 0.139 and 0.140, its
own registers and logic 0.509 and 1.623, unnamed logic 0.465 and 0.799, and
clock tree shared between its parts 0.529 and 1.022 with the gate. The
final revision's 4.3 mW over the base lie in the fitter (2.5), the peak
queue (1.3), the hit store (0.3) and the shared clock tree (0.2).

The flow's figure
-----------------

``make power-report`` runs the router's ``report_power`` on the flow's own
fix database (``flow/power_report.tcl``), with sign-off's typical
parasitics and every pin's activity from sign-off's ``activity.tcl``
(200,885 pins and ports annotated, none left). Run 014's layouts (mW):

.. list-table::
   :header-rows: 1

   * - Group
     - Base, flow
     - Base, sign-off
     - Final, flow
     - Final, sign-off
   * - Sequential (internal)
     - 18.972 (18.264)
     - 33.787 (33.079)
     - 19.804 (19.034)
     - 35.130 (34.360)
   * - Combinational
     - 3.026
     - 3.049
     - 3.402
     - 3.427
   * - Clock
     - 17.318
     - 17.321
     - 19.909
     - 19.913
   * - Macro
     - 29.408
     - 29.408
     - 29.396
     - 29.396
   * - Total
     - 68.724
     - 83.565
     - 72.511
     - 87.866

With sign-off's own Liberty copies in place of the kit's typical views
(``POWER_LIBS``) the base figure is 68.734 mW, so the views do not make the
gap, and neither does the constraint file (the same instance figures
without it). The gap
lies wholly in the registers' internal power, in the energy of their clock
pin. The kit's scan flops give the clock pin one internal power group for
each state of D, Q, SCD, SCE and RESET_B and one more group without a
condition. For ``u_peak_queue.trim[4]``, a register that holds its value,
sign-off's timer adds both at full weight (2.45 and 2.49 uW, 4.94 uW in
all), while the router counts the clock pin once (2.45 uW). Sign-off's
register figure therefore holds about 14.8 mW (base) and 15.3 mW (final)
of clock pin energy counted twice. Sign-off's figure is the one of record.

SRAM macros
-----------

Both macro kinds take their power from the kit's own Liberty views at the
typical corner (1.20 V, 25 C), which the kit's datasheets give as
characterized at three corners: the two-port 512x32 from the PDK's SRAM
library, the single-port 512x64 from the flow platform's copy, whose power
data equal the PDK's view. No figure is an estimate of the project's. The
energy on a clock pin is a single value for each state of MEN, WEN and REN,
with no dependence on slew or load, and it falls to zero (or near it) while
MEN is low:

.. list-table::
   :header-rows: 1

   * - Macro, per rising clock edge (pJ)
     - Read
     - Write
     - Read and write
     - Leakage (nW)
   * - ``RM_IHPSG13_2P_512x32_c2_bm_bist`` (each port)
     - 36.01
     - 42.32
     - 47.61
     - 318.9
   * - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 68.90
     - 80.02
     - 91.42
     - 396.0

The timer weighs each state by the probability of its ``when`` condition,
built from the duties of the named pins in ``activity.tcl`` as if they were
independent, times the clock pin's transitions and the mean of the rise and
fall energy. The script repeats that sum and gets the timer's 29.395 mW.
In a bank, A_MEN and A_REN are one net (duty 0.712) and B_MEN and B_WEN
another (0.731), so the read state is weighed 0.712 x 0.712 = 0.507 in
place of 0.712, and the write 0.534 in place of 0.731. Taken as one signal
per net, a bank draws 6.53 mW in place of 4.75 and the seven macros 40.1 mW
in place of 29.4 (both revisions). The hit store's enables are three nets,
but their duties show that a cycle either writes or reads (MEN 0.263 =
WEN 0.177 + REN 0.086); weighed so, it would draw about 2.3 mW in place of
0.92 (0.177 x 80.02 + 0.086 x 68.90 pJ per cycle at 115 MHz, worked by
hand).

Idle power
----------

The idle case (``tests/cases/idle``, generated by ``model/gen_cases.py``)
configures the block as the workload does and then offers nothing for
30,000 core cycles, with both clocks running, before the closing status
reads. Sign-off's power group ran it on run 014's layouts through
``signoff/alewife_cmt_idle.toml`` and ``signoff/alewife_cmt_veto_idle.toml``,
counting activity from 20 to 260 us, which holds about 27,600 idle cycles
and neither the bank clear nor the reads::

  PASS  power  4 of 4 items passed, 264 s
        note: activity is counted from 20000 to 260000 ns of the run's 293913
  figures: power_mw=24.61

The run is not one of the bench's twelve runs in the design description:
sign-off takes the plusargs of ``[power] workload`` as they stand.

.. list-table::
   :header-rows: 1

   * - Idle, run 015 (mW)
     - Base internal
     - Base switching
     - Base total
     - Final total
   * - Clock network
     - 4.514
     - 4.761
     - 9.275
     - 10.524
   * - Registers
     - 15.321
     - 0.000
     - 15.327
     - 15.928
   * - Combinational logic and macros
     - 0.000
     - 0.000
     - 0.007
     - 0.008
   * - Total
     - 19.835
     - 4.761
     - 24.610
     - 26.461

By unit (base, then final): ``u_peak_queue`` 12.938 and 14.243,
``u_link_out`` 5.084 and 5.101, shared clock tree 3.504 and 3.715,
``u_ingress`` 1.018 and 1.018, ``u_broadcast`` 0.832 and 0.832, the spare
flops 0.650 and 0.649, ``u_hit_store`` 0.530 and 0.844, the resets 0.019.
The lanes and the fitter, behind their clock gates, draw 0.003 to 0.018 mW
each.

What the breakdown points at
----------------------------

Registers whose clock pin toggles in every cycle while their output changes
in under 2% of cycles (counted from ``activity.tcl``), workload of run 014:

.. list-table::
   :header-rows: 1

   * - Unit
     - Base registers
     - Base power (mW)
     - Final registers
     - Final power (mW)
   * - ``u_peak_queue``
     - 1,952 of 1,972
     - 9.428
     - 2,055
     - 9.913
   * - ``u_link_out``
     - 630 of 630
     - 2.819
     - 630
     - 2.776
   * - Spare flops
     - 131
     - 0.662
     - 131
     - 0.662
   * - ``u_ingress``
     - 123
     - 0.587
     - 123
     - 0.589
   * - ``u_hit_store``, ``u_broadcast``, resets
     - 32
     - 0.140
     - 34
     - 0.152
   * - Total
     - 2,868
     - 13.637
     - 2,973
     - 14.091

The candidate queue's entries and the output FIFO's storage have no clock
gate, so 16% of the workload's power and 73% of the idle power (18.0 of
24.6 mW with their share of the tree) go to clocking registers that hold
their value. Gating the queue by entry and the FIFO by word is the largest
saving in reach, and clock gating the spare flops costs nothing in
function. The lanes and the fitter are gated already and draw almost
nothing while idle. Of the remaining workload power, the banks take 28.5 mW
and the lanes' own logic and trees about 25 mW.

Two figures of the timer, not of the design, move the total by about as
much as any change would: the clock pin energy that sign-off counts twice
in every register (14.8 mW, base) and the bank enables weighed as
independent signals (10.7 mW too low). Any saving should be measured
against the same sign-off run, and the record should state both.

Not run or still open
---------------------

- Revision 3 was not broken down; it changes no cell and seven nets of the
  final revision.
- Glitch power is left out, as sign-off's note says: the activity comes from
  a simulation without cell delays.
- The corrected bank and hit store figures above are recomputations from
  the Liberty views, not sign-off figures, and the hit store's is worked by
  hand.
