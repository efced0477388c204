# alewife-cmt

alewife-cmt is the cathode-anode-crossing muon tagger of a LArTPC trigger ASIC,
one flat hardened block in IHP SG13G2. It reads the hits of one collection
plane of 480 wires at up to one hit every 4 cycles of a 115 MHz clock, votes
them in a Hough space of 24 angle by 128 rho bins held in six two-port SRAM
banks, releases the bins that reach a threshold at each time-slice marker,
fits each candidate's stored hits with one trimmed refit, and sends 64-bit
track records to the link macro on a 100 MHz link clock. It sits in an
L-shaped outline whose northeast notch holds the link macro.

<img src="runs/images/alewife_cmt_place.png" width="280" alt="placed layout">

The base revision is not signed off: the flow reaches placement, and the clock
tree, routing, GDS and the full sign-off are open.

## Targets and results

Figures come from commit `f6ef304` (the flow to placement) unless a row names a run record in `runs/`.

| Target | Specification | Measured | Source |
|---|---|---|---|
| core_clk | 115 MHz (8.695 ns) | WNS +0.89 ns, TNS 0, slow corner, placed, ideal clocks | run 003 |
| link_clk | 100 MHz | WNS +2.63 ns, TNS 0, same conditions | run 003 |
| Hold, fast corner | no violation | not run yet | |
| Throughput | at most 4.0 cycles a word | 4.000 (`bench_cycles_per_word`) | bench, workload run |
| Vote latency | last vote written at most 12 cycles after acceptance | 11 by the pipeline (plan, vote pipeline); no own measurement yet | |
| Cells | about 31,500 placed (locked ceiling 63,000) | 44,971 synthesized, 49,646 placed | runs 001 and 003 |
| Utilization over the L | 50% on the base netlist | 50.0% at the floorplan, 50.9% placed | run 003 |
| Outline | L, notch 40% of width and 45% of height | die 2196.48 x 2211.30 um, notch 878.88 x 997.92 um (40.0%, 45.1%), L die area 3.980 mm2 | run 003 |
| Pins | hit_ west, cand_ on the notch's inner edge, clocks, resets and scan south | as specified (floorplan check) | `make floorplan-check` |
| Signal layers | Metal1 to Metal5 | trial global route only | run 003 |
| Static IR drop | 3% per rail | 1.41% VDD, 0.96% VSS at placement, before the clock tree (estimate, not sign-off) | plan, power grid |
| Function | bench, coverage, mutants | 12 of 12 runs pass; coverage and mutant bars met | `signoff --only lock,design,bench,coverage,mutants` |
| Sign-off | SIGNOFF PASS | full run not made yet | |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `alewife_cmt` is the top, `LANES = 6` |
| `tb/` | self-checking top-level testbench |
| `model/` | reference model and the generator of `tests/cases/` |
| `tests/cases/` | stimuli and expected words written by the generator; bad inputs for the own checks |
| `tests/scan/`, `tests/reset_x/` | scan shift and four-state reset benches |
| `constraints/` | one SDC per mode (`func`, `shift`) |
| `flow/` | layout stages: floorplan, power grid, scan, placement |
| `scripts/` | outline derivation, floorplan check, scan and reset checks |
| `signoff/` | sign-off configuration and the specification's locked limits |
| `doc/` | plan, interface specification, design review |
| `runs/` | table of runs and a record of each run that decided something |
| `tools/` | the make include and scripts that call the synthesis, layout, simulation and equivalence tools, with their versions |

## Building

Required: the `signoff` command, the synthesis, layout, simulation and
equivalence tools listed in `tools/README.rst`, OpenROAD (pictures), Python 3,
and the IHP SG13G2 kit at `$PDK_ROOT/ihp-sg13g2`.

The test command is `make ci`. It runs the bench, coverage and the mutant check through
the sign-off command, synthesis, the flow to placement, the equivalence check of
the placed netlist against the RTL, the early sign-off on the placed DEF, the
floorplan check, the scan shift check and the four-state reset check, and ends
with a line `N passed, N failed`. `make all` adds the simulator run of the
workload and the pictures; `make signoff` runs the sign-off command on top.
Every stage writes into `build/` and reruns only when its inputs' content
changes.

## Open items

- Clock tree, routing, fill, GDS, LEF and Liberty views, and the full sign-off
  in both modes.
- Hold at the fast corner, the early macro clock offset and the macro clock
  slew.
- The fitter's placement region beside the notch, with the whitespace for the
  shower veto.
- Cell count: 44,971 synthesized cells against the planned 31,500 (run 001).
- An own measurement of the vote latency.
