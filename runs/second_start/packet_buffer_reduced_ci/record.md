# Reduced packet buffer: the tool end to end, as CI runs it

Measured on the reduced block of the second start (sha256 7db3f705…), before the RTL mends (runs/second_start).

The reduced packet buffer (5,628 standard cells, two SRAMs, a 110 um die with four bumps of each supply) was built by
the stock flow from an empty build folder in a fresh clone at commit ce50e09 (with the pending list of a3bdd42), and `make ci-flow` ran the tool on it
with two selection batches of 100 (designs/packet_buffer/jessamine_reduced.toml). The augment run took 651 s of wall
time on a machine that was running two other flows.

placement_grid.png shows the result's placement (grey), its supply straps (VDD red, VSS blue, added straps
included) and the feed pads with their feed points.

## Tool report (excerpt)

```
-------------------  ----------------  ----------------
worst VDD drop       57.41 mV (8.20%)  54.89 mV (7.84%)
worst VSS rise       10.44 mV (1.49%)  10.39 mV (1.48%)
worst combined drop  60.72 mV (8.67%)  58.16 mV (8.31%)
cells above 5%                   3090              2743
cells above 3%                   4643              4085
worst combined cut                                 4.2%
```

| stage | time |
|---|---|
| snapshot, instance power | 42 s |
| timing context of four scenes | 20 s |
| candidates (19,899) | 202 s |
| two batches, 200 candidates taken | 73 s |
| verification: extraction and timing of four scenes | 35 s, every figure held, all 200 shipped |
| rule check of the changed region and report | 273 s |

Shapes added: M3 329, M4 258, M5 151, M6 37 (pads and straps), V2 329, V3 329, V4 286, V5 410. The rule check took
out the groups whose markers it found (drc_removed.tsv: end-of-line keep-out and M5.S.2 on M5 straps that end next
to a signal wire end). Candidates barred: 12,108 with no free track, 2,377 by the slack budget, 562 by protection,
247 by the reserve, 324 by spacing to a chosen candidate.

Setup and hold WNS and TNS in all four scenes (func and bypass, slow and fast) are equal to the start's in the tool's
own verification (setup 96.9 / 260.1 ps, hold 37.0 / 11.3 ps, TNS 0).

## Signoff on the start and the result

`make ci-flow` then ran signoff's power, ir, slack, routing, grid and frozen checks on both databases, the combined
drop over standard cells from signoff's voltage files, and flow/compare_runs.py:

| figure | start | tool |
|---|---|---|
| worst combined drop over standard cells (signoff ir) | 60.70 mV | 58.04 mV (4.4% lower) |
| standard cells above 5% | 3,082 | 2,712 |
| setup slack, slow / typical / fast, both modes | 96.9 / 200.7 / 260.1 ps | the same |
| hold slack, slow / typical / fast, both modes | 37.0 / 22.8 / 11.3 ps | the same |
| setup and hold TNS, every scene | 0 | 0 |
| routing, grid | pass | pass |
| frozen (cells, netlist, clock tree, placement, pins, outline) | not applicable | pass |

signoff's ir check fails on both (VDD 10.8% at an SRAM on the start), which stands on the pending list; drc and lvs
were not run.

## Leftovers

Both hot spots are left, with the reason no-free-track. 2,743 cells are above 5% after the run. Of the worst 20, none
is shown unfixable: the best subset found leaves the worst cell at 39.4 mV, above the 35 mV limit, and the lower
bound is far below it.

## What failed first

On the first rehearsal, verification backed out all 200 candidates: hold WNS at the slow corner fell by 0.014 fs,
which counted as worse. A figure now counts as worse from a fall of 1 fs, the resolution of signoff's slack. The
report's saturation solve over all 2,700 cells above the limit did not finish; it now examines the worst 20.

## Rehearsal at commit e18d1bb

`.ci/run` ran again in a fresh clone of commit e18d1bb with an empty build folder and an empty HOME, on a machine
that was running a full-size tool run and the ECO trial at the same time. It passed in 2,751 s. The unit tests (298)
took 246 s, and the planted faults were all caught (six built, six caught). The tool's augment run took 522 s, with
two batches taking 198 candidates, and signoff judged the result in a fresh process:

| figure | start | tool |
|---|---|---|
| worst combined drop over standard cells (signoff ir) | 60.70 mV | 58.65 mV (3.4% lower) |
| standard cells above 5% | 3,082 | 2,697 |
| setup WNS, slow / typical / fast (both modes) | 96.9 / 200.7 / 260.1 ps | equal |
| hold WNS, slow / typical / fast (both modes) | 37.0 / 22.8 / 11.3 ps | equal |
| TNS, every scene | 0 | 0 |
| routing, grid, frozen | pass | pass |

The model's figures were 60.71 and 59.27 mV. The cut is smaller than at ce50e09 (4.2% in the model). The snapshot
now reads the router's patch rectangles, and the guard and candidate generation changed since; which of these made
the difference was not measured. CI's run is a check of the flow end to end, not a bar.

A second rehearsal at a5ab409, with the back-out and verification changes of the full-size runs, passed in 2,533 s
with the same figures (60.70 to 58.65 mV, every slack equal).

## Start on a die sized for 65% utilization

The reduced block is now fed over its own M6 pins, so its die no longer has to hold a bump lattice. At commit
7dcc9eb its core is sized by `CORE_UTILIZATION = 65` (designs/packet_buffer/config_reduced.mk), with the full block's
settings otherwise. A square core at 65% is 42 um wide, and the 256x32 SRAM is 42 um tall, so the first attempt
stopped in the SRAM script:

```
Error: macro_place.tcl, 6 the top row leaves channels of 14.1 um, under MACRO_CHANNEL (18 um)
```

The core was made taller than wide (`CORE_ASPECT_RATIO = 1.44`), which leaves rows of logic below the SRAM and
channels of 10.6 um in front of both pin edges, and `MACRO_CHANNEL` is 10 um for this block. The automatic macro
placer then refused the SRAM that the script had already fixed, because its stock 10 um halo made it 62 um tall
against a 50.2 um core (MPL-0006). Its halo is 2 um here, the margin that rows and the grid keep around each SRAM
anyway. Neither setting changes anything else in the flow.

| figure | 110 um lattice die | 65% die |
|---|---|---|
| die, core | 110 x 110 um, 107.8 x 107.8 um | 37.1 x 52.5 um, 35.0 x 50.2 um |
| instances, utilization | 5,628 cells | 5,239 instances at floorplan (0.654), 5,638 standard cells at the end |
| SRAMs | | 256x32 at (11.6, 9.3) um, 64x21 at (30.5, 40.1) um, both R0 |
| detailed route | 57 router-checker markers left by the stock flow | 0 violations after the 4th iteration (1,343, 139, 66, 0) |
| slow setup / hold WNS | 96.9 / 37.0 ps (800 ps port clock) | 89.1 / 34.1 ps (760 ps port clock) |
| fast setup / hold WNS | 260.1 / 11.3 ps | 257.7 / 7.9 ps |
| signoff on the start | ir open on its pending row | placement, grid, routing, slack and power pass |
| worst combined drop over standard cells | 60.70 mV (lattice feeds) | 8.78 mV, 1.25% of VDD (pin feeds), at clkbuf_leaf_5_core.abort_sync.clk |

Global route ends with no overflow (M2 and M3 at 29% and 28% of their resources). signoff's ir check now fails only on
its pending row, which has nothing under it any more (VDD 0.91%, 6.38 mV, and VSS 0.79% at the 64x21 SRAM):

```
fail pending/drop/VDD: nothing fails under the pending row packet_buffer_reduced:ir:drop/VDD: remove the row
```

That row of signoff/pending has to go before CI can pass. The measurements below were taken with the feed-point
include removed from signoff/packet_buffer_reduced.toml (commit b85d667).

## CI pieces

Every figure was measured in this build folder with 4 threads (`NUM_CORES=4`, `-j 4`) on a machine whose load
average stood between 19 and 30 on 15 cores throughout, so the same step varied by up to 2.5 times between two
runs. Commands, from the repository's root:

```
make -C flow start-reduced activity-reduced NUM_CORES=4
python3 -m pytest -q tests
make faults
signoff run signoff/packet_buffer_reduced.toml -D variant=start --only power,ir,slack,routing,placement,grid \
    --out build/packet_buffer_reduced/judge/start -j 4
make ci-judge-start NUM_CORES=4
python3 flow/scene_tns.py build/packet_buffer_reduced/judge/start --jobs 4
```

The flow was run at 7dcc9eb from an empty build folder, and again at 0eafffe, where the configuration's new digest
made every stage run again. The stage times are from flow/stages.py. The overhead is the stage time less the elapsed time of its own steps in the flow's logs.

| stage | 7dcc9eb | 0eafffe | overhead at 7dcc9eb | overhead at 0eafffe |
|---|---|---|---|---|
| synth | 44 s | 44 s | 16 s | 2 s |
| floorplan | 86 s | 71 s | 35 s | 4 s |
| place | 146 s | 107 s | 39 s | 3 s |
| cts | 63 s | 44 s | 28 s | 3 s |
| grt (100 s of it pin access) | 115 s | 145 s | 12 s | 2 s |
| route (detailed route alone 530 and 628 s) | 563 s | 649 s | 16 s | 2 s |
| finish | 128 s | 61 s | 63 s | 4 s |
| stages | 1,145 s | 1,121 s | 209 s | 19 s |
| activity (Verilator build 54 s, workload 8 s) | 62 s | inputs unchanged, kept | | |

The overhead was the flow's make. config.mk reads the source list and the SRAM views from the design file through
recursive variables, so each reference started Python through its version shim: 135 times for a make call that
only prints a variable, 63 s of wall time on this machine. The reduced configuration now reads both lists once
(2.7 s for the same call, with the same values of every file variable), and the second run's results were
byte for byte those of the first. The second run saved 190 s of overhead, and
the busier machine took 98 s more for the detailed route and 30 s more for global route. config.mk has the same
overhead for the full block, and was left alone because its digest is part of the full-size start's key.

| piece | before | after | why |
|---|---|---|---|
| gcd fixture and unit tests (310) | 236 s (pytest alone), then 355 s and 347 s for pytest and the fixture side by side, in series with the rest | the same, beside the reduced flow | they share no file with the reduced flow |
| planted faults | 93 s (six built, six caught), in series | beside the tool run | they need only the synthesized netlist |
| reduced flow | 1,145 s | 1,121 s | make overhead from 209 to 19 s |
| activity | 62 s | 62 s | |
| tool | not run; 522 and 651 s on the old die | not run | see below |
| the tool result's database and GDS | at least one make call of the flow, about 60 s of overhead | about 3 s of overhead | the same configuration fix |
| signoff on the start | 195 s, and 79 s on a second run | beside the tool run | it needs only the start |
| combined drop and scene TNS of the start | 1 s and 27 s, in the last step | beside the tool run | the start's figures do not wait for the tool |
| signoff on the result | about the start's 79 to 195 s | the same | |
| comparison (scene TNS of the result) | 27 s | 27 s | |

The tool was not run. It reads its supply nodes from the feed file of the bump lattice, and on a 37 um wide die no
VSS bump of the lattice lands, so it needs the pin-feed change of the tool before it can run here. The feed target
stops as it should:

```
error: VSS has no feed point: no M6 strap of VSS crosses any of its 0 pads (16 um square, lattice at 50 + 50 i um)
```

Two more things will shape its run. Its hot-spot threshold (`hotspot_pct = 3.0`) lies above the start's worst
combined drop of 1.25%, so as configured it finds no hot spot and ships nothing. Its candidates (202 s) and its rule
check of the changed region (273 s) made up most of the 651 s on the old die, and neither is bounded by a `[run]`
key. The reduced configuration now caps selection at 120 s (`selection_s`), which still takes its first batch. The
overall `time_limit_s` stays at its default, since a round that can no longer be timed ends the run with no set to
ship, so a tight limit would turn a slow machine into a failed CI rather than a shorter one.

## Predicted CI time

`make ci` runs three steps: the unit tests beside the reduced flow and its activity, then the planted faults, the
tool run and the judgement of the start side by side, then signoff on the result and the comparison. With the
figures above at 4 threads on this loaded machine, and the tool at its old 522 to 651 s:

| step | time |
|---|---|
| Python packages | about 10 s |
| reduced flow and activity (the tests take 400 to 700 s beside it) | 1,180 to 1,210 s |
| tool run, its database and GDS (faults 93 s and the start's judgement 110 to 225 s beside it) | 550 to 680 s |
| signoff on the result, its drop, the comparison | 110 to 225 s |
| total | 1,850 to 2,130 s (31 to 36 minutes) |

The last CI run took 2,127 s with every piece in series. Twenty minutes is not met. The stock flow takes about 60%
of the predicted time: the detailed route alone 530 to 630 s with its own pin access, a second pin access of 100 s
in global route, and at least 12 to 18 s for each of the 15 OpenROAD steps, which each load the design and 34
Liberty files (three threshold voltages and the two SRAMs, at two corners). That load was not timed on its own.
The tool comes second. CI itself runs with every core of the machine (`NUM_CORES` is `nproc`), which shortens the
route and pin access, but that was not measured here.

## Open before CI can pass

- The pending row `packet_buffer_reduced:ir:drop/VDD` has nothing under it on this start, so signoff fails the
  start's ir check until the row is removed.
- The tool needs pin feeds to run on this die, and a hot-spot threshold below the start's 1.25% to ship anything.
- signoff's placement check is now in CI's list. The tool's M3 landing pads fail it beside cells with M2 pins on
  the full block (the README's known issues), so the result may fail it here too until the pads are fixed.
- doc/test_blocks.rst still describes the 110 um die.
- The CI rehearsal in a fresh clone was not run. The tool, signoff on its result and the comparison were not run
  on this die.

## Rehearsal at commit 41e196a

`.ci/run` ran in a fresh clone of commit 41e196a with an empty build folder and an empty HOME and passed in 1,222 s,
on a machine that was also running a full-size flow and two full-size signoff runs. The reduced start on its die
sized for 65% utilization took 869 s (synthesis 36 s, floorplan 79 s, placement 208 s, clock tree 39 s, global route
78 s, detailed route 365 s, finish 64 s). 589 unit tests passed in 651 s beside the flow, and the 6 planted faults
were caught.

| figure | start | tool |
|---|---|---|
| worst combined drop over standard cells (signoff ir) | 8.78 mV | 6.10 mV (30.5% lower) |
| standard cells above 5% | 0 | 0 |
| setup WNS, slow / typical / fast, both modes | 88.498 / 198.413 / 258.269 ps | the same |
| hold WNS, slow / typical / fast, both modes | 34.060 / 20.202 / 7.943 ps | 34.060 / 20.202 / 7.967 ps |
| TNS, every scene | 0 | 0 |
| routing, grid, placement | pass | pass |
| frozen | not applicable | pass |

The tool took 12 candidates in its selection batches, round 1 passed in all six scenes, and 12 groups shipped.
flow/compare_runs.py: every compared bar holds. drc and lvs are not in CI's signoff list.
