Run 004: the project's own checks on good and bad inputs
========================================================

Each own check was run on the placed six-lane design and on a bad input made
for it, to show that it can fail.

.. list-table::
   :header-rows: 1

   * - Check
     - Good input
     - Bad input
     - Result on the bad input
   * - Floorplan check (``make floorplan-check``)
     - placed DEF: FLOORPLAN CHECK PASS, 10 rules
     - ``tests/cases/floorplan_bad/``: cells and a pin in the notch, a flipped
       bank, a pin on the wrong edge, Metal6 wiring, a broken grid and chain
     - exit 1, 8 rules failed (outline and placement pass), as its README lists
   * - Scan shift (``make scan-check``)
     - 8,722 flops on 8 chains (7 of 1,233 or 1,234 core_clk flops, 89
       link_clk flops on chain 7); every pattern out after exactly the
       chain's length
     - ``scripts/scan_shift.py --break-chain 3``: one scan input moved to
       the flop's own data net
     - chain 3 broken 615 flops before ``scan_out[3]``, 618 flops on no chain,
       179 of 256 bits wrong
   * - Four-state reset (``make reset-check``)
     - RTL and placed netlist: 1,505 samples with no unknown control output,
       ``hit_ready`` high 515 cycles after reset, no memory enable in test
       mode (13 ports watched)
     - ``--drop-reset hit_ready``, ``--drop-reset cand_valid``,
       ``--ungate-memory``
     - ``hit_ready`` unknown during reset; ``cand_valid`` likewise; 17 bank
       enables in test mode

   * - TopMetal2 spacing (``scripts/check_topmetal2.py``, in ``make signoff``)
     - final GDS of run 006: no TopMetal2 shape at any level, macros included
     - ``--bad``: two 10 um straps 3 um apart over 100 um, beside a pair 6 um
       apart
     - exit 1, one place at 3.000 um; the pair at 6 um passes

Both simulation checks take 10 to 20 seconds and run in CI. What they leave
out: the shift simulation confirms the traced chain lengths rather than
judging them (a skipped flop is caught by the count of flops on no chain);
the even split of core_clk flops over chains 0 to 6 follows the stitch's
own rule; the reset check runs both resets together at one clock phase, and
its memory-enable check shows something only on the netlist, since the RTL
has no scan flops. The routed netlist has not been checked yet.
