# alewife-cmt

alewife-cmt is the cathode-anode-crossing muon tagger of a LArTPC trigger ASIC,
one flat hardened block in IHP SG13G2. It reads the hits of one collection
plane of 480 wires at up to one hit every 4 cycles of a 115 MHz clock, votes
them in a Hough space of 24 angle by 128 rho bins held in six two-port SRAM
banks, releases the bins that reach a threshold at each time-slice marker,
fits each candidate's stored hits with one trimmed refit, and sends 64-bit
track records to the link macro on a 100 MHz link clock. It sits in an
L-shaped outline whose northeast notch holds the link macro.

There are four levels in the same outline, pins and macro positions. The
base revision leaves the record's two flag bits at 0 and is the fallback
tapeout. The final revision (revision 2) adds the shower veto: the fitter
sums charge in 16 segments along each fitted track and flags or drops a
candidate whose segment charges spread beyond a programmed ratio (interface
specification, Shower veto). Revision 3 is a change of the final revision's
metal layers alone: a candidate that the veto drops counts in `VETOES` only,
no longer also in `FIT_REJECTS`, and `ID` reads 3. The 130 MHz grade
(`alewife_cmt_f130`) has revision 3's function at a core clock of 130 MHz,
which raises the sustained hit rate from 28.75 to 32.5 million hits a
second; it is laid out in full in the same outline and pins, and `ID` reads
4 (design plan, Speed grade).

<img src="runs/images/run026_f130_region.png" width="280" alt="the 130 MHz grade of release 1.6: placement with the fitter region and the spare cells">

Release 1.6 (tag `release-1.6`) is the hand-off. It mends two faults of
release 1.5 and lays every level out again for them, in the same outline,
pins and macro origins (run 025 for the faults and their tests, run 026 for
the layouts and the working build's sign-off, run 027 for the clean-checkout
sign-off). The final revision's shower veto now divides by the true span for
spans of 8,192 ticks and more (interface specification, Shower veto). Each
reset is taken into its clock domain at a clock edge, so a core reset can no
longer leave half a word in the output FIFO (interface specification,
Resets); only `hit_ready` and `cand_valid` still fall with their pins. The
interface specification also states the fit schedule, the answers' timing,
the link latency and the clock ranges as the design does them. Release 1.5
(tag `release-1.5`, run 024), release 1.4 (tag `release-1.4`, run 019),
release 1.3 (tag `release-1.3`, run 014) and releases 1.2, 1.1 and 1.0 are
replaced; runs 024, 019, 014, 012, 011 and 009 record them.

## Targets and results

The figures of release 1.6 come from run 027, the clean-checkout `make
signoff` of commit `9bbe59e`, whose final DEFs equal those of the working
build. Release 1.5's, in parentheses where they moved, come from run 024.
Each timing row gives the worst check of one mode and corner as sign-off's
report names it (figure `setup_slack_func_slow_1p08V_125C_ns` and so on).

| Target | Specification | Base revision | Final revision | Revision 3 | 130 MHz grade | Source |
|---|---|---|---|---|---|---|
| Power | at most 75.2 mW (base), 79.1 mW (final, revision 3), 83.2 mW (130 MHz) on the workload run | 66.8 mW (67.8) | 69.8 mW, veto on (70.8) | 69.8 mW, veto on (70.8) | 77.5 mW, veto on (77.4) | run 027, `power_mw` goal |
| Energy per accepted hit | | | 3.36 nJ (3.41) | as the final revision | 3.30 nJ | run 027's workload power, scaled from run 023's 9,773 accepted words |
| Idle power | | 10.95 mW, both clocks running, configured, no hit | 11.61 mW | not run | 11.68 mW, 17,700 to 230,000 ns | run 023, on release 1.5's layouts; not run for release 1.6 |
| core_clk, func mode | 115 MHz (8.695 ns); 130 MHz (7.692 ns) for the grade; slow corner with 5% OCV | setup +0.984 ns, fitter state into the multiplier (+1.309) | setup +0.888 ns, into `sum_uu[31]` (+1.309) | setup +0.888 ns (+1.309) | setup +0.874 ns, bank read into `rd_q[18]`, lane 0 (+1.023) | run 027, `setup_slack_func_slow_1p08V_125C_ns` |
| Hold, func mode | no violation at any corner | +0.071 ns, fast corner, a spare flop into a scan input (+0.080) | +0.011 ns, a spare flop into a scan input (+0.042) | +0.011 ns (+0.042) | +0.081 ns, `wr_q[3]` into its bank (+0.084) | run 027, `hold_slack_func_fast_1p32V_m40C_ns` |
| Shift mode, slow corner | 25 MHz | +1.352 ns, `core_rst_n` into a queue entry's gate (+3.632) | +1.208 ns (+3.544) | +1.208 ns (+3.544) | +0.232 ns, `core_rst_n` into the fitter's gate (+2.359) | run 027, `setup_slack_shift_slow_1p08V_125C_ns` |
| Crossings and reset pins | `set_max_delay` 8.0 ns; 7.0 ns for the grade | met; reset pin recovery +4.828 ns func, +2.496 ns shift | met; +4.772 ns, +2.272 ns | met; +4.772 ns, +2.272 ns | met; +3.748 ns, +1.195 ns | run 027, slack and constrained groups |
| Clock skew | at most 0.40 ns (base, 130 MHz grade) | 0.210 ns (0.186) | 0.986 ns (0.873), set by the ECO's subtrees | 0.986 ns (0.873) | 0.211 ns (0.228) | run 027, `clock_skew_ns` |
| Data transition | at most 1.25 ns at every corner (design plan, Data transition) | 1.067 ns worst, slow corner (1.022) | 1.223 ns (1.096) | 1.223 ns (1.096) | 0.947 ns (1.094) | run 027, electrical check |
| Clock slew | flow target 0.2 ns at the slow corner; sign-off 150 ps at typical | 0.166 ns worst net; 99.8 ps | 0.177 ns worst net; 110.9 ps | 0.177 ns worst net; 110.9 ps | 0.195 ns worst net; 94.3 ps | `make clock-slew-check`, run 027 |
| link_clk | 100 MHz | met, TNS 0 | met, TNS 0 | met, TNS 0 | met, TNS 0 | run 027 |
| Throughput | at most 4.0 cycles a word | 4.000 | 4.000 with the veto on | 4.000 with the veto on | 4.000 with the veto on | run 027 |
| Vote latency | last vote written at most 12 cycles after acceptance | edge 11 for every hit | edge 11 for every hit | edge 11 for every hit | edge 11 for every hit | `make latency-check` and its `veto-`, `r3-` and `f130-` forms |
| Reset across a FIFO write | every word on `cand_` after a core reset alone one written whole before it, in order (interface specification, Resets) | 798 of 798 trials, at most 1 word after the fall, none loaded after link edge 2 | the base revision's output FIFO | the same | the same | `make reset-skew-check`, run 025 |
| Cells | ceiling 63,000 synthesized; 68,000 for the grade | 40,864 synthesized, 53,369 placed (41,093, 53,288) | 44,507 synthesized, 60,597 placed (44,710, 60,580) | 44,492 synthesized, 60,597 placed (44,684, 60,580) | 44,525 synthesized, 57,209 placed (44,731, 56,731) | run 027 |
| Clock gates | | 44 | 44 | 44 | 44 | synthesized netlist |
| Spare cells | | 131 groups, 1,965 cells, 27,572 um2 | the same cells, in place | the same cells, in place; 3 in use | 131 groups of its own, 1,965 cells | run 027 |
| Revision in `ID` | | 1 (0x0106) | 2 (0x0206), one tie cell a bit | 3 (0x0306) | 4 (0x0406) | `readback`, `f130_readback`, `reset_both` |
| Outline | L, notch 40% of width and 45% of height, die area at most 4,857,077 um2 | die 2196.48 x 2211.30 um, notch 878.88 x 997.92 um (40.0%, 45.1%), 4,857,076 um2 | the same | the same | the same | run 027 |
| Pins and macros | pin shapes, order and positions, and the seven macros' origins and orientations, as in release 1.5 | `PINS` and die area equal release 1.5's DEF; 0 of 7 macros moved | identical shapes, order and ports | identical shapes, order and ports | identical shapes, order and ports; `make f130-pin-check` equal; 0 of 7 macros moved | run 027 (frozen check), run 026 |
| Notch | nothing of the block past the L | 0 shapes past the notch edges | 0 shapes | 0 shapes | 0 shapes | `make signoff` |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1, nothing on TopMetal2 | as specified; routing clean | as specified; routing clean | as specified; routing clean | as specified; routing clean | run 027 |
| Static IR drop | 3% per rail | 0.125% (1.50 mV) (0.092%) | 0.143% (1.71 mV) (0.092%) | 0.143% (1.71 mV) (0.092%) | 0.100% (1.20 mV) (0.091%) | run 027 |
| Liberty margin | cross-check with the kit's 0.1.4 cell views, not a sign-off | func setup +0.541 ns slow, hold +0.041 ns fast | +0.407 ns, -0.016 ns | as the final revision's layout, not run | +0.659 ns, +0.055 ns | `make liberty-check`, run 027's layouts in the working build |
| DRC, LVS, antenna | clean | 0 markers, main and extra rules; clean; 0 | 0 markers, main and extra rules; clean; 0 | 0 markers, main and extra rules; clean; 0 | 0 markers, main and extra rules; clean; 0 | run 027 |
| Function | bench, coverage, mutants, gate simulation, equivalence | all pass; coverage 99.2% of lines, 96.5% of branches; mutants 28 of 30, 19 of 20 | all pass; coverage 99.3% of lines, 97.0% of branches; mutants 28 of 30, 19 of 20 | as the final revision | as the final revision | run 027 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, with the extra DRC rules | SIGNOFF PASS, with the extra DRC rules | SIGNOFF PASS, with the extra DRC rules (run again alone after the kernel killed it) | SIGNOFF PASS, with the extra DRC rules | run 027 |
| ECO | the start's placement kept outside the change | | 12,609 cells added, 5,381 removed, 0 moved, 0 resized; 22,075 nets rerouted (12,690, 5,398, 0, 0; 21,966) | 0 cells added, removed, moved or resized (goals 0); base layers unchanged; 8 nets rerouted (7) | a layout of its own; outline, pins, pin order and ports 0 changes | run 027 (frozen check) |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the base revision, one module per file; `alewife_cmt` is the top, `LANES = 6`; frozen but for release 1.4's clock gates and release 1.6's reset synchronizers (design review, Release 1.4 review and Release 1.6 review) |
| `eco/` | the final revision as patches: `veto_rtl.patch` on `rtl/`, `veto_tests.patch` on the model, the case generators and the bench; revision 3 as `r3_rtl.patch` and `r3_tests.patch` on those; the 130 MHz grade as `f130_rtl.patch` and `f130_tests.patch` on revision 3's |
| `tb/` | self-checking top-level testbench |
| `model/` | reference model and the generator of `tests/cases/` |
| `tests/cases/` | stimuli and expected words written by the generator; bad inputs for the own checks |
| `tests/scan/`, `tests/reset_x/`, `tests/latency/`, `tests/reset_skew/` | scan shift, four-state reset, vote latency and reset skew benches |
| `constraints/` | one SDC per mode (`func`, `shift`), and the 130 MHz grade's own pair (`func_f130`, `shift_f130`) |
| `flow/` | layout stages: floorplan, power grid, scan, spare cells, placement, clock tree, routing, fix, ECO, metal-only ECO, hand-off views |
| `scripts/` | outline derivation, floorplan and notch check, region members and picture, scan and reset checks, ECO patch, views |
| `signoff/` | sign-off configurations of the four levels and their idle runs, and the specification's locked limits |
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
reset check, the vote latency check, the reset skew check, the benches of the final revision,
revision 3 and the 130 MHz grade, and the grade's pin check, and ends with a
line `N passed, N failed`.

`make -j4 signoff` rebuilds the four levels from the sources to GDS, runs
the scan shift, four-state reset, clock slew, floorplan, notch and TopMetal2
checks on each routed layout, writes the hand-off views and runs the
sign-off command on `signoff/alewife_cmt.toml`,
`signoff/alewife_cmt_veto.toml`, `signoff/alewife_cmt_r3.toml` and
`signoff/alewife_cmt_f130.toml`, the kit's extra DRC rules included. The
final revision's layout starts from the base revision's and revision 3's
from the final revision's, so those are built in turn; the grade is laid
out beside them, and the four sign-off runs go side by side at 4 threads
each (`SIGNOFF_THREADS`). On an empty `build/` the base revision, the
final revision and the grade were signed off 77 to 89 minutes after the
start (run 027), of which DRC took 55 to 60 minutes of each level's run;
the machine's 48 GiB did not hold all four sign-offs, with or without a CI
run beside them, and revision 3's was killed for lack of memory and run
again with `make signoff-r3` (runs 024 and 027). `SIGNOFF_FLAGS=--release` applies the release bars,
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
Any target of the 130 MHz grade is `make f130-TARGET`; it is laid out in
full from the floorplan with `constraints/func_f130.sdc` and
`constraints/shift_f130.sdc`, and its sources add `eco/f130_rtl.patch` and
`eco/f130_tests.patch` to revision 3's, in `build/f130/src`.
`make reset-skew-check` drops the core reset across output FIFO writes
on the RTL with the reset tree's skew modelled and checks every word that
leaves on `cand_`. `make timing-plan` reports the worst setup path into each unit at
placement and on the last layout, `make liberty-check` times the last
layout with the kit's 0.1.4 cell views beside the platform's 0.1.3 views,
and `make pin-check` compares a level's placed pins with
`doc/integration_pins.rst`.
`make power-breakdown` splits a sign-off run's power by group and unit,
`make power-report` gives the flow's own figure on the same activity,
`make power-idle` runs sign-off's power group on the idle case, `make
clock-slew-check` fails a layout with a clock net over the flow's 0.2 ns
target, and `make macro-origins MACRO_BEFORE=DEF` compares the macros'
origins with another layout's.
`make views` writes the hand-off views of the base and final revisions
(`build/views`, `build/veto/views`; see `doc/integration.rst`), `make
r3-views-r3` those of revision 3 and `make f130-views` those of the grade.
`make proof-mutant101` proves mutant 101 of the final revision equal to the
design (SymbiYosys with z3; a missing prover fails it). Every stage writes
into `build/` and reruns only when its inputs' content changes.

## Open items

- The final revision and revision 3 have a clock skew of 0.986 ns (0.873
  ns in release 1.5). Their ECO hangs new subtrees on the base revision's
  locked tree, at a height set by each part's size, and these subtrees do
  not arrive with the balanced registers (runs 021 and 026). Setup, hold and
  port skew stay within their limits; the 0.40 ns goal is set for the base
  revision and the grade only.
- The kit's own cell Liberty (revision 0.1.4) is slower than the flow
  platform's (0.1.3), which the flow and sign-off time with. The
  cross-check with the kit's views leaves every level positive, but takes
  0.27 to 0.32 ns of func setup at the slow corner, and leaves the final
  revision and revision 3 17 ps of hold at the fast corner, on a spare
  flop's output into a scan input (run 022, on release 1.5's layouts).
  On release 1.6's layouts the kit's views leave the final revision
  -0.016 ns of hold at the fast corner on `u_fitter.u_pass.distance[1]`'s
  scan input, where sign-off gives +0.011 ns, and take 0.22 to 0.38 ns of
  func setup at the slow corner; the base revision and the grade stay
  positive (+0.041 and +0.055 ns of hold). This is a cross-check in the
  flow's timer, not a sign-off, and no hold margin for the kit's views was
  added.
- Sign-off's power figure counts each flop's clock pin energy twice (the
  kit's state tables and its default table), about 15 mW of the workload
  power of release 1.3, and weighs the banks' enable pins as independent
  signals, which puts the banks 10.7 mW low (run 015). The goals are judged
  on sign-off's figure as it stands; the flow's own figure, which counts
  the clock pin once, is given beside it in run 015.
- The scan-enable tree is constant in both modes' constraints, so the flow
  sees its slew only where the clock tree stage repairs it with `scan_en`
  free, once the clock gates have moved (run 021). Sign-off's worst
  transition on it is within the limit in every level.
- Four sign-off runs side by side, the kit's extra DRC rules included,
  took more than the machine's 48 GiB in run 027 as in run 024, and the
  kernel killed revision 3's; it ran again alone in the same clone (run
  027). With less memory, run `make signoff` with `-j2` or level by level.
- No sizing or power recovery was tried. Idle power was not run on release
  1.6's layouts; the figures above are release 1.5's (run 023), and
  revision 3's idle power was never run.
- No `--release` run was made for release 1.6. A release run compares its
  figures with `runs/signoff.csv`, and run 027 wrote that file itself with
  `--record`, so its `record` group compared nothing.
- The reset skew check (run 025) delays three leaves of the core reset: the
  answer buffer's and the record's data, the ingress's and the fitter's own
  reset, and the write side's. The other units reset without delay, the
  clear request, which rises with the pin, is on none of them, the link
  always takes, so the FIFO is never full and the second answer slot is
  unused, and the source stops offering words when the reset falls. The
  link side's read pointer is covered by reasoning alone (design review,
  Release 1.6 review, H3).
- The two sampling flops of each reset synchronizer start at 0 in RTL
  simulation, which cells do not hold: in silicon a domain holds its
  power-up state until the second clock edge with the pin low. The netlist
  checks (four-state reset check on the placed netlist, sign-off's gate
  simulation) start from unknown or random states and pass.
- The reset pins are timed from their clock's mean arrival at the
  registers (the constraints' port reference) with an input delay of 0 ns,
  so the 8.0 ns bound (7.0 ns in the grade) counts from that arrival and is
  about 2 ns tighter than a bound from the clock's source.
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
- Three mutants survive in each level's draw, the release runs too (locked
  bench alone: 28 of 30 and 19 of 20), on the same three statements as in
  release 1.3 (two registers that the running clock sets during the reset,
  and mutant 91); no input tells them from the design (runs 007 and 012).
  Release 1.3's final revision also kept mutant 101, which `make
  proof-mutant101` proves equal; sign-off now sets its statement's mutant
  aside by its own analysis. The draw put no mutant on revision 3's changed
  lines; three mutants of the `FIT_REJECTS` enable, made by hand in a
  scratch copy, were each caught by the revision 3 bench.
- Sign-off's RTL comparison rests on random runs for some compare points
  behind the multipliers (316 of 8,726 registers in the base revision, 348
  of 9,444 in the final revision, 348 of 9,444 in revision 3 and 347 of 9,444 in the 130 MHz
  grade in run 027).
- The hand-off LEF marks the L as its OVERLAP shape and puts every
  obstruction inside the L, but does not mark the notch itself as an
  obstruction: the notch holds the link macro, and an obstruction there
  would bar the chip's wiring to it (`doc/integration.rst`, Notch keep-out).
