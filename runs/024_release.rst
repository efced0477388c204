Run 024: release 1.5 from a clean checkout
==========================================

This run signs off release 1.5: the base revision, the final revision and
revision 3 with the balanced register tree of run 021, and the 130 MHz
grade of runs 020 and 021, rebuilt from the sources of commit ``f2c6d90``
in a fresh clone with an empty ``build/``. Records and documents that
landed after that commit change no design, flow or configuration file.

Verdicts
--------

One ``make -j4 signoff`` in the clone built the four levels (the final
revision's ECO after the base revision, revision 3's metal-only stage after
the final revision, the grade beside them) and ran the own checks and the
sign-off command on each, side by side at 4 threads each, the kit's extra
DRC rules included. It ran 112 minutes and ended with exit status 2:
revision 3's sign-off command was killed by the kernel's out-of-memory
killer (a python3 process of 6.5 GB resident), while the other three
sign-offs and a CI run of the same commit in another clone shared the 48 GiB
of the machine. ``make signoff-r3`` in the same clone then ran revision 3's
own checks and sign-off again, with two release runs beside it
(74 minutes)::

  SIGNOFF PASS alewife_cmt: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS alewife_cmt_veto: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS alewife_cmt_r3: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS alewife_cmt_f130: 31 passed; not applicable: rebuilt, levels, faults

  PASS  drc   3 of 3 items passed, 4480 s    (base: main and extra rules, 0 markers)
  PASS  drc   3 of 3 items passed, 4563 s    (one of the final revision and the grade)
  PASS  drc   3 of 3 items passed, 4787 s    (the other)
  PASS  drc   3 of 3 items passed, 4377 s    (revision 3, run again)
  PASS  goals        (base: power_mw 67.79, at most 75.2; clock_skew_ns 0.186, at most 0.4)
  PASS  goals        (grade: power_mw 77.44, at most 83.2; clock_skew_ns 0.228, at most 0.4)
  PASS  goals        (final: power_mw 70.80, at most 79.1; cells_moved 0)
  PASS  goals        (revision 3: power_mw 70.80, at most 79.1; cells_added, _removed,
                      _moved, _resized each 0)
  PASS  record 16 of 16 items passed         (each level, against runs/signoff.csv)

The interleaved log does not name the level of each DRC line; the three
times are those of the base revision, the final revision and the grade.

Own checks on each routed layout passed: scan shift through the eight
chains (8,853 flops in the base revision, 9,571 in the others), the
four-state reset run, the clock slew check (worst 0.156, 0.185, 0.185 and
0.186 ns), the TopMetal2 check (0 shapes) and the floorplan check of the
final DEF and GDS (0 shapes past the notch edges).

The sign-off command then ran with ``--release`` on each configuration in
the same clone, two at a time; a release of over 10,000 cells leaves the
extra rules out, as its note says, and only the locked bench counts for
coverage and mutants::

  SIGNOFF PASS alewife_cmt: 30 passed; not applicable: frozen, rebuilt, levels, faults   (31 min)
  SIGNOFF PASS alewife_cmt_f130: 31 passed; not applicable: rebuilt, levels, faults     (36 min)
  SIGNOFF PASS alewife_cmt_r3: 31 passed; not applicable: rebuilt, levels, faults       (39 min)
  SIGNOFF PASS alewife_cmt_veto: 31 passed; not applicable: rebuilt, levels, faults     (38 min)
          note: the kit's extra rules were not run: this is a release of over 10,000 cells

With the locked bench alone, each level's draw kills 28 of 30 mutants and
19 of 20 control mutants, as in the ordinary runs, with the three survivors
of release 1.4 (``u_fitter.span`` and a lane's ``lookup_valid``, registers
without a reset that the running clock sets, and mutant 91).

Figures
-------

The base revision's, the final revision's and the grade's sign-off reports
equal run 023's in every figure but the simulator's run time (and DRC,
which run 023 did not run): 86 of 87, 91 of 92 and 91 of 92 figures.
Revision 3's equal run 023's in 91 of 92 figures, the simulator's run time aside. The final DEFs of the four levels have the sha256 of the
working build's (``f48985fc...``, ``fa2a831b...``, ``afbd6f23...`` and
``cce1e940...``), so the tables of runs 021 to 023 describe these layouts.

The clean ``make -j4 signoff`` took 112 minutes for four levels, against
235 minutes for three levels one after the other in run 019; DRC took 75
to 80 minutes of each level's run with four running side by side.

A CI run (``.ci/run`` with an empty ``HOME``) on a clean clone of
``f2c6d90``, beside this run: 13 passed, 0 failed, 49 minutes.
