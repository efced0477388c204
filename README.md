# alewife-cmt

alewife-cmt is the cathode-anode-crossing muon tagger of a LArTPC trigger ASIC,
one flat hardened block in IHP SG13G2. It reads the hits of one collection
plane of 480 wires at up to one hit every 4 cycles of a 115 MHz clock, votes
them in a Hough space of 24 angle by 128 rho bins held in six two-port SRAM
banks, releases the bins that reach a threshold at each time-slice marker,
fits each candidate's stored hits with one trimmed refit, and sends 64-bit
track records to the link macro on a 100 MHz link clock. It sits in an
L-shaped outline whose northeast notch holds the link macro.

There are two revisions in the same outline, pins and macro positions. The
base revision leaves the record's two flag bits at 0 and is the fallback
tapeout. The final revision adds the shower veto: the fitter sums charge in
16 segments along each fitted track and flags or drops a candidate whose
segment charges spread beyond a programmed ratio (interface specification,
Shower veto).

<img src="runs/images/alewife_cmt_veto_route.png" width="280" alt="routed layout of the final revision">

Release 1.1 is tagged `release-1.1`; its design and flow are those of commit
`96efe8f`, and it is the hand-off. Its
final revision is an ECO on the base revision's routed database: the base
revision's cells stay where they are and the veto goes into the fitter
region's whitespace. Both revisions give SIGNOFF PASS from a clean checkout
with one `make signoff`, and then with `--release` (run 011), with the kit's
extra DRC rules and the density rules not run. Release 1.0 (tag
`release-1.0`, commit `d366d4f`) placed and routed the final revision again
on the base floorplan and listed nine registers as retimed; release 1.1
replaces it.

## Targets and results

Figures come from run 011: both revisions built and signed off from a clean
clone of commit `96efe8f` with one `make signoff`. A row that names
another source gives it.

| Target | Specification | Base revision | Final revision | Source |
|---|---|---|---|---|
| core_clk | 115 MHz (8.695 ns), slow corner with 5% OCV | setup WNS +1.795 ns | setup WNS +1.181 ns | run 011 |
| link_clk | 100 MHz | met, TNS 0 | met, TNS 0 | run 011 |
| Hold | no violation at any corner | +0.098 ns worst (fast corner) | +0.019 ns worst (fast corner) | run 011 |
| Scan shift | 25 MHz | setup +2.669 ns | setup +2.502 ns | run 011 |
| Throughput | at most 4.0 cycles a word | 4.000 | 4.000 with the veto on | run 011 |
| Vote latency | last vote written at most 12 cycles after acceptance | edge 11 for every hit | edge 11 for every hit | `make latency-check`, `make veto-latency-check` |
| Cells | ceiling 63,000 synthesized; planned 44,971 (run 001) | 44,881 synthesized, 52,255 placed | 48,550 synthesized, 59,552 placed | run 011 |
| Outline | L, notch 40% of width and 45% of height, die area at most 4,857,077 um2 | die 2196.48 x 2211.30 um, notch 878.88 x 997.92 um (40.0%, 45.1%), 4,857,076 um2 | the same | run 011 |
| Utilization over the L | 50% on the base netlist | 50.9% placed | 54.6% placed | `make floorplan-check`, `make veto-floorplan-check` |
| Fitter region | beside the notch, whitespace for the veto | 40.1% of 642,842 um2 | 54.4% of 642,842 um2 | `make floorplan-check`, `make veto-floorplan-check` |
| Notch | nothing of the block past the L | 0 shapes past the notch edges | 0 shapes | `make signoff` |
| Pins | hit_ west, cand_ on the notch's inner edge, clocks, resets and scan south | as specified | identical shapes, order and ports | run 011 (frozen check) |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1, nothing on TopMetal2 | as specified; routing clean | as specified; routing clean | run 011 |
| Static IR drop | 3% per rail | 0.105% (1.27 mV) | 0.106% (1.27 mV) | run 011 |
| Power | | 82.0 mW on the workload run | 85.3 mW on the workload run, veto on | run 011 |
| DRC, LVS, antenna | clean | 0, clean, 0 (main DRC rules) | 0, clean, 0 (main DRC rules) | run 011 |
| Function | bench, coverage, mutants, gate simulation, equivalence | all pass; coverage 99.2% of lines, 96.7% of branches | all pass; coverage 99.3% of lines, 97.1% of branches | run 011 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS (release) | SIGNOFF PASS (release) | run 011 |
| ECO | the base revision's placement kept outside the change | | 12,646 cells added, 5,349 removed, 0 moved, 0 resized; 21,974 nets rerouted | run 011 (frozen check) |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the base revision, one module per file; `alewife_cmt` is the top, `LANES = 6`; frozen |
| `eco/` | the final revision as patches: `veto_rtl.patch` on `rtl/`, `veto_tests.patch` on the model, the case generators and the bench |
| `tb/` | self-checking top-level testbench |
| `model/` | reference model and the generator of `tests/cases/` |
| `tests/cases/` | stimuli and expected words written by the generator; bad inputs for the own checks |
| `tests/scan/`, `tests/reset_x/`, `tests/latency/` | scan shift, four-state reset and vote latency benches |
| `constraints/` | one SDC per mode (`func`, `shift`) |
| `flow/` | layout stages: floorplan, power grid, scan, placement, clock tree, routing, ECO, hand-off views |
| `scripts/` | outline derivation, floorplan and notch check, region members and picture, scan and reset checks, ECO patch, views |
| `signoff/` | sign-off configurations of both revisions and the specification's locked limits |
| `doc/` | plan, interface specification, design review, integration notes |
| `runs/` | table of runs and a record of each run that decided something |
| `tools/` | the make include and scripts that call the synthesis, layout, simulation and equivalence tools, with their versions |

## Building

Required: the `signoff` command, the synthesis, layout, simulation and
equivalence tools listed in `tools/README.rst`, OpenROAD and OpenSTA, KLayout's
Python module, Python 3, the z3 solver (for the final revision's netlist patch),
and the IHP SG13G2 kit at `$PDK_ROOT/ihp-sg13g2`.

The test command is `make ci`. It runs the bench, coverage and the mutant
check through the sign-off command, synthesis, the flow to placement, the
equivalence check of the placed netlist against the RTL, the early sign-off on
the placed DEF, the floorplan check, the scan shift check, the four-state
reset check, the vote latency check and the final revision's bench, and ends
with a line `N passed, N failed`.

`make signoff` rebuilds both revisions from the sources to GDS, runs the scan
shift, four-state reset, floorplan, notch and TopMetal2 checks on each routed
layout, writes the hand-off views and runs the sign-off command on
`signoff/alewife_cmt.toml` and then on `signoff/alewife_cmt_veto.toml`.
`SIGNOFF_FLAGS=--release` applies the release bars. Any target of the final
revision is `make veto-TARGET` (for example `veto-route`, `veto-views-veto`);
its layout is the ECO on the base revision's routed database (`VETO_LAYOUT=full`
places and routes it again on the base floorplan instead);
its sources are the base sources with `eco/*.patch` applied, in
`build/veto/src`. `make views` writes the hand-off views of both revisions
(`build/views`, `build/veto/views`; see `doc/integration.rst`). Every stage
writes into `build/` and reruns only when its inputs' content changes.

## Open items

- The final revision's worst hold slack is +0.019 ns at the fast corner. It
  rests on 0.15 ns of extra hold uncertainty that the fix stage gives the
  registers of the ECO's new clock subtrees, because sign-off times those
  subtrees' stages 20 to 50 ps slower than the router does; the cause of that
  gap is open (run 010).
- Why sign-off's RTL comparison failed the queue's DROP copies while they
  were a 1-bit unpacked array is not established; as a packed vector they
  pass (run 010).
- Not run in sign-off: the kit's extra DRC rules (a release of a block over
  10,000 cells leaves them out) and the density rules; metal fill is left to
  the chip (TopMetal1 covers about 4.4% against a minimum of 25%).
- The flow's own clock slew target of 0.2 ns is missed at the fitter's clock
  gate output (about 0.3 ns, a drive-1 cell feeding its tree's root); the
  sign-off's clock checks pass at the Liberty limits.
- Three mutants survive that no test can tell from the design (run 007).
- The equivalence of each final netlist with its RTL rests on random runs for
  316 registers (the lanes' `product_tick` bits).
- The hand-off LEF marks the L as its OVERLAP shape and puts every
  obstruction inside the L, but does not mark the notch itself as an
  obstruction: the notch holds the link macro, and an obstruction there
  would bar the chip's wiring to it (`doc/integration.rst`, Notch keep-out).
