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

doc/user_guide.rst tells a block owner how to prepare the inputs of a block of their own, every configuration key,
the commands and how to read their outputs. The rules and formats are given in doc/specification.rst and
doc/change_list.rst, the test blocks in doc/test_blocks.rst, and doc/design_review.rst keeps the review of the plan
with the test or run that covers each finding. The packet buffer's start is built by `make -C flow start` (reduced:
`start-reduced`), its workload activity by `make -C flow activity`.

| folder | content |
|---|---|
| jessamine/ | the tool: snapshot reader and shape writer (odb/), drop model, hot spots, candidates, legality and pin access, reserve, selection, timing guard, verification with the per-group extraction, critical nets and the fallback set, rule check of the changed region, change list, report |
| designs/packet_buffer/ | RTL, testbench, SDC, flow settings and tool configurations of the packet buffer (full and reduced) |
| flow/ | stage runner, activity, baseline, ceiling, ECO trial, judging targets, the comparison of signoff runs and run-record tables |
| signoff/ | signoff configurations of each block with the variants start, baseline, tool and eco |
| tests/ | unit tests, tests/cases (inputs written here), tests/faults (planted faults) |
| runs/ | records of the runs that decided something; runs/lattice keeps those of the earlier start |

## Tests

The test command is `make ci`, which `.ci/run` calls after it installs the Python packages that the project imports.

| target | content |
|---|---|
| `make test` | builds the gcd fixture (ORFS's own gcd on a 62 um die) and runs every unit test (pytest) |
| `make faults` | plants each fault of tests/faults/faults.tsv in a copy of the checkout and requires its named check to fail |
| `make ci-flow` | the reduced packet buffer through the stock flow and its activity, the tool on it, signoff's power, ir, slack, routing, placement, grid and frozen checks on the start and the result, the drop model against signoff's ir check on both (flow/agreement.py), and flow/compare_runs.py over both |

`make ci` runs the unit tests beside the reduced flow, then the faults, the tool run and the start's judgement side
by side, then the judgement of the result.

Full-size runs are one target outside CI: `make full` builds the full packet buffer's start, activity, drop map and
baseline, records the ceiling (selection without the timing guard), runs the tool, judges the tool's result, the
start and the baseline with whole signoff runs (with `--record`, which renews each one's row of runs/signoff.csv),
runs the ECO trial on the tool's result, compares the model with each judgement's ir check, and compares the three.
Steps that need nothing of each other run side by side, and whole signoff runs one at a time, since one of them
takes most of the machine's 47 GB while its rtl check runs.

## Status

The tool meets the drop and timing bars on the frozen full-size start fed over its pins in a judged trial, and
beats the owner's baseline there. The release run (`make full` from a clean checkout) has not been made, so no bar
is signed off for release 1.0. Figures name their run record under runs/ and the commit they come from.

| bar | status | figure | run |
|---|---|---|---|
| start: each clock's own setup group within 5 to 10% of its period (slow corner, mode func) | open for the port clock | core and bypass 58.8 ps (5.9%); port 80.9 ps, 10.6% of 760 ps; three starts tried | runs/packet_buffer_start, commit c5d6bb5 |
| worst combined drop 20% below the start | met in a judged trial | signoff over standard cells: 13.98 to 8.91 mV (36.3%) | runs/packet_buffer_tool_trials run 2, commit 41e196a |
| below the baseline's whole-block worst combined drop, with timing kept | met in a judged trial | baseline 10.30 mV (26.3% below the start; 3.39 mV inside its region), losing 7.0 ps of slow setup and 9.5 ps of slow hold WNS; tool 8.91 mV with every scene's WNS and TNS held | runs/packet_buffer_baseline, runs/packet_buffer_tool_trials run 2 |
| no standard cell above 5% of VDD | met | no cell above 5% at the start (worst 2.0%) or after the tool | runs/packet_buffer_start, runs/packet_buffer_tool_trials |
| setup and hold WNS and TNS no worse than the start at 1 fs, every scene of both modes | met in a judged trial | slow setup 58.763 to 58.790 ps, typical and fast setup and every hold WNS unchanged, TNS 0 everywhere | runs/packet_buffer_tool_trials run 2 |
| no cell added, removed, resized or moved; equiv and lvs | frozen and lvs met in the trial; equiv not run on it | signoff frozen and lvs pass | runs/packet_buffer_tool_trials run 2 |
| no new DRC violation, open, short or router marker; placement; every shape connected | met in the trial | signoff routing, drc, grid and placement pass; the tool's connectivity check passes | runs/packet_buffer_tool_trials run 2 |
| model within 2% of the worst drop at every standard cell, both nets | met on the start, the baseline and both trial results | at most 0.265% (VDD) and 0.185% (VSS) | runs/model_agreement/pin_feeds.md |
| `jessamine augment` under 30 minutes | met in the trials | 465 s and 703 s on 6 jobs, with a flow, signoff runs and CI on the machine | runs/packet_buffer_tool_trials |
| reserve held and the ECO trial completes | open on the new start | the trial was not run on its results; on the reduced block it passes with the router free (5 unlisted nets moved, 4 of them clock nets) and fails with them held (72 new markers) | runs/packet_buffer_reduced_eco |
| straps beside critical nets, with timing kept | met in a judged trial | 25 of the 39 shipped groups (33 shapes) lie within coupling distance of nets near the setup or hold WNS, all with timing kept | runs/packet_buffer_tool_trials run 2 |
| reduced block in CI (not a bar) | measured | signoff 8.78 to 6.10 mV (30.5%), every compared figure held | CI rehearsal at commit 41e196a |
| second release: header parser, netlist drop with replay | not built | | |

CI was rehearsed in a fresh clone of commit 41e196a with an empty build folder and an empty HOME and passed in 1,222 s
(20.4 minutes; 589 unit tests, 6 planted faults caught, the reduced flow, the tool and the judgements), on a machine
that was running a full-size flow and two signoff runs beside it. The reduced flow took 869 s of it.

## Known issues

Missed targets, failing checks and parts not yet built, each with its reason.

1. **Port clock window.** The port clock's own setup group ends at 80.9 ps, 10.6% of its 760 ps period, above the
   window. Attempts: 800 ps (86.8 ps, 10.8%), 760 ps (this start), and 770 ps with a 70 ps repair margin (82.2 ps,
   10.7%, with the core group down to 4.6%). Repair lifts the port's input paths to its margin and a little above
   it whatever the period, while the core's SRAM paths lose 16 to 24 ps in detailed routing, so one global margin
   cannot serve both windows. A fourth start repairs the core clocks 25 ps further through a flow-only uncertainty;
   it has not finished.
2. **Electrical check of the start.** 48 to 53 pins of one net (net8331, 111 loads on a BUFx10 placed by the
   placement repair) are over the 320 ps slew limit, worst 388 ps at the fast corner. The stock flow's repair steps
   leave them; signoff's electrical check fails on the start and on every result built on it. The lattice start
   passed.
3. **Release run not made.** `make full` from a clean checkout, its whole signoff runs of the tool's result and the
   ECO trial on it are not done; the tool's figures above come from judged trials with the committed configuration
   copied to absolute paths and 6 jobs.
4. **signoff record rows.** runs/signoff.csv holds the start's figures from a whole run with `--record` (commit
   923bc14); the baseline and the tool's result have no row yet, so their whole runs end with the record check in
   error.
5. **Fallback set.** On the full block every chosen group lies within 1 um of a critical or clock net, so the
   fallback set timed beside round 1 is empty and cannot stand in when later rounds fail.
6. **Guard estimate.** Extraction moves port paths through their clock tree's reference register and nets whose
   coupling no group shows (metal above a wire changes its coupling to other wires). The guard charges the port
   reference tree with a reserve of the whole register-latency spread, which closes such trees to any load once a
   port path is within that spread of the WNS. The back-out extracts up to twice the job count of groups alone as
   supply metal to rank them; other groups keep the split of the scratch extraction.
7. **5% bar.** It holds at the start under pin feeds, so no cell is examined for a lower bound; the bound is built
   but not exercised at full size.
8. **signoff `ir` judges macros.** The specification judges standard cells only; flow/combined_drop.py takes the
   figure over standard cells from signoff's own voltage files.
9. **TNS and own groups.** signoff reports each scene's worst slack but no TNS and no per-clock group. 
   flow/scene_tns.py runs each of signoff's timing sessions again and asks for both.
10. **ECO trial.** A free incremental route moves unlisted nets (on the reduced block four clock nets with
    non-default rules, whose pins the router flags beside the rails, and one net beside a rerouted one). Holding
    every unlisted net as special wiring keeps them, but the router then leaves 72 corner-spacing and end-of-line
    markers against the held wires, so the trial target routes free and lists the moved nets.
11. **Rule checks.** The region check does not see a supply wire inside an SRAM obstruction away from its pins, and
    removes every group that touches a flagged marker. The snapshot does not read `MASK n RECT` patches.
12. **CI time.** The rehearsal took 1,222 s against the aim of 1,200 s; the reduced flow is 869 s of it.
13. **Run time.** Every full-size time was measured with other jobs on the machine.
14. **Not built.** The header parser and the netlist-drop replay of the second release.
15. **LVS.** The flow's `make lvs` fails as installed; signoff's lvs is used instead.
16. **Placeholder SRAM power.** The fakeram7 Liberty files carry the same placeholder power for every size, which
    the model and signoff both load onto the macros.
