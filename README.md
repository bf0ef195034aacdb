# jessamine-pdn

jessamine adds metal to the power grid of a routed ASAP7 block. It reads the block's database after detailed
routing, with its Liberty, SDC, parasitics and the workload's switching activity, and finds the standard cells whose
supply sags. It then places strap segments and via stacks on VDD and VSS in tracks that routing left free, worst hot
spot first, keeps every timing figure of the unedited block, and leaves a spare-track reserve for later ECO routing.
It writes a replayable change list, an edited copy of the database and a report that gives a reason for every hot
spot left over. The router's checker, the timer and the sign-off drop analysis judge its work in a fresh process.

The tool is Python and Tcl. OpenROAD reads and writes the database and runs OpenRCX and OpenSTA. The drop model,
candidate generation and selection are plain Python with NumPy and SciPy.

## Use

```
bin/jessamine analyze designs/packet_buffer/jessamine.toml --out build/analyze
bin/jessamine augment designs/packet_buffer/jessamine.toml --out build/augment
bin/jessamine apply   designs/packet_buffer/jessamine.toml --changes build/augment/changes.tsv --out build/apply
```

The configuration, the change-list and report formats and every rule are given in doc/specification.rst and
doc/change_list.rst. The test blocks are described in doc/test_blocks.rst, and doc/design_review.rst keeps the
review of the plan with the test or run that covers each finding.

| folder | content |
|---|---|
| jessamine/ | the tool: snapshot reader and shape writer (odb/), drop model, hot spots, candidates, legality, reserve, selection, timing guard, verification, rule check of the changed region, change list, report |
| designs/packet_buffer/ | RTL, testbench, SDC, flow settings and tool configurations of the packet buffer (full and reduced) |
| flow/ | stage runner, activity, feed, baseline and judging targets, and the comparison of signoff runs |
| signoff/ | signoff configurations of each block with the variants start, baseline and tool |
| tests/ | unit tests, tests/cases (inputs written here), tests/faults (planted faults) |
| runs/ | records of the runs that decided something |

## Tests

The test command is `make ci`, which `.ci/run` calls after it installs the Python packages that the project imports.

| target | content |
|---|---|
| `make test` | builds the gcd fixture (ORFS's own gcd on a 62 um die) and runs every unit test (pytest) |
| `make faults` | plants each fault of tests/faults/faults.tsv in a copy of the checkout and requires its named check to fail |
| `make ci-flow` | the reduced packet buffer through the stock flow, its activity and feed points, the tool on it, signoff's power, drop, slack, routing, grid and frozen checks on the start and the result, and flow/compare_runs.py over both |

Full-size runs are one target outside CI: `make full` builds the full packet buffer's start, activity, feed points,
drop map and baseline, runs the tool, and judges the start, the baseline and the tool's result with signoff.

## Status

The first release's bars are open. The tool runs end to end on the reduced packet buffer in CI; on the full-size
block it has run through candidate generation and two selection batches on an early start only. Figures name their
run record under runs/ and the commit they come from.

| bar | status | figure | run |
|---|---|---|---|
| worst combined drop 20% below the start, and below the baseline, full-size block | open | the tool's model: 210.05 to 200.89 mV (4.4%) after two batches, on an early start that is not the frozen one; no signoff figure | runs/packet_buffer_trial, commits 157fa25 (drop map) and 2baa557 (selection), each with uncommitted changes of the selection module in the tree |
| no standard cell above 5% of VDD, apart from listed unfixable cells | open | every one of the 45,452 standard cells is above 5% at the start (worst 30.0%) | runs/packet_buffer_trial |
| setup and hold WNS and TNS no worse than the start, slow and fast, 5% derate, both modes | open at full size | reduced block: every figure of the four scenes equal to the start's in the tool's verification; signoff's slack and scene TNS compared by `make ci-flow`; full size not verified | runs/packet_buffer_reduced_ci, commit ce50e09 |
| no cell added or moved, no new DRC violation, open or short, every shape connected | open at full size | reduced block: connectivity proved by the tool, region rule check clean after removal, signoff frozen, routing and grid run by `make ci-flow`; full size not reached | runs/packet_buffer_reduced_ci |
| drop cut on the reduced block (not a bar, CI's end-to-end run) | measured | signoff ir over standard cells: 60.70 to 58.04 mV (4.4%), 3,082 to 2,712 cells above 5%; the tool's model said 60.72 to 58.16 mV; every signoff slack and scene TNS equal; routing, grid and frozen pass | runs/packet_buffer_reduced_ci, commit ce50e09 |
| model within 2% of the sign-off analysis at every standard cell | met on the databases tried | at most 0.004% of the worst drop, both nets, reduced start against a finished signoff ir run | runs/model_agreement, commit 6cee95b |
| full-block run under 30 minutes | open | candidate generation alone took 20 to 22 minutes on the full block | runs/packet_buffer_trial |
| spare-track reserve held, ECO route completes | open | the reserve is a selection gate; no ECO trial was run | none |

The reduced flow alone takes 18 to 24 minutes on 3 to 4 cores. CI's wall time was measured in a rehearsal in a fresh clone with an empty build folder, on a machine that ran two
other flows: about 29 minutes for the unit tests, the gcd fixture, the reduced flow and the faults, and 20 minutes for
`ci-flow`. That is above the twenty minutes that CI aims at.

## Known issues

Missed targets, failing checks and parts not yet built, each with its reason.

1. **Drop cut and baseline (full size).** Not measured. The full-size start was frozen late (runs/packet_buffer_start:
   800/1000 ps, setup WNS 54.6 ps at the slow corner in func, 5.5% of the core period; drc, lvs, routing and grid
   clean; standard-cell combined drop 211 mV from signoff's voltage files), too late for the baseline and the tool to
   be run on it and judged. signoff/packet_buffer.sources.toml must be regenerated from that start before they are.
   The port clock's own WNS is 10.8% of its period, outside the 5 to 10% bracket. The trial on an early start reached 4.4% in the tool's model
   after two batches; each M5 strap moves the worst cell by 0.05 to 0.1 mV, so a 20% cut needs several hundred straps
   near the worst region.
2. **5% bar.** Every standard cell of the full block is above 5% at the start under the 50 um bump lattice, with the
   12 SRAMs drawing 49 of 82 mA at the fakeram7 views' placeholder power. Straps on M4 to M6 cannot bring the block
   under 5%. The saturation solve examines only the worst 20 cells above the limit, so the rest are neither shown
   unfixable nor fixed.
3. **Run time.** Candidate generation over a hot spot that covers the whole core runs in one process and took 20 to
   22 minutes; each selection batch took 4 to 5 minutes on a loaded machine. The 30-minute bar is missed.
4. **Timing guard is conservative.** Liberty drive resistance overestimates the added delay by 1.2 to 2.6 times on
   the gcd fixture, a clock net shared by launch and capture is charged on both sides, and nets driven by ports take
   the scene's median drive. Slack-budget refusals are the largest refusal cause on both blocks.
5. **Reduced block in CI.** The tool runs two selection batches of 100 there, to keep CI short. On the first
   rehearsal, verification backed out every shape because hold moved by 0.014 fs; a figure now counts as worse
   from a fall of 1 fs, the resolution at which signoff reports slack.
6. **Full-size activity of the trial.** The trial's workload printed BENCH FAIL, because the platform's flop models
   raced the bench's SRAM models; flow/activity.py now gives the flops plain models, and the frozen start's workload
   passes with every pin annotated. The trial's currents came from the failing run and are indicative only.
7. **signoff `ir` judges macros.** On the reduced start it reports VDD 10.8% at an SRAM, while the specification
   judges standard cells only. flow/combined_drop.py gives the figure over standard cells from signoff's own voltage
   files.
8. **TNS.** signoff reports each scene's worst slack but no TNS. flow/scene_tns.py runs each of signoff's own timing
   sessions again and asks for both.
9. **Router markers on the reduced start.** The stock flow leaves 57 router-checker markers on the reduced start, so
   signoff's routing check fails there before any edit; CI fails only on a check that passes on the start and fails on
   the result.
10. **Rule checks.** The region check does not see a supply wire inside an SRAM obstruction away from its pins, and
    legality let a few Corner Spacing (M3, M4) and M4 tip-to-tip markers through on the reduced block; the region check
    removes those groups. The snapshot does not read the router's patch rectangles, which gave 4 markers on gcd.
11. **Constraint targets.** design.json still gives 0.5 ns periods (0.8 / 1.0 / 1.0 ns are needed), so signoff's early SDC run fails `sdc:target` on
    the unmutated design; the fault runner judges only items that pass unmutated.
12. **Not built.** The header parser and the netlist-drop replay of the second release, the ECO trial, the
    saturation solve before tuning on the frozen start, and a full signoff (DRC, LVS) of any tool result.
13. **LVS.** The flow's `make lvs` fails as installed, and signoff's lvs was not run on any tool result.
14. **Selection.** A hot spot is declared saturated after 20 feasible candidates beyond the shortlist show no gain of
    0.01 mV, where the specification says no candidate left. Late batches take 1 to 4 candidates each, and the loop has
    no time cap of its own. Without the timing guard the loop reached 124.09 mV from 210.05 mV on the early full-size
    start (runs/packet_buffer_trial), so the guard's pessimism, not the candidates, limits the cut. Small dense solves
    ran up to 50 times slower under load with OpenBLAS's default thread count, which the tool does not set.
