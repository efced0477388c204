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

Release 1.2 is tagged `release-1.2`; its design and flow are those of commit
`e230e37`, and it is the hand-off. The base layout carries spare cells,
the final revision reports revision 2 in `ID`, and the flow extracts its
parasitics as sign-off does, so no stage keeps a margin for the difference.
The final revision is an ECO on the base revision's routed database: the
base revision's cells, spares included, stay where they are and the veto goes
into the fitter region's whitespace. Both revisions give SIGNOFF PASS from a
clean checkout with one `make signoff`, the kit's extra DRC rules included,
and then with `--release` (run 012). Release 1.1 (tag `release-1.1`) and
release 1.0 (tag `release-1.0`) are replaced; run 011 and run 009 record them.

## Targets and results

Figures come from run 012: both revisions built and signed off from a clean
clone of commit `e230e37` with one `make signoff`. Each timing row gives
the worst check of one mode and corner as sign-off's report names it (figure
`setup_slack_func_slow_1p08V_125C_ns` and so on). A row that names another
source gives it.

| Target | Specification | Base revision | Final revision | Source |
|---|---|---|---|---|
| core_clk, func mode | 115 MHz (8.695 ns), slow corner with 5% OCV | setup +1.388 ns, fitter multiplier | setup +0.638 ns, queue's veto-ratio copies | run 012, `setup_slack_func_slow_1p08V_125C_ns` |
| Hold, func mode | no violation at any corner | +0.101 ns (fast corner, a scan path) | +0.056 ns (fast corner, a scan path) | run 012, `hold_slack_func_fast_1p32V_m40C_ns` |
| Shift mode, slow corner | 25 MHz | +1.683 ns, recovery from `core_rst_n` (worst setup path +20.46 ns) | +0.799 ns, recovery from `core_rst_n` | run 012, `setup_slack_shift_slow_1p08V_125C_ns` |
| Hold, shift mode | no violation at any corner | +0.101 ns (fast corner) | +0.056 ns (fast corner) | run 012, `hold_slack_shift_fast_1p32V_m40C_ns` |
| link_clk | 100 MHz | met, TNS 0 | met, TNS 0 | run 012 |
| Throughput | at most 4.0 cycles a word | 4.000 | 4.000 with the veto on | run 012 |
| Vote latency | last vote written at most 12 cycles after acceptance | edge 11 for every hit | edge 11 for every hit | `make latency-check`, `make veto-latency-check` |
| Cells | ceiling 63,000 synthesized; planned 44,971 (run 001) | 44,881 synthesized, 54,648 placed | 48,497 synthesized, 61,545 placed | run 012 |
| Spare cells | | 128 groups, 1,920 cells, 26,940 um2 (2.8% of the cell area) | the same cells, in place | run 012 |
| Revision in `ID` | | 1 (0x0106) | 2 (0x0206), one tie cell a bit | `readback`, `reset_both` |
| Outline | L, notch 40% of width and 45% of height, die area at most 4,857,077 um2 | die 2196.48 x 2211.30 um, notch 878.88 x 997.92 um (40.0%, 45.1%), 4,857,076 um2 | the same | run 012 |
| Utilization over the L | 50% on the base netlist | 51.7% placed | 55.6% placed | `make floorplan-check`, `make veto-floorplan-check` |
| Fitter region | beside the notch, whitespace for the veto | 42.1% of 642,842 um2 | 55.9% of 642,842 um2 | `make floorplan-check`, `make veto-floorplan-check` |
| Notch | nothing of the block past the L | 0 shapes past the notch edges | 0 shapes | `make signoff` |
| Pins | hit_ west, cand_ on the notch's inner edge, clocks, resets and scan south | as specified | identical shapes, order and ports | run 012 (frozen check) |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1, nothing on TopMetal2 | as specified; routing clean | as specified; routing clean | run 012 |
| Clock slew | flow target 0.2 ns at the slow corner; sign-off 150 ps at typical | every clock net within the target; 71.9 ps | every clock net within the target; 85.3 ps | fix stage report, run 012 |
| Static IR drop | 3% per rail | 0.117% (1.41 mV) | 0.133% (1.59 mV) | run 012 |
| Power | | 83.9 mW on the workload run | 88.4 mW on the workload run, veto on | run 012 |
| DRC, LVS, antenna | clean | 0 markers, main and extra rules; clean; 0 | 0 markers, main and extra rules; clean; 0 | run 012 |
| Function | bench, coverage, mutants, gate simulation, equivalence | all pass; coverage 99.2% of lines, 96.7% of branches | all pass; coverage 99.3% of lines, 97.1% of branches | run 012 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, ordinary and release | SIGNOFF PASS, ordinary and release | run 012 |
| ECO | the base revision's placement kept outside the change | | 12,647 cells added, 5,750 removed, 0 moved, 0 resized; 22,288 nets rerouted | run 012 (frozen check) |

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
`signoff/alewife_cmt.toml` and then on `signoff/alewife_cmt_veto.toml`,
the kit's extra DRC rules included; on an empty `build/` it took 139 minutes
(run 012). `SIGNOFF_FLAGS=--release` applies the release bars, which leave
the extra rules out. `make correlation` and `make veto-correlation` then
compare the flow's timing of each layout with sign-off's. Any target of the final
revision is `make veto-TARGET` (for example `veto-route`, `veto-views-veto`);
its layout is the ECO on the base revision's fixed database (`VETO_LAYOUT=full`
places and routes it again on the base floorplan instead);
its sources are the base sources with `eco/*.patch` applied, in
`build/veto/src`. `make views` writes the hand-off views of both revisions
(`build/views`, `build/veto/views`; see `doc/integration.rst`). Every stage
writes into `build/` and reruns only when its inputs' content changes.

## Open items

- The final revision's worst setup slack is +0.638 ns (func, slow corner),
  against +1.181 ns in release 1.1. The path runs from the queue's entry
  count into the new `queue_veto_ratio` copies, through a drive-1 buffer
  and inverter of the ECO's patch that take 0.9 ns each; upsizing them in
  the ECO's repair is the next step (run 012, Worst paths). One patch net,
  `eco_2716_Y`, runs 890 um from a drive-1 gate and reaches 2.29 ns of
  transition against its pin's 2.51 ns limit.
- The spares cost the base revision 0.51 ns of setup on the fitter
  multiplier (+1.898 ns without them, same flow), most likely because they
  are legalized into the placed logic after the timing-driven placement
  (run 012, Spare cells).
- The reset nets of the final revision's new registers run through a chain
  of about thirty repair buffers from the reset synchronizer; recovery still
  meets with +1.537 ns in func mode and +0.799 ns from the reset pin in shift
  mode (run 012).
- The flow's setup slack lies about 0.3 ns below sign-off's, because the
  router applies the derates to the common clock path that sign-off
  removes; that gap is left as margin (run 012, Parasitics).
- Not run: the kit's density rules; metal fill is left to the chip
  (TopMetal1 covers about 4.4% against a minimum of 25%). A release run
  leaves out the extra DRC rules, which the ordinary run of the same
  commit passed.
- Sign-off's RTL comparison pairs element i of a 1-bit unpacked array of
  seven or more entries in the netlist with element N-1-i of the RTL and
  fails it, while synthesis, the equivalence tool and both simulators agree.
  The small case (run 012) is an eight-entry `logic entry_flag [8]` shifted
  toward entry 0 beside a multiplier. The design declares such arrays packed.
- The base revision's RTL is frozen, so its revision byte is part of the
  read logic and only the final revision's can be changed in metal.
- Three mutants survive in the base revision's draw and four in the final
  revision's (the same three statements and mutant 101); no input tells
  them from the design (runs 007 and 012).
- Sign-off's RTL comparison rests on random runs for 317 of 28,383 compare
  points in the base revision and 348 of 30,537 in the final revision (the
  lanes' `product_tick` bits and others behind the multipliers).
- The hand-off LEF marks the L as its OVERLAP shape and puts every
  obstruction inside the L, but does not mark the notch itself as an
  obstruction: the notch holds the link macro, and an obstruction there
  would bar the chip's wiring to it (`doc/integration.rst`, Notch keep-out).
