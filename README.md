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

<img src="runs/images/run018_r3_region.png" width="280" alt="revision 3 of release 1.4: placement with the fitter region and the spare cells, those in use in cyan">

Release 1.4 (tag `release-1.4`, design and flow of commit `93f5011`) is the
hand-off, signed off from a clean checkout in run 019: `make signoff` gives
SIGNOFF PASS for all three revisions with the kit's extra DRC rules, and
`--release` passes on each. It keeps release 1.3's outline, pins and macro
positions and cuts power: clock gates on the registers that rest (the peak
queue's entries, lists, release buffer and settings, the output FIFO words
and the lanes' coefficients), each reset tree built by place, and room in
the clock tree for the final revision's ECO (design plan, Power; runs 015
to 019). Sign-off's power on the workload run falls from 83.6 to 67.1 mW in
the base revision and from 87.9 to 70.1 mW in the final revision and in
revision 3, against goals of 75.2 and 79.1 mW. Release 1.3 (tag
`release-1.3`, run 014) and releases 1.2, 1.1 and 1.0 are replaced; runs
014, 012, 011 and 009 record them.

## Targets and results

The figures of release 1.4 come from run 019, the clean-checkout `make
signoff` of commit `016afd2` (design and flow of `93f5011`), whose every
figure equals that of run 018 in the working build. Release 1.3's, in parentheses where they
moved, come from run 014, its clean-checkout `make signoff`. Each timing row
gives the worst check of one mode and corner as sign-off's report names it
(figure `setup_slack_func_slow_1p08V_125C_ns` and so on).

| Target | Specification | Base revision | Final revision | Revision 3 | Source |
|---|---|---|---|---|---|
| Power | at most 75.2 mW (base), 79.1 mW (final, revision 3) on the workload run, 10% under release 1.3 | 67.1 mW (83.6) | 70.1 mW, veto on (87.9) | 70.1 mW, veto on (87.9) | run 019, `power_mw` goal |
| Idle power | | 10.6 mW, both clocks running, configured, no hit (24.6) | 11.3 mW (26.5) | not run | run 019, `make power-idle` |
| core_clk, func mode | 115 MHz (8.695 ns), slow corner with 5% OCV | setup +1.306 ns, `u_ingress.word_valid` into `hits` (+1.701) | setup +1.263 ns (+1.607) | setup +1.263 ns (+1.607) | run 019, `setup_slack_func_slow_1p08V_125C_ns` |
| Hold, func mode | no violation at any corner | +0.060 ns, fast corner, `scan_in[4]` into a scan input (+0.091) | +0.061 ns (+0.041) | +0.061 ns (+0.041) | run 019, `hold_slack_func_fast_1p32V_m40C_ns` |
| Shift mode, slow corner | 25 MHz | +3.529 ns, `core_rst_n` into a queue entry's gate (+2.116) | +3.454 ns (+2.010) | +3.454 ns (+2.010) | run 019, `setup_slack_shift_slow_1p08V_125C_ns` |
| Reset tree | | 5 stages, 1.99 ns from the synchronizer's mux; recovery +5.281 ns func, +4.926 ns shift, slow corner (+2.239, +2.116) | recovery +5.266 ns func, +4.807 ns shift, slow corner (+2.117, +2.010) | as the final revision | run 019 |
| Data transition | at most 1.25 ns at every corner (design plan, Data transition) | 1.144 ns worst, slow corner (1.160) | 1.123 ns (1.201) | 1.123 ns (1.201) | run 019, electrical check |
| Clock slew | flow target 0.2 ns at the slow corner; sign-off 150 ps at typical | 0.157 ns worst net; 96.3 ps (102.5) | 0.192 ns worst net; 99.2 ps (0.214 ns; 115.9) | 0.192 ns worst net; 99.2 ps (0.214 ns; 115.9) | `make clock-slew-check`, run 019 |
| link_clk | 100 MHz | met, TNS 0 | met, TNS 0 | met, TNS 0 | run 019 |
| Throughput | at most 4.0 cycles a word | 4.000 | 4.000 with the veto on | 4.000 with the veto on | run 019 |
| Vote latency | last vote written at most 12 cycles after acceptance | edge 11 for every hit | edge 11 for every hit | edge 11 for every hit | `make latency-check` and its `veto-` and `r3-` forms |
| Cells | ceiling 63,000 synthesized | 41,093 synthesized, 52,999 placed (44,881, 55,002) | 44,710 synthesized, 60,229 placed (48,497, 62,604) | 44,684 synthesized, 60,229 placed (48,409, 62,604) | run 019 |
| Clock gates | | 44 (8) | 44 (8) | 44 (8) | synthesized netlist |
| Spare cells | | 131 groups, 1,965 cells, 27,572 um2 | the same cells, in place | the same cells, in place; 3 in use | run 019 |
| Revision in `ID` | | 1 (0x0106) | 2 (0x0206), one tie cell a bit | 3 (0x0306) | `readback`, `reset_both` |
| Outline | L, notch 40% of width and 45% of height, die area at most 4,857,077 um2 | die 2196.48 x 2211.30 um, notch 878.88 x 997.92 um (40.0%, 45.1%), 4,857,076 um2 | the same | the same | run 019 |
| Pins and macros | pin shapes, order and positions, and the seven macros' origins and orientations, as in release 1.3 | `make integration-pins` regenerates `doc/integration_pins.rst` unchanged; `make macro-origins` finds 0 of 7 macros moved | identical shapes, order and ports | identical shapes, order and ports | run 019 (frozen check), run 017 |
| Utilization | 50% over the L on the base netlist; fitter region beside the notch, whitespace for the veto | 51.1% over the L; region 41.6% of 642,842 um2 | 55.9% over the L; region 59.0% of 642,842 um2 | as the final revision | `make floorplan-check` and its `veto-` form |
| Notch | nothing of the block past the L | 0 shapes past the notch edges | 0 shapes | 0 shapes | `make signoff` |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1, nothing on TopMetal2 | as specified; routing clean | as specified; routing clean | as specified; routing clean | run 019 |
| Static IR drop | 3% per rail | 0.091% (1.10 mV) (0.124%) | 0.091% (1.10 mV) (0.123%) | 0.091% (0.123%) | run 019 |
| DRC, LVS, antenna | clean | 0 markers, main and extra rules; clean; 0 | 0 markers, main and extra rules; clean; 0 | 0 markers, main and extra rules; clean; 0 | run 019 |
| Function | bench, coverage, mutants, gate simulation, equivalence | all pass; coverage 99.2% of lines, 96.6% of branches; mutants 28 of 30, 19 of 20 | all pass; coverage 99.3% of lines, 97.1% of branches; mutants 28 of 30, 19 of 20 | all pass; coverage 99.3% of lines, 97.1% of branches; mutants 28 of 30, 19 of 20 | run 019 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, with the extra DRC rules and with `--release` | SIGNOFF PASS, with the extra DRC rules and with `--release` | SIGNOFF PASS, with the extra DRC rules and with `--release` | run 019 |
| ECO | the start's placement kept outside the change | | 12,718 cells added, 5,488 removed, 0 moved, 0 resized; 22,025 nets rerouted (13,379, 5,777, 0, 0; 23,111) | 0 cells added, removed, moved or resized (goals 0); base layers unchanged; 7 nets rerouted | run 019 (frozen check) |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the base revision, one module per file; `alewife_cmt` is the top, `LANES = 6`; frozen but for release 1.4's clock gates (design review, Release 1.4 review) |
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
extra DRC rules included; for the three revisions it took 235 minutes on an
empty `build/` (run 019), of which DRC took 53, 57 and 69 minutes. `SIGNOFF_FLAGS=--release` applies the release bars,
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
`make power-breakdown` splits a sign-off run's power by group and unit,
`make power-report` gives the flow's own figure on the same activity,
`make power-idle` runs sign-off's power group on the idle case, `make
clock-slew-check` fails a layout with a clock net over the flow's 0.2 ns
target, and `make macro-origins MACRO_BEFORE=DEF` compares the macros'
origins with another layout's.
`make views` writes the hand-off views of the base and final revisions
(`build/views`, `build/veto/views`; see `doc/integration.rst`), and
`make r3-views-r3` those of revision 3. `make proof-mutant101` proves
mutant 101 of the final revision equal to the design (SymbiYosys with z3;
a missing prover fails it). Every stage writes into `build/` and reruns
only when its inputs' content changes.

## Open items

- Sign-off's power figure counts each flop's clock pin energy twice (the
  kit's state tables and its default table), about 15 mW of the workload
  power of release 1.3, and weighs the banks' enable pins as independent
  signals, which puts the banks 10.7 mW low (run 015). The goals are judged
  on sign-off's figure as it stands; the flow's own figure, which counts
  the clock pin once, is given beside it in run 015.
- The clock gates spread the register tree: sign-off's clock skew is
  1.03 ns in the base revision (0.35 ns in release 1.3), with the fitter's
  gated tree earliest, and the insertion delay grew by about 0.3 ns. Setup
  and port skew stay within their limits (run 018).
- The scan-enable tree is constant in both modes' constraints, so the flow
  cannot see its slew. Its buffers are kept from repair; sign-off's worst
  transition on it is within the limit (run 018).
- The spare cells' effect on the base revision's setup lies within the
  spread between placements: +1.470 ns without them and +1.701 ns with them
  in the same flow (run 013).
- Not run: the kit's density rules; metal fill is left to the chip
  (TopMetal1 covers about 4.4% against a minimum of 25%). A release run
  leaves out the extra DRC rules, which the ordinary run of the same
  commit passes.
- Sign-off's RTL comparison pairs element i of a 1-bit unpacked array of
  seven or more entries in the netlist with element N-1-i of the RTL and
  fails it, while synthesis, the equivalence tool and both simulators agree.
  The small case (run 012) is an eight-entry `logic entry_flag [8]` shifted
  toward entry 0 beside a multiplier. The design declares such arrays packed.
- The base revision's revision byte is part of its read logic, so only the
  later revisions' can be changed in metal.
- Three mutants survive in each revision's draw of runs 018 and 019, the
  release runs too (locked bench alone: 28 of 30 and 19 of 20), on the same
  three statements as in release 1.3 (two registers that the running clock
  sets during the reset, and mutant 91); no input tells them from the
  design (runs 007 and 012). Release 1.3's final revision also kept mutant
  101, which `make proof-mutant101` proves equal; in runs 018 and 019 sign-off sets
  its statement's mutant aside by its own analysis. The draw put no mutant on
  revision 3's changed lines; three mutants of the `FIT_REJECTS` enable,
  made by hand in a scratch copy, were each caught by the revision 3 bench.
- Sign-off's RTL comparison rests on random runs for some compare points
  behind the multipliers (316 of 28,383 in the base revision and 347 of
  30,537 in the final revision and in revision 3 in run 019).
- The hand-off LEF marks the L as its OVERLAP shape and puts every
  obstruction inside the L, but does not mark the notch itself as an
  obstruction: the notch holds the link macro, and an obstruction there
  would bar the chip's wiring to it (`doc/integration.rst`, Notch keep-out).
