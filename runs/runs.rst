Runs
====

One row per run that decided something. Timing is setup WNS and TNS at the slow
corner in ns; hold is at the fast corner. Area is the standard-cell area.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS core / link
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - 001 first synthesis, 8 lanes
     - 446e7c1
     - synthesis
     - -1.22 (estimate)
     - -110.4 (estimate)
     - not run
     - not run
     - not run
     - 54,144
     - 918,427
   * - 001 first synthesis, 6 lanes
     - 7aa650e
     - synthesis
     - -1.24 (estimate)
     - -134.1 (estimate)
     - not run
     - not run
     - not run
     - 44,971
     - 760,705
   * - 002 random start
     - ca1430b
     - bench
     -
     -
     -
     -
     -
     -
     -
   * - 003 first placement, 8-lane outline
     - 7aa650e
     - global route (trial)
     - -0.33 / not read
     - -1.13
     - not run
     - 181
     - not run
     - not read
     - not read
   * - 003 first placement
     - f6ef304
     - global route (trial)
     - +0.89 / +2.63
     - 0 / 0
     - not run
     - 34
     - not run
     - 49,646
     - 887,437 (with scan flops)

   * - 005 clock tree and route
     - aba5a39
     - GDS
     - 0 / 0 (flow view)
     - 0
     - +0.10 (flow view)
     - 0
     - 0
     - 52,030
     - 952,509
   * - 006 first full sign-off
     - aba5a39
     - sign-off: SIGNOFF PASS
     - +1.665 / met
     - 0
     - +0.083
     - 0
     - 0
     - 52,030
     - 952,509
   * - 007 base revision on the region floorplan
     - c05f0f6
     - sign-off: SIGNOFF PASS
     - +1.795 / met
     - 0
     - +0.098
     - 0
     - 0
     - 52,255
     - 958,613
   * - 008 final revision as an ECO (second attempt)
     - 769fa81
     - sign-off checks: parasitics and electrical fail
     - +1.242 / met
     - 0
     - +0.048
     - 0
     - not run
     - not read
     - not read
   * - 009 base revision, clean checkout, release
     - e8ccb93
     - sign-off: SIGNOFF PASS (release)
     - +1.795 / met
     - 0
     - +0.098
     - 0
     - 0
     - 52,255
     - 958,613
   * - 009 final revision, clean checkout
     - 56a30c6
     - sign-off: SIGNOFF PASS
     - +1.793 / met
     - 0
     - +0.090
     - 0
     - 0
     - 56,259
     - 1,031,363
   * - 010 final revision, ECO on the base routed database
     - 942a6f8
     - sign-off: SIGNOFF PASS (record)
     - +1.181 / met
     - 0
     - +0.019
     - 0
     - 0
     - 59,552
     - 1,067,219
   * - 011 base revision, clean checkout, release
     - 96efe8f
     - sign-off: SIGNOFF PASS (release)
     - +1.795 / met
     - 0
     - +0.098
     - 0
     - 0
     - 52,255
     - 958,613
   * - 011 final revision (ECO), clean checkout, release
     - 96efe8f
     - sign-off: SIGNOFF PASS (release)
     - +1.181 / met
     - 0
     - +0.019
     - 0
     - 0
     - 59,552
     - 1,067,219
   * - 012 base revision with spares, clean checkout, release
     - e230e37
     - sign-off: SIGNOFF PASS (ordinary with the extra DRC rules, and release)
     - +1.388 / met
     - 0
     - +0.101
     - 0
     - 0
     - 54,648
     - 998,778
   * - 012 final revision (ECO), clean checkout, release
     - e230e37
     - sign-off: SIGNOFF PASS (ordinary with the extra DRC rules, and release)
     - +0.638 / met
     - 0
     - +0.056
     - 0
     - 0
     - 61,545
     - 1,107,189
   * - 013 base revision without spares, same flow
     - 17aaea7
     - sign-off slack, placement, power: pass
     - +1.470 / met
     - 0
     - +0.103
     - 0
     - not run
     - 53,032
     - 974,469
   * - 013 base revision, spares fixed before placement
     - 17aaea7
     - sign-off: every check passes (run in parts)
     - +1.701 / met
     - 0
     - +0.091
     - 0
     - 0
     - 55,002
     - 992,388
   * - 013 final revision (ECO), patch repaired for setup
     - 17aaea7
     - sign-off: every check passes (run in parts)
     - +1.607 / met
     - 0
     - +0.041
     - 0
     - 0
     - 62,604
     - 1,108,462
   * - 013 revision 3 (metal-only ECO)
     - 17aaea7
     - sign-off: SIGNOFF PASS (ordinary, with the extra DRC rules)
     - +1.607 / met
     - 0
     - +0.041
     - 0
     - 0
     - 62,604
     - 1,108,462
   * - 014 base revision, clean checkout, release
     - 29a9beb (design and flow of 17aaea7)
     - sign-off: SIGNOFF PASS (ordinary with the extra DRC rules, and release)
     - +1.701 / met
     - 0
     - +0.091
     - 0
     - 0
     - 55,002
     - 992,388
   * - 014 final revision (ECO), clean checkout, release
     - 29a9beb (design and flow of 17aaea7)
     - sign-off: SIGNOFF PASS (ordinary with the extra DRC rules, and release)
     - +1.607 / met
     - 0
     - +0.041
     - 0
     - 0
     - 62,604
     - 1,108,462
   * - 014 revision 3 (metal-only ECO), clean checkout, release
     - 29a9beb (design and flow of 17aaea7)
     - sign-off: SIGNOFF PASS (ordinary with the extra DRC rules, and release)
     - +1.607 / met
     - 0
     - +0.041
     - 0
     - 0
     - 62,604
     - 1,108,462
   * - 015 power breakdown of release 1.3 (run 014's sign-off outputs; idle run on its layouts)
     - a545854
     - analysis: power by group and unit; idle power 24.61 mW (base), 26.46 mW (final)
     -
     -
     -
     -
     -
     - 55,002 / 62,604
     -
   * - 016 base revision, reset trees by place, inner clock buffers, platform Liberty
     - 212bc38
     - fix stage; sign-off timing groups only
     - +1.885 / met
     - 0
     - +0.077
     - 0
     - not run
     - 54,979
     - 1,005,018
   * - 016 final revision (ECO on the run 016 base)
     - 212bc38
     - fix stage; sign-off timing groups only
     - +1.605 / met
     - 0
     - +0.055
     - not read
     - not run
     - 61,853
     - 1,113,145
   * - 016 revision 3 (metal-only ECO on the run 016 final revision)
     - 212bc38
     - metal-only stage; sign-off timing groups only
     - +1.606 / met
     - 0
     - +0.055
     - not read
     - not run
     - 61,853
     - 1,113,145
   * - 017 clock gates, base revision (working build; sign-off power, slack, clocks, electrical)
     - f28f2ea
     - fix stage; sign-off groups only
     - +1.382 / met
     - 0
     - +0.071
     - 0
     - not run
     - not read
     - not read
   * - 018 base revision, whole sign-off with ``--record`` (working build)
     - 93f5011
     - sign-off: SIGNOFF PASS with the extra DRC rules
     - +1.306 / met
     - 0
     - +0.060
     - 0
     - 0
     - 52,999
     - 1,006,448
   * - 018 final revision, whole sign-off with ``--record`` (working build)
     - 93f5011
     - sign-off: SIGNOFF PASS with the extra DRC rules
     - +1.263 / met
     - 0
     - +0.061
     - 0
     - 0
     - 60,229
     - 1,118,656
   * - 018 revision 3, every group but DRC and LVS, with ``--record``
     - 93f5011
     - sign-off: every group but DRC and LVS passes
     - +1.263 / met
     - 0
     - +0.061
     - 0
     - not run
     - 60,229
     - 1,118,656
   * - 019 base revision, clean checkout, release
     - 016afd2 (design and flow of 93f5011)
     - sign-off: SIGNOFF PASS (ordinary with the extra DRC rules, and release)
     - +1.306 / met
     - 0
     - +0.060
     - 0
     - 0
     - 52,999
     - 1,006,448
   * - 019 final revision (ECO), clean checkout, release
     - 016afd2 (design and flow of 93f5011)
     - sign-off: SIGNOFF PASS (ordinary with the extra DRC rules, and release)
     - +1.263 / met
     - 0
     - +0.061
     - 0
     - 0
     - 60,229
     - 1,118,656
   * - 019 revision 3 (metal-only ECO), clean checkout, release
     - 016afd2 (design and flow of 93f5011)
     - sign-off: SIGNOFF PASS (ordinary with the extra DRC rules, and release)
     - +1.263 / met
     - 0
     - +0.061
     - 0
     - 0
     - 60,229
     - 1,118,656

   * - 020 130 MHz grade, timing plan at placement (ideal clocks)
     - 714fbc4
     - placement
     - +0.074 / +2.589
     - 0
     - not run
     - 0
     - not run
     - 44,738 synthesized
     - not recorded
   * - 021 130 MHz grade, first layout with the balanced tree (working build)
     - e00187a before its test-enable repair
     - sign-off without DRC: FAIL, electrical (gate test enable at 1.673 ns)
     - +0.958 / met
     - 0
     - +0.087
     - 0
     - not run
     - not recorded
     - not recorded
   * - 022 Liberty cross-check, kit's 0.1.4 cell views, four levels
     - 38dd179 (check), layouts of e00187a
     - flow's timer on the fixed layouts
     - +0.738 to +0.910 / met
     - 0
     - +0.017 to +0.061
     - 0
     - not run
     - as run 023
     - as run 023
   * - 023 base revision, every group but DRC, ``--record`` (working build)
     - e00187a (layouts), 60ae189 (record)
     - sign-off without DRC: every group passes
     - +1.309 / met
     - 0
     - +0.080
     - 0
     - not run
     - 53,288
     - 1,009,492
   * - 023 final revision (ECO), every group but DRC, ``--record`` (working build)
     - e00187a (layouts), 60ae189 (record)
     - sign-off without DRC: every group passes
     - +1.309 / met
     - 0
     - +0.042
     - 0
     - not run
     - 60,580
     - 1,121,840
   * - 023 revision 3 (metal-only ECO), every group but DRC, ``--record`` (working build)
     - e00187a (layouts), 60ae189 (record)
     - sign-off without DRC: every group passes
     - +1.309 / met
     - 0
     - +0.042
     - 0
     - not run
     - 60,580
     - 1,121,840
   * - 023 130 MHz grade, every group but DRC, ``--record`` (working build)
     - e00187a (layouts), 60ae189 (record)
     - sign-off without DRC: every group passes
     - +1.023 / met
     - 0
     - +0.084
     - 0
     - not run
     - 56,731
     - 1,084,334
   * - 024 base revision, clean checkout, release
     - f2c6d90
     - sign-off: SIGNOFF PASS (ordinary with the extra DRC rules, and release)
     - +1.309 / met
     - 0
     - +0.080
     - 0
     - 0
     - 53,288
     - 1,009,492
   * - 024 final revision (ECO), clean checkout, release
     - f2c6d90
     - sign-off: SIGNOFF PASS (ordinary with the extra DRC rules, and release)
     - +1.309 / met
     - 0
     - +0.042
     - 0
     - 0
     - 60,580
     - 1,121,840
   * - 024 revision 3 (metal-only ECO), clean checkout, release
     - f2c6d90
     - sign-off: SIGNOFF PASS (ordinary with the extra DRC rules, and release)
     - +1.309 / met
     - 0
     - +0.042
     - 0
     - 0
     - 60,580
     - 1,121,840
   * - 024 130 MHz grade, clean checkout, release
     - f2c6d90
     - sign-off: SIGNOFF PASS (ordinary with the extra DRC rules, and release)
     - +1.023 / met
     - 0
     - +0.084
     - 0
     - 0
     - 56,731
     - 1,084,334
   * - 025 veto span case and reset skew bench, release 1.5's RTL and the mended RTL
     - 90d5e29
     - RTL simulation: both tests fail on release 1.5's RTL and pass on the mended one
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - 026 base revision, every group but DRC, ``--record`` (working build)
     - 538356e
     - sign-off without DRC: every group passes
     - +1.570 / met
     - 0
     - +0.063
     - 0
     - not run
     - 52,378
     - not read
   * - 026 final revision (ECO), every group but DRC, ``--record`` (working build)
     - 538356e
     - sign-off without DRC: every group passes
     - +1.413 / met
     - 0
     - +0.025
     - 0
     - not run
     - 59,720
     - not read
   * - 026 revision 3 (metal-only ECO), every group but DRC, ``--record`` (working build)
     - 538356e
     - sign-off without DRC: every group passes
     - +1.413 / met
     - 0
     - +0.025
     - 0
     - not run
     - 59,720
     - not read
   * - 026 130 MHz grade, every group but DRC, ``--record`` (working build)
     - 538356e
     - sign-off without DRC: fails the clock skew goal (0.456 ns against 0.40 ns)
     - +0.867 / met
     - 0
     - +0.071
     - 0
     - not run
     - not read
     - not read
   * - 026 130 MHz grade, clocks and slack groups (working build)
     - 9bbe59e
     - clock skew 0.211 ns; slack passes
     - +0.874 / met
     - not read
     - +0.081
     - not run
     - not run
     - not read
     - not read
   * - 027 base revision, clean checkout, ``--record``
     - 9bbe59e
     - sign-off: SIGNOFF PASS with the extra DRC rules
     - +0.984 / met
     - 0
     - +0.071
     - 0
     - 0
     - 53,369
     - 1,007,382
   * - 027 final revision (ECO), clean checkout, ``--record``
     - 9bbe59e
     - sign-off: SIGNOFF PASS with the extra DRC rules
     - +0.888 / met
     - 0
     - +0.011
     - 0
     - 0
     - 60,597
     - 1,120,055
   * - 027 revision 3 (metal-only ECO), clean checkout, ``--record``
     - 9bbe59e
     - sign-off: SIGNOFF PASS with the extra DRC rules (run again alone)
     - +0.888 / met
     - 0
     - +0.011
     - 0
     - 0
     - 60,597
     - 1,120,055
   * - 027 130 MHz grade, clean checkout, ``--record``
     - 9bbe59e
     - sign-off: SIGNOFF PASS with the extra DRC rules
     - +0.874 / met
     - 0
     - +0.081
     - 0
     - 0
     - 57,209
     - 1,088,342

Records: ``001_first_synthesis.rst``, ``002_random_start.rst``,
``003_first_placement.rst``, ``004_own_checks.rst``, ``005_clock_tree_and_route.rst``,
``006_first_signoff.rst``, ``007_base_closure.rst``, ``008_final_revision.rst``,
``009_release.rst``, ``010_final_revision_eco.rst``, ``011_release.rst``, ``012_release.rst``, ``013_release.rst``,
``014_release.rst``, ``015_power_breakdown.rst``, ``016_flow_reset_clock.rst``,
``017_clock_gates.rst``, ``018_signoff.rst``, ``019_release.rst``, ``020_f130_timing_plan.rst``,
``021_clock_balance.rst``, ``022_liberty_margin.rst``, ``023_signoff.rst``, ``024_release.rst``,
``025_design_faults.rst``, ``026_layouts.rst``, ``027_release.rst``; ``correlation/`` holds the flow
against sign-off tables that ``make correlation`` writes. ``signoff.csv`` is written by the sign-off command's
``--record``.
