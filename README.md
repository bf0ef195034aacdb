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

STATUS
