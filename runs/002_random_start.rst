Run 002: fits rejected from a random start state
================================================

The first mutant and coverage runs of the sign-off command failed before any
mutant was drawn. From a random start state (``+verilator+rand+reset+2`` on a
bench built with unique initial values) every fit of the workload run ended
without a record::

  ERROR 209733.217 ns: readback 12: expected 7400000000000000, seen 7400000000000006
  ERROR 209773.217 ns: readback 13: expected 7500000000000006, seen 7500000000000000

and the clean run on the RTL as Yosys reads it gave a different first record
(``fb0517e93e08d010`` for ``3c0d1860960bc00c``). From a zero start the bench
passed.

Cause: the fitter's shared multiplier had three inputs (``accumulate``,
``subtract``, ``base``) left unconnected. A zero start made them read as a plain
multiply, so the zero-start bench hid it; the Yosys front end warned about
each. The ports were connected before the RTL was committed.

After the fix, all eleven bench runs passed from random starts for bench seeds 0
to 3 and simulator seeds 1 to 4 (176 runs), and the mutant check passed with
28 of 30 mutants caught over all modules (bar 85%) and 15 of 20 in control logic
(bar 70%). The simulator's lint is switched off in the sign-off command's bench
build, so a missing port connection is not caught there.
