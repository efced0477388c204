# alewife-cmt

alewife-cmt is the cathode-anode-crossing muon tagger of a LArTPC trigger ASIC,
one flat hardened block in IHP SG13G2. It reads the hits of one collection
plane of 480 wires at up to one hit every 4 cycles of a 115 MHz clock, votes
them in a Hough space of 24 angle by 128 rho bins held in six two-port SRAM
banks, releases the bins that reach a threshold at each time-slice marker,
fits each candidate's stored hits with one trimmed refit, and sends 64-bit
track records to the link macro on a 100 MHz link clock. It sits in an
L-shaped outline whose northeast notch holds the link macro.

<img src="runs/images/alewife_cmt_route.png" width="280" alt="routed layout">

The base revision (without the shower veto) gives SIGNOFF PASS at commit
`aba5a39` (run 006), with the kit's extra DRC rules and the density rules not
run. `make views` writes the hand-off views of this revision (LEF with the L
as an overlap shape, Liberty and SPEF per corner, netlist, SDC, GDS). The
final revision with the shower veto is open.

## Targets and results

Figures come from the sign-off run of commit `aba5a39` (run 006 in `runs/`)
unless a row names another source.

| Target | Specification | Measured | Source |
|---|---|---|---|
| core_clk | 115 MHz (8.695 ns), slow corner with 5% OCV | setup WNS +1.665 ns, TNS 0 | run 006 |
| link_clk | 100 MHz | met, TNS 0 | run 006 |
| Hold | no violation at any corner | +0.083 ns worst (fast corner) | run 006 |
| Scan shift | 25 MHz | setup +2.336 ns, hold +0.083 ns | run 006 |
| Throughput | at most 4.0 cycles a word | 4.000 (`bench_cycles_per_word`) | run 006 |
| Vote latency | last vote written at most 12 cycles after acceptance | edge 11 for every one of 311 hits | `make latency-check` |
| Cells | about 31,500 placed (locked ceiling 63,000) | 44,881 synthesized, 52,030 routed | run 006 |
| Utilization over the L | 50% on the base netlist | 50.0% at the floorplan, 50.9% placed | run 003 |
| Outline | L, notch 40% of width and 45% of height | die 2196.48 x 2211.30 um, notch 878.88 x 997.92 um (40.0%, 45.1%), L die area 3.980 mm2 | run 003 |
| Pins | hit_ west, cand_ on the notch's inner edge, clocks, resets and scan south | as specified | `make floorplan-check` |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1, nothing on TopMetal2 | as specified; routing clean | run 006 |
| Static IR drop | 3% per rail | 0.087% (1.04 mV), fed at the TopMetal1 pins | run 006 |
| Power | | 80.8 mW on the workload run | run 006 |
| DRC, LVS, antenna | clean | 0, clean, 0 (main DRC rules) | run 006 |
| Function | bench, coverage, mutants, gate simulation, equivalence | all pass; coverage 99.2% of lines, 96.7% of branches | run 006 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | run 006 |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `alewife_cmt` is the top, `LANES = 6` |
| `tb/` | self-checking top-level testbench |
| `model/` | reference model and the generator of `tests/cases/` |
| `tests/cases/` | stimuli and expected words written by the generator; bad inputs for the own checks |
| `tests/scan/`, `tests/reset_x/` | scan shift and four-state reset benches |
| `constraints/` | one SDC per mode (`func`, `shift`) |
| `flow/` | layout stages: floorplan, power grid, scan, placement, clock tree, routing, hand-off views |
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
floorplan check, the scan shift check, the four-state reset check and the vote
latency check, and ends with a line `N passed, N failed`. `make all` adds the
simulator run of the workload and the pictures. `make signoff` builds the
clock tree, routing and GDS (`make final`), runs the scan and reset checks on
the routed netlist, and then the whole sign-off command.
Every stage writes into `build/` and reruns only when its inputs' content
changes.

## Open items

- The final revision with the shower veto, in the same outline and pins, and
  its hand-off views.
- A Metal5 wire of the routed block reaches about 0.1 um past the notch's
  inner edge (the notch's routing obstruction starts 0.48 um inside it, to let
  the cand_ pins touch the edge); the link macro should keep 0.5 um off the
  notch's inner edges until the floorplan blocks from the edge itself.
- The hand-off SDC sources the sign-off helper for port budgets, and the
  Liberty models cover the functional mode only, with the 5% derates inside
  their arcs.
- The fitter's placement region beside the notch, with the whitespace that
  the veto needs; the placer now puts the fitter in the southeast corner.
- The kit's extra DRC rules and its density rules (TopMetal1 covers about
  4.4% against a minimum of 25%), left to a release run and to chip fill.
- Two macro clock branches reach 0.35 and 0.40 ns of early clock against the
  planned 0.5 ns; hold into the macros still meets.
- Cell count: 44,881 synthesized cells against the planned 31,500 (run 001).
- Four surviving mutants within the bars (run 006).
