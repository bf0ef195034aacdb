# Release 1.0 run on the full packet buffer

Measured on the second start of the packet buffer (sha256 ba0bc74f…), before the RTL mends (runs/second_start).

The release run was made in a fresh clone of the repository with an empty build folder (a link to an empty folder
under /var/cache). `make -f flow/Makefile start NUM_CORES=15` was begun at commit f9c7655. The clone was then moved to
commit 01c6883, whose changes since touch no input of the start's stages (make full's schedule and records, the
report's after figures from a snapshot of the written copy, bar cuts counted by their cut class in the candidates'
updates, the patch reader and flow/agreement.py), and `make full NUM_CORES=15` ran there. It found the start's
stages current by their content keys. Every figure below comes from that run unless a row says otherwise.

`make full` ran from 11:18 to 13:47 after the start's stages (08:43 to 11:18) and exited with status 2 at its last
step. There flow/compare_runs.py found every compared bar held against the start and the baseline, and the ECO trial
had passed, but the release commit's flow/agreement.py failed the baseline (see Model agreement). The script was
corrected at commit 388ee00 and run again on the same databases and judgements; no other step was repeated.

The start was rebuilt from committed files and came out bit for bit the frozen start of runs/second_start/packet_buffer_start
(`6_final.odb` sha256 ba0bc74f4c7f35ac...). The baseline came out the frozen baseline of runs/second_start/packet_buffer_baseline
(sha256 973a2dea4b4b6a78...). The tool's result has sha256 000e230f9c525484....

Stage times of the start, with the CI rehearsal, a trial start and other runs on the machine: synthesis 170 s,
floorplan 166 s, placement 542 s, clock tree and repair 1,657 s, global route and repair 3,505 s, detailed route
3,096 s, finish 364 s (2 h 38 min).

## Bars

| bar | start | baseline | tool's result |
|---|---|---|---|
| worst combined drop over standard cells (signoff) | 13.98 mV | 10.30 mV (3.39 mV in its region) | 8.91 mV, 36.3% below the start |
| cells above 5% of VDD | 0 | 0 | 0 |
| slow setup WNS, both modes | 58.763 ps | 51.740 ps | 58.791 ps |
| slow hold WNS, both modes | 18.980 ps | 9.469 ps | 18.980 ps |
| typical and fast setup WNS | 182.224, 238.126 ps | 176.771, 230.965 ps | 182.224, 238.126 ps |
| typical and fast hold WNS | 18.614, 5.806 ps | 12.298, 5.805 ps | 18.614, 5.806 ps |
| TNS, every scene | 0 | 0 | 0 |
| frozen, equiv, lvs, drc, routing, grid, placement | pass (frozen n/a) | pass | pass |
| electrical | open (pending) | open (pending) | open (pending) |
| model against signoff, VDD / VSS, share of the worst | 0.143% / 0.167% | 0.215% / 0.185% | 0.254% / 0.167% |
| `jessamine augment` wall time | | | 809 s |

flow/compare_runs.py of the tool's result against the start: every compared bar holds (the 20% cut, each scene's
WNS and TNS at 1 fs, routing, grid, frozen, drc, lvs and placement).

## Ceiling

`flow/ceiling.py --minutes 30 --hotspot-share 0.5`: selection without the timing guard under the tool's other rules,
with hot spots drawn above half the start's worst drop. Six hot spots, 25,428 candidates generated in 417 s,
120 taken in two batches in 91 s, every hot spot fixed. The model's worst combined drop falls from 13.98 to 6.57 mV
(53.0%). This is the model's figure, not a judged one.

## Tool run

`bin/jessamine -v augment designs/packet_buffer/jessamine.toml` (12 jobs) ran beside the ceiling, the start's ir
check and the baseline, and took 809 s of wall time.

| stage | start | seconds |
|---|---|---|
| snapshot and power | 0 | 151 |
| timing context (six scenes) | 151 | 164 |
| candidates | 316 | 62 |
| selection (the start's timing beside it, 163 s) | 378 | 88 |
| fallback set | 469 | 3 |
| round 1 (rule check beside it, 98 s) | 541 | 131 |
| output | 674 | 82 |
| snapshot of the written copy | 756 | 48 |

Three hot spots lay above 0.7 of the start's worst drop (H1 at clkbuf_4_14__f_port_clk, 13.98 mV; H2 at
clkbuf_leaf_77_abort_sync.clk, 11.32 mV; H3 at place7327, 10.29 mV). Selection took 40 groups in one batch, 37 of
them compound, and marked every hot spot fixed (6.83, 2.10 and 3.42 mV after). The result's worst cell,
clkbuf_leaf_148_port_clk at 8.91 mV, lay below the hot-spot threshold (9.78 mV) and was not treated, so the
threshold sets the judged figure. Round 1 passed in every scene and all
40 shipped: 83 M3, 67 M4, 20 M5 and 3 M6 shapes, and 83 V2, 83 V3, 64 V4 and 64 V5 vias (467 rows). The rule check
flagged none. The fallback set was empty, since every chosen group lies within 1 um of one of 188 critical nets or
a clock net. 25 of the 40 groups (33 shapes) lie within coupling distance of nets near the setup WNS and 24 (26
shapes) of nets near the hold WNS, all shipped with timing kept. The spare tracks left are at least 0.57 of a
gcell's start-free tracks on M4, 0.36 on M5 and 0.88 on M6, above the reserve of 0.25.

![tool's result over its placement](tool_grid.png)

The picture (flow/plot_grid.py with `--drop`) shows the tool's result: the placement coloured by each cell's combined
drop from signoff's ir check, with the supply straps and the added shapes drawn over it.

The report's after figures come from a snapshot of the written copy. The start's model with the shipped shapes
added by updates lies at most 0.100 mV (2.28% of the worst VDD drop) and 0.167 mV (2.60% of the worst VSS rise) from
it.

## Judgement of the tool's result

`make -f flow/Makefile judge-tool SIGNOFF_RECORD=1` ran a whole `signoff run` (every check) with `--record` in a
fresh process, beside the baseline's writing and the trial below. flow/scene_tns.py ran each timing session again for
TNS and each clock's own group, flow/combined_drop.py took the drop over standard cells from signoff's voltage files,
and the tables come from `python3 flow/run_record.py build/packet_buffer/judge/tool`. The only open check is the
start's slews on net8331 (pending list), which the result inherits. With `--record` the record check writes the
run's main figures to runs/signoff.csv instead of comparing them; each of the three judgements renewed its own row.

verdict: OPEN

| check | verdict | time | items not passed |
|---|---|---|---|
| lock | n/a | 0 s | - |
| design | pass | 117 s | - |
| bench | pass | 152 s | - |
| coverage | pass | 34 s | - |
| mutants | pass | 944 s | - |
| gatesim | pass | 868 s | - |
| size | pass | 119 s | - |
| equiv | pass | 238 s | - |
| rtl | pass | 1613 s | - |
| structure | pass | 132 s | - |
| crossings | pass | 229 s | - |
| frozen | pass | 344 s | - |
| placement | pass | 66 s | - |
| macros | pass | 118 s | - |
| grid | pass | 72 s | - |
| routing | pass | 713 s | - |
| antenna | n/a | 31 s | - |
| power | pass | 866 s | - |
| ir | pass | 976 s | - |
| drc | pass | 976 s | - |
| lvs | pass | 434 s | - |
| corners | pass | 261 s | - |
| parasitics | pass | 254 s | - |
| slack | pass | 260 s | - |
| clocks | pass | 1035 s | - |
| electrical | open | 255 s | slew/func/SS, slew/func/TT, slew/func/FF, slew/bypass/SS and 2 more |
| sdc | pass | 1037 s | - |
| constrained | pass | 1035 s | - |
| exceptions | pass | 1035 s | - |
| rebuilt | n/a | 0 s | - |
| levels | n/a | 0 s | - |
| goals | n/a | 0 s | - |
| faults | n/a | 0 s | - |
| record | n/a | 0 s | - |

| scene | setup WNS | setup TNS | hold WNS | hold TNS |
|---|---|---|---|---|
| bypass/FF | 238.126 ps | 0.000 ps | 5.806 ps | 0.000 ps |
| bypass/SS | 58.791 ps | 0.000 ps | 18.980 ps | 0.000 ps |
| bypass/TT | 182.224 ps | 0.000 ps | 18.614 ps | 0.000 ps |
| func/FF | 238.126 ps | 0.000 ps | 5.806 ps | 0.000 ps |
| func/SS | 58.791 ps | 0.000 ps | 18.980 ps | 0.000 ps |
| func/TT | 182.224 ps | 0.000 ps | 18.614 ps | 0.000 ps |

| clock | scene | period | own setup WNS | share of period |
|---|---|---|---|---|
| port_clk | func/SS | 760 ps | 80.918 ps | 10.65% |
| core_clk | func/SS | 1000 ps | 58.791 ps | 5.88% |
| bypass_clk | bypass/SS | 1000 ps | 58.791 ps | 5.88% |

| drop over standard cells | figure |
|---|---|
| worst combined | 8.91 mV (1.27%), clkbuf_leaf_148_port_clk at (108.162, 12.015) |
| worst VDD drop | 4.38 mV, clkbuf_leaf_148_port_clk at (108.162, 12.015) |
| worst VSS rise | 6.42 mV, clkbuf_4_13__f_abort_sync.clk at (88.668, 81.135) |
| cells above 5% | 0 of 45497 |

| cell | type | x, y (um) | VDD drop | VSS rise | combined | current |
|---|---|---|---|---|---|---|
| clkbuf_leaf_148_port_clk | BUFx24_ASAP7_75t_L | 108.162, 12.015 | 4.383 mV | 4.527 mV | 8.910 mV | 35.6 uA |
| _38829_ | INVx1_ASAP7_75t_R | 109.053, 12.015 | 4.357 mV | 4.507 mV | 8.864 mV | 0.1 uA |
| clkbuf_4_13__f_abort_sync.clk | BUFx24_ASAP7_75t_L | 88.668, 81.135 | 1.794 mV | 6.420 mV | 8.214 mV | 39.8 uA |
| clkbuf_leaf_143_port_clk | BUFx24_ASAP7_75t_L | 88.668, 37.935 | 1.918 mV | 5.756 mV | 7.674 mV | 36.3 uA |
| _64695_ | AO21x1_ASAP7_75t_R | 107.190, 12.015 | 3.749 mV | 3.892 mV | 7.641 mV | 0.0 uA |
| _52887_ | XOR2x2_ASAP7_75t_R | 108.405, 111.645 | 3.618 mV | 3.846 mV | 7.464 mV | 0.7 uA |
| _52829_ | AO21x1_ASAP7_75t_R | 107.946, 111.645 | 3.613 mV | 3.840 mV | 7.453 mV | 0.2 uA |
| _52877_ | MAJx2_ASAP7_75t_R | 107.541, 111.645 | 3.599 mV | 3.821 mV | 7.420 mV | 0.2 uA |
| _40521_ | NAND2x1_ASAP7_75t_SL | 107.136, 111.645 | 3.584 mV | 3.798 mV | 7.382 mV | 0.3 uA |
| clkbuf_leaf_76_abort_sync.clk | BUFx24_ASAP7_75t_L | 106.164, 111.645 | 3.571 mV | 3.777 mV | 7.348 mV | 43.1 uA |

## Judgement of the start

The same whole run on the start, after the tool's. The figures equal those of the frozen start's judgement
(runs/second_start/packet_buffer_start), as the database is the same. Every check passed but the electrical one, which is open
on the pending list.

verdict: OPEN

| scene | setup WNS | setup TNS | hold WNS | hold TNS |
|---|---|---|---|---|
| bypass/FF | 238.126 ps | 0.000 ps | 5.806 ps | 0.000 ps |
| bypass/SS | 58.763 ps | 0.000 ps | 18.980 ps | 0.000 ps |
| bypass/TT | 182.224 ps | 0.000 ps | 18.614 ps | 0.000 ps |
| func/FF | 238.126 ps | 0.000 ps | 5.806 ps | 0.000 ps |
| func/SS | 58.763 ps | 0.000 ps | 18.980 ps | 0.000 ps |
| func/TT | 182.224 ps | 0.000 ps | 18.614 ps | 0.000 ps |

| clock | scene | period | own setup WNS | share of period |
|---|---|---|---|---|
| port_clk | func/SS | 760 ps | 80.918 ps | 10.65% |
| core_clk | func/SS | 1000 ps | 58.763 ps | 5.88% |
| bypass_clk | bypass/SS | 1000 ps | 58.763 ps | 5.88% |

| drop over standard cells | figure |
|---|---|
| worst combined | 13.98 mV (2.00%), clkbuf_4_14__f_port_clk at (46.548, 107.055) |
| worst VDD drop | 8.07 mV, clkbuf_4_14__f_port_clk at (46.548, 107.055) |
| worst VSS rise | 6.42 mV, clkbuf_4_13__f_abort_sync.clk at (88.668, 81.135) |
| cells above 5% | 0 of 45497 |

## Baseline and its judgement

flow/baseline.py wrote the owner's fill on the start in 632 s, beside the tool's run: 3,239 M5 straps (97,339 um)
and 1,111 M6 straps (69,615 um) in the 100 um square around clkbuf_4_14__f_port_clk, with 26,130 V2, 26,130 V3,
60,085 V4 and 625,706 V5 vias, as in runs/second_start/packet_buffer_baseline. Its whole signoff run came after the start's. Every
check passed but the electrical one, which is open on the pending list. The drop inside the region is 3.39 mV, at
clkbuf_0_port_clk; the block's worst moves outside it.

verdict: OPEN

| scene | setup WNS | setup TNS | hold WNS | hold TNS |
|---|---|---|---|---|
| bypass/FF | 230.965 ps | 0.000 ps | 5.805 ps | 0.000 ps |
| bypass/SS | 51.740 ps | 0.000 ps | 9.469 ps | 0.000 ps |
| bypass/TT | 176.771 ps | 0.000 ps | 12.298 ps | 0.000 ps |
| func/FF | 230.965 ps | 0.000 ps | 5.805 ps | 0.000 ps |
| func/SS | 51.740 ps | 0.000 ps | 9.469 ps | 0.000 ps |
| func/TT | 176.771 ps | 0.000 ps | 12.298 ps | 0.000 ps |

| clock | scene | period | own setup WNS | share of period |
|---|---|---|---|---|
| port_clk | func/SS | 760 ps | 69.840 ps | 9.19% |
| core_clk | func/SS | 1000 ps | 51.740 ps | 5.17% |
| bypass_clk | bypass/SS | 1000 ps | 51.740 ps | 5.17% |

| drop over standard cells | figure |
|---|---|
| worst combined | 10.30 mV (1.47%), place7327 at (46.305, 24.705) |
| worst VDD drop | 5.35 mV, clkbuf_leaf_77_abort_sync.clk at (108.324, 108.405) |
| worst VSS rise | 5.79 mV, clkload46 at (88.209, 37.665) |
| cells above 5% | 0 of 45497 |
| region worst combined mv | 3.38799999999991 |

## Model agreement

`python3 flow/agreement.py --config designs/packet_buffer/jessamine.toml --database DB --signoff JUDGEMENT` of commit
388ee00, run on the release run's databases and whole signoff runs: a snapshot and the instance power of each
database, as `jessamine analyze` takes them, against signoff's ir voltages at every standard cell.

| database | net | signoff worst | model worst | largest error | share of the worst | at |
|---|---|---|---|---|---|---|
| start | VDD | 8.075 mV | 8.075 mV | 0.0115 mV | 0.143% | _60518_ |
| start | VSS | 6.420 mV | 6.421 mV | 0.0107 mV | 0.167% | _60399_ |
| baseline | VDD | 5.351 mV | 5.351 mV | 0.0115 mV | 0.215% | _60518_ |
| baseline | VSS | 5.794 mV | 5.795 mV | 0.0107 mV | 0.185% | _60399_ |
| tool's result | VDD | 4.383 mV | 4.383 mV | 0.0111 mV | 0.254% | _60518_ |
| tool's result | VSS | 6.420 mV | 6.421 mV | 0.0107 mV | 0.167% | place7322 |

The release commit's script gave every database the start's instance power from the tool's run. That is close for
the tool's result (0.250% and 0.164%) but not for the baseline (3.04% at place6985 and 3.95% at
clkbuf_4_13__f_abort_sync.clk), whose fill adds capacitance to the signal wires under it: signoff's power rises from
58.04 mW at the start to 58.28 mW on the baseline. The script now takes each database's own power.

## ECO trial

`flow/eco_trial.py --free` on the tool's result: the 200 signal nets nearest the added metal (within three tracks)
were ripped up and routed again by OpenROAD's global and detailed router, with every other net left free, and the
router's checker ran over the whole die before and after. signoff's routing and frozen checks then ran on the
rerouted copy.

| figure | value |
|---|---|
| nets rerouted | 200 (18 of them back on the same wires) |
| nets that failed to route, router violations after | 0, 0 |
| checker markers before, after, new | 0, 0, 0 |
| wire length of the 200 nets | 8,720.5 um before, 8,708.3 um after |
| other nets changed | 22, 10 of them clock nets |
| signoff routing and frozen on the rerouted copy | pass (373 s), pass (166 s) |
| detailed route, whole trial | 1,706 s, 2,239 s |
| peak memory | 17.5 GB |

The trial completes with the reserve that the tool held. The router also moved 22 nets that were not on its list:
the clock trunk nets clknet_0 and clknet_2_*_0 of port_clk and abort_sync.clk (10), which carry the tree's
non-default rule, and 12 signal nets. On the reduced block such moves came from the router flagging the pins of
clock nets with non-default rules beside the rails and from nets beside a rerouted one (runs/second_start/packet_buffer_reduced_eco);
they were not traced on this block. Holding every unlisted net leaves new corner-spacing and end-of-line markers
against the held wires there, so the trial routes free and lists what moved.

The ECO trial was held (stopped) from its start until the baseline's judgement had left its rtl check, and the tool's
judgement, the start's and the baseline's ran one after another, because a whole signoff run's rtl check takes
two yosys sessions of about 16 GB each. The schedule of `make full` now runs the trial after the last whole run.

## Written-copy check on the same start

During the release run, the written-copy check (commit 529d5f4 of its branch, with 6 jobs, beside the tool's
judgement) was run on the same start with the release configuration. At the written copy's worst cell
(clkbuf_leaf_148_port_clk) the written and updated figures were both 8.91 mV, so the check left nothing out. The
change list was the release run's, row for row. The run took 1,299 s of wall time on a loaded machine.

## Memory

The machine has 15 cores and 47 GB. During the start's judgement, with its rtl check's two yosys sessions at 16.5 and
15.4 GB, 43 GB were in use with a small test run beside it, and free memory fell to 1 GB at 12:19. A trial start
(a fourth attempt at the port clock's window) was stopped for memory at 11:48, at its global route, during the
tool's judgement. No release step was killed.
