# Reduced packet buffer: the tool end to end, as CI runs it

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
