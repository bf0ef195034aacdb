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
drop map and baseline, runs the ceiling (selection without the timing guard) and the tool, judges the start, the
baseline and the tool's result with signoff, runs the ECO trial on the tool's result, and compares the three.

## Status

The first release's bars are open. The tool has run end to end on the frozen full-size packet buffer and its result
was judged by signoff in a fresh process (runs/packet_buffer_tool). Figures name their run record under runs/ and the
commit they come from.

| bar | status | figure | run |
|---|---|---|---|
| start: setup WNS within 5 to 10% of the clock period | met for the block, open for the port clock's own group | block WNS 54.6 ps, 5.5% of the core period and 6.8% of the port period; the port clock's own group at 86.8 ps, 10.8% | runs/packet_buffer_start, commit 250e2b2 |
| worst combined drop 20% below the start, full-size block | open | signoff over standard cells: 211.30 to 178.20 mV (15.7%); the tool's selection reached 142.92 mV in its model before verification backed out 116 groups | runs/packet_buffer_tool, commit 0a0636e |
| worst combined drop below the baseline's, with timing kept | open | baseline 115.18 mV (45.5% below the start), which itself loses 0.75 ps of setup WNS; the tool's best is 178.20 mV; its ceiling without the timing guard is 121.29 mV | runs/packet_buffer_baseline, runs/packet_buffer_ceiling, commits 33b083c and c749958 |
| no standard cell above 5% of VDD, apart from listed unfixable cells | open | every one of the 45,532 standard cells is above 5% at the start (worst 30.2%) and 45,510 after the tool; the saturation solve examines the worst 20 and shows none unfixable | runs/packet_buffer_start, runs/packet_buffer_tool, commit 0a0636e |
| setup and hold WNS and TNS no worse than the start, slow and fast, 5% derate, both modes | met at full size | signoff, both modes, slow, typical and fast: every setup and hold WNS equal to or above the start's at 1 fs (slow setup 54.631 against 54.629 ps, slow hold 22.428 against 22.420 ps), TNS 0 everywhere | runs/packet_buffer_tool, commit 0a0636e |
| no cell added or moved, no new DRC violation, open or short, every shape connected | open | signoff routing, grid, drc, lvs and frozen (no cell added, removed, resized or moved) pass; every added shape proved connected by the tool; signoff's placement check fails its blocked-layers test at 272 cells beside the tool's M3 pads | runs/packet_buffer_tool, commit 0a0636e |
| model within 2% of the sign-off analysis at every standard cell | met on the databases tried | full-size start 0.29% (VDD) and 0.16% (VSS) of the worst drop, baseline 0.29% and 0.30%, the tool's result 0.28% and 0.19% | runs/model_agreement, commits 9513938, 33b083c and 0a0636e |
| full-block run under 30 minutes | met once | 1,513 s (25.2 minutes) on 12 jobs, with other jobs on the machine; selection is capped at 10 minutes | runs/packet_buffer_tool, commit 0a0636e |
| spare-track reserve held, ECO route completes | met on the runs tried | reduced block: 200 nets nearest the added metal rerouted with no violation or open, signoff routing and frozen pass; full block, the judged result: 200 nets rerouted, no violation, open or new checker marker, 28 minutes; the router also moved 36 nets that were not on its list, 12 of them clock nets; signoff's routing and frozen checks pass on the rerouted copy | runs/packet_buffer_tool, commits 6708d5e and 0a0636e |
| reduced block in CI (not a bar, CI's end-to-end run) | measured | signoff ir over standard cells 60.70 to 58.65 mV (3.4%); every signoff slack and scene TNS equal; routing, grid and frozen pass | runs/packet_buffer_reduced_ci, commits e18d1bb and a5ab409 |
| second release: header parser, netlist drop with replay | not built | | |

CI's wall time was 2,533 s (42 minutes) in a rehearsal in a fresh clone of commit a5ab409 with an empty build folder
and an empty HOME, on a machine that was running the full-size ECO trial and signoff (2,751 s at e18d1bb). The commits
after a5ab409 change records and documents only. The reduced flow alone takes
18 to 24 minutes on 3 to 4 cores. That is above the twenty minutes that CI aims at.

## Known issues

Missed targets, failing checks and parts not yet built, each with its reason.

1. **Drop cut (full size).** The judged run cuts the worst combined drop by 15.7% (signoff, 178.20 mV), short of 20%. Selection reached 142.92 mV (32%) in the model, and verification then lost most of it (item 3). Attempts: the cone-sum guard (run 1), the path rebase with batches of 80 (run 3), hot spots at 15% (runs 4 and 5), a refill through the selection's gates (run 6), a back-out that takes clock-net groups first (run 8) and covers only the endpoints that an estimate reaches (run 10); runs/packet_buffer_tool_trials gives each.
2. **Baseline not beaten.** The owner's fill reaches 115.18 mV by filling every free M5 and M6 track of a 100 um
   square (88 mm of strap, 309,698 vias), and loses 0.75 ps of setup WNS doing so. Attempts: the cone-sum guard (run
   1, 184.9 mV in the model), the path rebase with batches of 80 (run 3, 141.9 mV in the model, nothing shipped),
   hot spots at 15% (runs 4 and 5, 143.0 and 143.5 mV in the model), and selection without the timing guard (the
   ceiling, 121.29 mV after 40 minutes, flattening). The limits are the timing guard, which holds the guarded runs
   near 142 mV on paths whose budgets are a few picoseconds, the tool's straps being tied only to the start's metal
   (new straps are not joined to each other), and the quarter of every gcell's free tracks kept as spare.
3. **Verification costs most of the cut.** Extraction moves the worst setup path by about 0.2 ps and port paths by
   a few femtoseconds through couplings that the estimate does not see: weak drivers (7 to 14 kOhm) beside new metal
   beyond one track, and loads on clock nets, which shift the port budgets that the SDC takes from the clock's mean
   arrival. signoff reports slack to 1 fs, so the bar sees them. The back-out then removes the groups near the
   failing paths and refills; in the judged run this took the model from 142.92 to 181.12 mV (178.20 mV in signoff).
   The tool's own after-figure comes from the start's factorization with the shipped updates; a snapshot of the
   written database gave 178.17 mV against the report's 181.12 mV (1.4% of the worst drop).
4. **5% bar.** Every standard cell of the full block is above 5% at the start under the 50 um bump lattice, with the
   12 SRAMs drawing 49 of 82 mA at the fakeram7 views' placeholder power. Straps on M4 to M6 cannot bring the block
   under 5%. The saturation solve examines only the worst 20 cells above the limit, and its lower bound was 0 mV for
   every one of them, so none is shown unfixable and the rest are neither shown unfixable nor fixed.
5. **Port clock period.** The port clock's own setup group ends at 86.8 ps, 10.8% of its 800 ps period; the block's
   WNS (54.6 ps) lies within 5 to 10% of both periods. A period near 760 ps would bring the group inside, which means
   a new start.
6. **Timing guard.** Liberty drive resistance and Elmore delay make the estimate of one net's added delay
   conservative (1.2 to 2.6 times on the gcd fixture), yet the estimate misses couplings beyond one track and the
   slew that a clock net's load passes down its tree. Nets driven by ports take the scene's median drive. The charge
   of a candidate inside a batch is still a cone sum until the batch is settled.
7. **Reduced block in CI.** The tool runs two selection batches of 100 there, to keep CI short, and cut the worst drop
   by 3.4% (signoff) at e18d1bb against 4.4% at ce50e09; the cause of the difference was not measured.
8. **signoff `ir` judges macros.** It names SRAMs and clock buffers as the worst instances, while the specification
   judges standard cells only. flow/combined_drop.py gives the figure over standard cells from signoff's own voltage
   files.
9. **TNS.** signoff reports each scene's worst slack but no TNS. flow/scene_tns.py runs each of signoff's own timing
   sessions again and asks for both.
10. **Router markers on the reduced start.** The stock flow leaves 57 router-checker markers on the reduced start, so
    signoff's routing check fails there before any edit; CI fails only on a check that passes on the start and fails
    on the result.
11. **Rule checks.** The region check does not see a supply wire inside an SRAM obstruction away from its pins. It
    removes every group that touches a flagged marker, even where one of two groups would do. The snapshot reads the
    router's patch rectangles from a DEF of the block; the forms `MASK n RECT` and a RECT after a point other than the
    first are not read (neither occurs in the flow's DEF).
12. **ECO trial.** The detailed router moved nets that were not on its list, 12 clock nets among them on the full
    block, and took 28 minutes and 15.7 GB there. On the rerouted copies signoff ran routing and frozen only. 153 of the 200 nets on the reduced block lay beside the tool's M3
    pads, so the M4 to M6 reserve was exercised by 47 nets there. The trial has no test in CI.
13. **Run time.** Every full-size figure was measured while other jobs shared the machine (flows, signoff runs and a
    second tool run), so the times are upper figures of a loaded 15-core machine.
14. **Placement check.** check_placement marks vertical M2 and M3 supply wires as blocking the pin layers of the
    cells beneath them. The tool writes each stack's M3 landing pad (18 by 37 nm, across the rail) as a supply wire,
    so cells with M2 pins on either side of it (DFFASRHQNx1) fail signoff's placement check (162 cells in run 8).
    Candidate legality does not know this rule yet; the pad would have to be drawn as part of the via or kept off
    such cells.
15. **Not built.** The header parser and the netlist-drop replay of the second release.
16. **LVS.** The flow's `make lvs` fails as installed; signoff's lvs is used instead.
