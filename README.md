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

## Release 1.0

The release run was made in a fresh clone with an empty build folder, judged by whole signoff runs in fresh
processes (runs/packet_buffer_release). The start was built first by a separate `make -f flow/Makefile start
NUM_CORES=15`, begun at commit f9c7655, and `make full NUM_CORES=15` then ran at commit 01c6883, whose stage inputs are
the same, and found the start current. `make full` alone in a clean checkout would have stopped in synthesis at that
commit, since its stage runner let ORFS's make build the synthesis goals side by side (design review row 29, fixed at
commit 62fe89e). Its tool, flow and configurations are those of commit 01c6883, and the rebuilt start and baseline are
bit for bit the frozen ones (runs/packet_buffer_start, runs/packet_buffer_baseline). Figures come from that run unless the
row says otherwise.

| bar | status | figure | run |
|---|---|---|---|
| worst combined drop over standard cells at least 20% below the start | met | 13.98 to 8.91 mV (36.3%), worst after at clkbuf_leaf_148_port_clk | release run, commit 01c6883 |
| below the baseline's whole-block worst combined drop, with timing kept | met | baseline 10.30 mV (3.39 mV inside its region), losing 7.0 ps of slow setup and 9.5 ps of slow hold WNS; tool 8.91 mV with every scene's WNS and TNS held | release run |
| no standard cell above 5% of VDD | met | none at the start (worst 2.0%) or after the tool (1.27%) | release run |
| setup and hold WNS and TNS no worse than the start at 1 fs, every scene of both modes | met | slow setup 58.763 to 58.791 ps, typical and fast setup and every hold WNS unchanged, TNS 0 everywhere (flow/compare_runs.py: every compared bar holds) | release run |
| no cell added, removed, resized or moved; equiv and lvs pass | met | signoff frozen, equiv and lvs pass | release run |
| no new DRC violation, open, short or router marker; placement passes; every added shape connected | met | signoff drc, routing, grid and placement pass; the tool's connectivity check passes | release run |
| model within 2% of the worst drop at every standard cell, both nets | met | largest error 0.254% of the worst VDD drop and 0.185% of the worst VSS rise over the start, the baseline and the tool's result | release run, flow/agreement.py at commit 388ee00 |
| `jessamine augment` under 30 minutes | met | 809 s on 12 jobs, beside the ceiling, an ir check and the baseline | release run |
| reserve held and the ECO trial completes | met | spare tracks at least 0.57 (M4), 0.36 (M5) and 0.88 (M6) of a gcell's start-free tracks against 0.25; the trial rerouted 200 nets with no violation or marker, signoff's routing and frozen checks pass on the rerouted copy, and moved 22 unlisted nets (10 clock) | release run |
| each clock's own setup group within 5 to 10% of its period at the start (slow corner, mode func) | open for the port clock | core and bypass 58.8 ps (5.9%); port 80.9 ps, 10.6% of 760 ps | release run; runs/packet_buffer_start |
| a whole signoff run passes | open | every check passes on the start, the baseline and the tool's result but electrical, on the pending list (the start's slews on one net) | release run |
| straps beside critical nets, with timing kept (a figure) | measured | 25 of the 40 shipped groups (33 shapes) beside nets near the setup WNS, 24 (26 shapes) beside nets near the hold WNS | release run |
| ceiling (a figure) | measured | selection without the timing guard, hot spots down to half the start's worst: 6.57 mV in the model (53.0%) | release run |
| reduced block in CI (not a bar) | measured | signoff 8.78 to 5.84 mV (33.5%), every compared bar held, model within 0.034% of signoff | CI rehearsal at commit 388ee00 |
| second release: header parser, netlist drop with replay | not built | | |

Since the release run, main adds the written-copy check (a shipped group that makes the written copy's worst cell
worse is left out where one more round passes). On the release start it left nothing out, and the run shipped the
release run's change list row for row (runs/packet_buffer_release). On the reduced block it left one group out,
and signoff's judgement in CI read 5.84 mV where the same run without the check read 6.10 mV. Selection now builds
its model again from the chosen shapes after each batch and leaves that group out of its batch itself, so the check
leaves nothing out there and the same 12 groups ship (runs/packet_buffer_reduced_exact, not yet judged by signoff).

CI was rehearsed in a fresh clone of commit 388ee00 with an empty build folder and an empty HOME and passed in
1,602 s (637 unit tests, 6 planted faults caught, the reduced flow, the tool and the judgements), on a machine that
was running the release run's ECO trial and model comparisons beside it. An earlier rehearsal at commit 01c6883 passed
in 2,142 s beside the release run's start and a trial start; the rehearsal at commit 41e196a, on a lighter machine,
took 1,222 s.

## Known issues

Missed targets, failing checks and parts not yet built, each with its reason.

1. **Port clock window.** The port clock's own setup group ends at 80.9 ps, 10.6% of its 760 ps period, above the
   window. Attempts: 800 ps (86.8 ps, 10.8%), 760 ps (this start), and 770 ps with a 70 ps repair margin (82.2 ps,
   10.7%, with the core group down to 4.6%). Repair lifts the port's input paths to its margin and a little above
   it whatever the period, while the core's SRAM paths lose 16 to 24 ps in detailed routing, so one global margin
   cannot serve both windows. A fourth start repairs to 65 ps and the core clocks 25 ps further through a flow-only
   uncertainty; it was stopped for memory at its global route during the release run and has not finished. A new
   start would also be a new ground for every figure above.
2. **Electrical check of the start.** 48 to 53 pins of one net are over the 320 ps slew limit, worst 388 ps at the
   fast corner. The net (net8331) is driven by the placement repair's BUFx10 place8332 and has 111 loads (56 NAND2x1
   A pins and 55 OA211x2 A1 pins) in an 11.6 by 13.8 um box. The flow sets no fanout limit, and its repair steps
   leave the net as it is. signoff's electrical check is open on the start and on every result built on it (pending
   list). A fanout limit in the flow would need a new start.
3. **Release run steps by hand.** The ECO trial of the release run was stopped by hand while the baseline's whole
   signoff run held its rtl check, for memory (item 19), and `make full` now orders it after the last whole run.
   The release commit's flow/agreement.py gave each database the start's instance power and failed the baseline
   (3.0% and 3.9% of the worst drop), since the fill changes the signal wires' capacitance and so their drivers'
   power, and `make full` exited with status 2 at its last step. The agreement figures above come from the script of commit 388ee00, which takes each database's own
   power, run on the release run's databases and judgements.
4. **Fallback set.** In release 1.0 every chosen group on the full block lay within 1 um of a critical or clock net
   (188 critical nets in the release run), so the fallback set timed beside round 1 was empty. The fallback is now
   drawn by its summed estimated charge against a quarter of each endpoint's budget. It has been run on the reduced
   block only, where it held every chosen group, and whether it is non-empty and passes at full size is not known.
   Round 1 of the release run passed, so its back-out did not run; at full size it ran in the first trial on this
   start (runs/packet_buffer_tool_trials).
5. **Guard estimate.** Extraction moves port paths through their clock tree's reference register and nets whose
   coupling no group shows (metal above a wire changes its coupling to other wires). The guard charges the port
   reference tree with a reserve of the whole register-latency spread, which closes such trees to any load once a
   port path is within that spread of the WNS. The back-out extracts up to twice the job count of groups alone as
   supply metal to rank them; other groups keep the split of the scratch extraction.
6. **5% bar.** It holds at the start under pin feeds, so no cell is examined for a lower bound; the bound is built
   but not exercised at full size.
7. **signoff `ir` judges macros.** The specification judges standard cells only; flow/combined_drop.py takes the
   figure over standard cells from signoff's own voltage files.
8. **TNS and own groups.** signoff reports each scene's worst slack but no TNS and no per-clock group.
   flow/scene_tns.py runs each of signoff's timing sessions again and asks for both.
9. **ECO trial.** A free incremental route moves unlisted nets: 22 on the release result, 10 of them the clock
   trunk nets clknet_0 and clknet_2_*_0 of port_clk and abort_sync.clk, which carry the tree's non-default rule. On
   the reduced block the moves came from the router flagging the pins of clock nets with non-default rules beside
   the rails and from a net beside a rerouted one; the full-size moves were not traced. Holding every unlisted net
   as special wiring keeps them, but the router then leaves 72 corner-spacing and end-of-line markers against the
   held wires on the reduced block, so the trial routes free and lists the moved nets.
10. **Rule checks.** The region check does not see a supply wire inside an SRAM obstruction away from its pins, and
    removes every group that touches a flagged marker.
11. **CI time.** The last rehearsal took 1,602 s against the aim of 1,200 s, with full-size runs on the machine;
    the unit tests took 893 s of it beside the reduced flow. No rehearsal has run on an idle machine this release.
12. **Run time.** Every full-size time was measured with other jobs on the machine.
13. **Not built.** The header parser and the netlist-drop replay of the second release.
14. **LVS.** The flow's `make lvs` fails as installed; signoff's lvs is used instead.
15. **Placeholder SRAM power.** The fakeram7 Liberty files carry the same placeholder power for every size, which
    the model and signoff both load onto the macros.
16. **Updated model against the written copy.** Selection scores a candidate by an update of its model, which now
    changes the grid exactly as the snapshot of the written shapes would: an edge is split where a via lands inside
    it, and a rail's nodes are placed again where a new V2 lands past the reach of its nodes. A batch is settled on
    one update of its candidates together, and after every batch the updated model equalled the rebuilt one on the
    reduced block (0.000% on both nets in batches.tsv, four batches). A candidate whose update was formed on an
    earlier grid, or that was made during selection, is ranked by its old update until it is scored exactly.
    Exact updates add about 50 s at the start of selection at full size, measured outside a tool run; no full-size
    tool run has been made with them. The written-copy check still compares the written copy with the start's model
    and release 1.0's updates.
17. **After figures use the start's power.** The snapshot of the written copy is solved with the start's instance
    power. Added metal changes the capacitance of the signal wires beside it and so their drivers' power: on the
    baseline's dense fill the start's power put the model 3.0% and 3.9% of the worst drop from signoff, on the tool's
    result 0.25%. The run does not extract the written copy for power.
18. **Written-copy check at full size.** On the release start it found the written copy within 1% of the updates
    at the worst cell and left nothing out; a full-size run in which it removes a group has not been made, nor a
    signoff judgement of the reduced result it changes.
19. **Memory.** A whole signoff run of the full block holds two yosys sessions of about 16 GB each in its rtl check,
    and 43 of the machine's 47 GB were in use during one. Whole runs therefore go one at a time in `make full`, and
    nothing else large may run beside them.
