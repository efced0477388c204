# alewife-cmt

alewife-cmt is the cathode-anode-crossing muon tagger of a LArTPC trigger ASIC,
one flat hardened block in IHP SG13G2. It reads the hits of one collection
plane of 480 wires at up to one hit every 4 cycles of a 115 MHz clock, votes
them in a Hough space of 24 angle by 128 rho bins held in six two-port SRAM
banks, releases the bins that reach a threshold at each time-slice marker,
fits each candidate's stored hits with one trimmed refit, and sends 64-bit
track records to the link macro on a 100 MHz link clock. It sits in an
L-shaped outline whose northeast notch holds the link macro.

There are three revisions in the same outline, pins and macro positions. The
base revision leaves the record's two flag bits at 0 and is the fallback
tapeout. The final revision (revision 2) adds the shower veto: the fitter
sums charge in 16 segments along each fitted track and flags or drops a
candidate whose segment charges spread beyond a programmed ratio (interface
specification, Shower veto). Revision 3 is a change of the final revision's
metal layers alone: a candidate that the veto drops counts in `VETOES` only,
no longer also in `FIT_REJECTS`, and `ID` reads 3.

<img src="runs/images/alewife_cmt_r3_region.png" width="280" alt="revision 3: placement with the fitter region and the spare cells, those in use in cyan">

Release 1.3 (tag `release-1.3`, design and flow of commit `17aaea7`) is the
hand-off, signed off from a clean checkout in run 014: `make signoff` gives
SIGNOFF PASS for all three revisions with the kit's extra DRC rules, and
`--release` passes on each. Against release 1.2, the spare cells are fixed
before placement, both modes hold data transitions to 1.25 ns, the final
revision's ECO places and repairs its patch by timing and builds its new
registers' reset as a tree, and revision 3 is made from the final revision's
routed database by rewiring three spare cells, with no cell added, removed,
moved or resized. Releases 1.2, 1.1 and 1.0 (tags `release-1.2`,
`release-1.1`, `release-1.0`) are replaced; runs 012, 011 and 009 record
them.

## Targets and results

Figures come from run 014, the clean-checkout `make signoff` of commit
`29a9beb` (design and flow of `17aaea7`). They equal run 013's, whose
sign-off runs wrote `runs/signoff.csv` with `--record`. Each timing
row gives the worst check of one mode and corner as sign-off's report names
it (figure `setup_slack_func_slow_1p08V_125C_ns` and so on). A row that
names another source gives it.

| Target | Specification | Base revision | Final revision | Revision 3 | Source |
|---|---|---|---|---|---|
| core_clk, func mode | 115 MHz (8.695 ns), slow corner with 5% OCV | setup +1.701 ns, `hit_valid` into the ingress word | setup +1.607 ns, the fitter pass's `sum_uw` adder (start logic) | setup +1.607 ns, as the final revision | run 014, `setup_slack_func_slow_1p08V_125C_ns` |
| Hold, func mode | no violation at any corner | +0.091 ns (fast corner, a spare flop into a scan input) | +0.041 ns (fast corner, a spare flop into a scan input) | +0.041 ns (fast corner) | run 014, `hold_slack_func_fast_1p32V_m40C_ns` |
| Shift mode, slow corner | 25 MHz | +2.116 ns, recovery from `core_rst_n` | +2.010 ns, recovery from `core_rst_n` | +2.010 ns, recovery from `core_rst_n` | run 014, `setup_slack_shift_slow_1p08V_125C_ns` |
| Hold, shift mode | no violation at any corner | +0.091 ns (fast corner) | +0.041 ns (fast corner) | +0.041 ns (fast corner) | run 014, `hold_slack_shift_fast_1p32V_m40C_ns` |
| Data transition | at most 1.25 ns at every corner (design plan, Data transition) | 1.160 ns worst, slow corner | 1.201 ns worst, slow corner | 1.201 ns worst, slow corner | run 014, electrical check |
| link_clk | 100 MHz | met, TNS 0 | met, TNS 0 | met, TNS 0 | run 014 |
| Throughput | at most 4.0 cycles a word | 4.000 | 4.000 with the veto on | 4.000 with the veto on | run 014 |
| Vote latency | last vote written at most 12 cycles after acceptance | edge 11 for every hit | edge 11 for every hit | edge 11 for every hit | `make latency-check`, `make veto-latency-check`, `make r3-latency-check` |
| Cells | ceiling 63,000 synthesized; planned 44,971 (run 001) | 44,881 synthesized, 55,002 placed | 48,497 synthesized, 62,604 placed | 48,409 synthesized, 62,604 placed | run 014 |
| Spare cells | | 131 groups, 1,965 cells, 27,572 um2 | the same cells, in place | the same cells, in place; 3 in use | run 013 |
| Revision in `ID` | | 1 (0x0106) | 2 (0x0206), one tie cell a bit | 3 (0x0306) | `readback`, `reset_both` |
| Outline | L, notch 40% of width and 45% of height, die area at most 4,857,077 um2 | die 2196.48 x 2211.30 um, notch 878.88 x 997.92 um (40.0%, 45.1%), 4,857,076 um2 | the same | the same | run 014 |
| Utilization over the L | 50% on the base netlist | 51.8% placed | 55.5% placed (before the fix stage) | 55.6% (the final revision's layout after its fix stage) | `make floorplan-check` and its `veto-` and `r3-` forms |
| Fitter region | beside the notch, whitespace for the veto | 42.2% of 642,842 um2 | 56.9% of 642,842 um2 (before the fix stage) | 57.5% | the same |
| Notch | nothing of the block past the L | 0 shapes past the notch edges | 0 shapes | 0 shapes | `make signoff` |
| Pins | hit_ west, cand_ on the notch's inner edge, clocks, resets and scan south | as specified | identical shapes, order and ports | identical shapes, order and ports | run 014 (frozen check) |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1, nothing on TopMetal2 | as specified; routing clean | as specified; routing clean | as specified; routing clean | run 014 |
| Clock slew | flow target 0.2 ns at the slow corner; sign-off 150 ps at typical | every clock net within the target; 102.5 ps | one start tree net 0.214 ns (listed); 115.9 ps | as the final revision; 115.9 ps | fix stage report, run 014 |
| Static IR drop | 3% per rail | 0.124% (1.49 mV) | 0.123% (1.47 mV) | 0.123% (1.47 mV) | run 014 |
| Power | | 83.6 mW on the workload run | 87.9 mW on the workload run, veto on | 87.9 mW on the workload run, veto on | run 014 |
| DRC, LVS, antenna | clean | 0 markers, main and extra rules (862); clean; 0 | 0 markers, main and extra rules (862); clean; 0 | 0 markers, main and extra rules (862); clean; 0 | run 014 |
| Function | bench, coverage, mutants, gate simulation, equivalence | all pass; coverage 99.2% of lines, 96.7% of branches | all pass; coverage 99.3% of lines, 97.1% of branches | all pass; coverage 99.3% of lines, 97.1% of branches | run 014 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, ordinary with the extra DRC rules, and `--release` | SIGNOFF PASS, ordinary with the extra DRC rules, and `--release` | SIGNOFF PASS, ordinary with the extra DRC rules, and `--release` | run 014 |
| ECO | the start's placement kept outside the change | | 13,379 cells added, 5,777 removed, 0 moved, 0 resized; 23,111 nets rerouted | 0 cells added, removed, moved or resized (goals 0); base layers unchanged; 7 nets rerouted | run 014 (frozen check) |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the base revision, one module per file; `alewife_cmt` is the top, `LANES = 6`; frozen |
| `eco/` | the final revision as patches: `veto_rtl.patch` on `rtl/`, `veto_tests.patch` on the model, the case generators and the bench; revision 3 as `r3_rtl.patch` and `r3_tests.patch` on those |
| `tb/` | self-checking top-level testbench |
| `model/` | reference model and the generator of `tests/cases/` |
| `tests/cases/` | stimuli and expected words written by the generator; bad inputs for the own checks |
| `tests/scan/`, `tests/reset_x/`, `tests/latency/` | scan shift, four-state reset and vote latency benches |
| `constraints/` | one SDC per mode (`func`, `shift`) |
| `flow/` | layout stages: floorplan, power grid, scan, spare cells, placement, clock tree, routing, fix, ECO, metal-only ECO, hand-off views |
| `scripts/` | outline derivation, floorplan and notch check, region members and picture, scan and reset checks, ECO patch, views |
| `signoff/` | sign-off configurations of the three revisions and the specification's locked limits |
| `doc/` | plan, interface specification, design review, integration notes |
| `proofs/` | the formal proof that mutant 101 of the final revision equals the design |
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
reset check, the vote latency check and the benches of the final revision
and revision 3, and ends with a line `N passed, N failed`.

`make signoff` rebuilds the three revisions from the sources to GDS, one
after the other, runs the scan shift, four-state reset, floorplan, notch and
TopMetal2 checks on each routed layout, writes the hand-off views and runs
the sign-off command on `signoff/alewife_cmt.toml`,
`signoff/alewife_cmt_veto.toml` and `signoff/alewife_cmt_r3.toml`, the kit's
extra DRC rules included; for the three revisions it took 233 minutes on an
empty `build/` (run 014). `SIGNOFF_FLAGS=--release` applies the release bars,
which leave the extra rules out. `make correlation` and `make
veto-correlation` compare the flow's timing of a layout with sign-off's.
Any target of the final revision is `make veto-TARGET` (for example
`veto-route`, `veto-views-veto`); its layout is the ECO on the base
revision's fixed database (`VETO_LAYOUT=full` places and routes it again on
the base floorplan instead), and its sources are the base sources with
`eco/veto_rtl.patch` and `eco/veto_tests.patch` applied, in
`build/veto/src`. Any target of revision 3 is `make r3-TARGET`; its layout
is the metal-only stage on the final revision's fixed database, and its
sources add `eco/r3_rtl.patch` and `eco/r3_tests.patch`, in `build/r3/src`.
`make views` writes the hand-off views of the base and final revisions
(`build/views`, `build/veto/views`; see `doc/integration.rst`), and
`make r3-views-r3` those of revision 3. `make proof-mutant101` proves
mutant 101 of the final revision equal to the design (SymbiYosys with z3;
a missing prover fails it). Every stage writes into `build/` and reruns
only when its inputs' content changes.

## Open items

- Release 1.3's final revision leaves one start clock net,
  `clknet_7_54__f_core_clk`, at 0.214 ns of slew at the slow corner against
  the flow's 0.2 ns target, because the ECO hangs a subtree above it on a
  driver that cannot grow in place. Sign-off's clock slew is within its
  limit (run 013). The flow of run 016 makes every inner tree buffer at
  least an `sg13g2_buf_8`, and its worst clock net is 0.194 ns in the final
  revision and revision 3. That flow is not yet signed off.
- The spare cells' effect on the base revision's setup lies within the
  spread between placements: +1.470 ns without them and +1.701 ns with them
  in the same flow (run 013).
- In release 1.3 the base revision's own reset reaches the fitter through
  chains of up to 28 repair buffers, and its worst recovery is +2.239 ns in func
  mode (run 013). The flow of run 016 builds each reset tree by place before
  repair (five stages, +5.538 ns). That flow is not yet signed off.
- In release 1.3 the flow's setup slack lies about 0.3 ns below sign-off's.
  The cause is the kit's cell Liberty, which the flow read where sign-off
  reads the platform's, and not the common clock path, which both timers
  credit back. The flow of run 016 reads the platform's views, and its gap
  is about 0.04 ns on average (run 016).
- Not run: the kit's density rules; metal fill is left to the chip
  (TopMetal1 covers about 4.4% against a minimum of 25%). A release run
  leaves out the extra DRC rules, which the ordinary run of the same
  commit passes.
- Sign-off's RTL comparison pairs element i of a 1-bit unpacked array of
  seven or more entries in the netlist with element N-1-i of the RTL and
  fails it, while synthesis, the equivalence tool and both simulators agree.
  The small case (run 012) is an eight-entry `logic entry_flag [8]` shifted
  toward entry 0 beside a multiplier. The design declares such arrays packed.
- The base revision's RTL is frozen, so its revision byte is part of the
  read logic and only the later revisions' can be changed in metal.
- Three mutants survive in the base revision's draw and four in the final
  revision's and revision 3's (the same three statements and mutant 101);
  no input tells them from the design (runs 007 and 012), and mutant 101
  is proved equal by `make proof-mutant101`. The draw put no mutant on
  revision 3's changed lines; three mutants of the `FIT_REJECTS` enable,
  made by hand in a scratch copy, were each caught by the revision 3 bench.
- Sign-off's RTL comparison rests on random runs for some compare points
  behind the multipliers (317 of 28,383 in the base revision and 348 of
  30,537 in the final revision in run 012).
- The hand-off LEF marks the L as its OVERLAP shape and puts every
  obstruction inside the L, but does not mark the notch itself as an
  obstruction: the notch holds the link macro, and an obstruction there
  would bar the chip's wiring to it (`doc/integration.rst`, Notch keep-out).
