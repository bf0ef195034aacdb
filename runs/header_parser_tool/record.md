# Tool runs on the header parser

## Run 1: attempt 3 of the start (700 ps), commit 6b19eb6

The first run of the tool on the parser, at a commit whose tool holds no change made for the parser (its tool code is
that of commit e1a6205), made by `make -k full-compare-parser NUM_CORES=15` in the release clone with three other
flows and two signoff runs on the machine. It shipped nothing.

| figure | value |
|---|---|
| worst combined drop, model | 7.35 mV before and after (0.0%) |
| hot spots above the line (0.8 of 7.35 mV) | 9 at the start, 22 listed at the end |
| candidates | 49,144, made in 249 s |
| exact updates formed at the start of selection | 217.4 s on four processes |
| selection | cut to 336 s, took 770 s for one batch, 2 candidates taken |
| candidates barred | no free track 25,614, timing 11,517, protection 1,018, reserve 772, pin access 557 |
| fallback set | empty: the closest group charged 9.623 ps at `frame_length[5]` (func/slow), with no budget there |
| verification | round 1 failed; no room for round 2 (130 s) before the limit |
| wall time | 1,347 s |

The start's timing in the tool's own context, from its report:

```
scene           setup WNS before  hold WNS before
func/slow                 20.813            4.954
bypass/slow             -812.714         -231.050
bypass/fast             -562.711         -125.101
```

Three causes came out of the report:

- Every bypass scene failed by hundreds of picoseconds, so the guard had no budget on any endpoint that a bypass
  path reaches. The ports were timed to the parser clock in that mode too. signoff's slack check fails the start the
  same way (-812.71 ps). The ports are now timed to the bypass clock in `bypass` (commit 4614097), and the slack
  check passes on the same start.
- Forming the exact update of every candidate before the first batch took 217 s of the 336 s that selection had. The
  updates are now formed as candidates are first scored (commit 8906d2e).
- The worst hot spots (H1 to H3, H5, H7, H8) are left as `below-tool-layers`: their cells' drop lies in the M1 and
  M2 rails under the tool's layers. The ceiling, with no timing guard, reached 5.73 mV from 7.35 mV (22.0%) in 35
  batches and 30 minutes, and held 6.57 mV for 33 of them.

Hot spots left, from the report:

```
id   worst cell                  VDD   VSS  combined  status  reason
H1   clkbuf_5_8__f_clock        3.22  4.12      7.35  left    below-tool-layers
H2   clkbuf_5_24__f_clock       3.88  3.37      7.25  left    below-tool-layers
H3   clkbuf_5_2__f_clock        2.99  3.68      6.67  left    below-tool-layers
H4   clkbuf_5_16__f_clock       3.59  2.98      6.57  left    time-limit
H6   clkbuf_5_9__f_clock        2.84  3.55      6.39  left    no-free-track
```

The result was not judged beyond signoff's frozen check, which refused a result equal to its start. The ECO trial did
not run, since the start was replaced while it waited.

## Run 2: the frozen start (750 ps), commit 8c00372

`make tool-parser NUM_CORES=15` in the release clone, after the ceiling, with the bypass-mode ports and exact updates
formed as candidates are scored, beside the netlist drop's global route and three signoff runs. It shipped nothing.

| figure | value |
|---|---|
| worst combined drop, model (signoff at the start) | 6.52 mV (6.602 mV) before and after |
| hot spots above the line | 14 at the start, all left for the time limit |
| candidates | 81,140, made in 388 s |
| selection | cut to 225 s, took 762 s for one batch, 40 candidates taken (6.52 to 6.41 mV in the model) |
| candidates barred | no free track 41,044, timing 9,168, pin access 2,111, protection 1,866, reserve 1,571 |
| fallback set | empty: the closest group charged 13.701 ps at `out_header[51]` (bypass/slow), with no budget there |
| verification | round 1 failed on func/slow and bypass/slow setup WNS (17 of 40 groups to back out); no room for round 2 (181 s) |
| rule check | 359 s beside verification, no flagged group |
| wall time | 1,698 s |

The tool's timing context now reads the start's figures as signoff does (func/slow 35.344 ps setup and 3.244 ps hold
WNS, bypass/slow 84.337 ps and 12.100 ps). The run fell short on time: one batch of selection over 81,140 candidates
took more than three times its cut, and the failed first round left no room for a second. The parser's hold WNS at
the slow corner (3.2 ps) and its setup WNS at the slow corner (35.3 ps) leave the guard little to spend, and the
closest fallback group met an endpoint with none.

The ceiling on this start, recorded before the run (flow/ceiling.py, 30 minutes of selection without the timing
guard, hot spots down to half the worst unsaturated cell): 6.515 to 4.046 mV in the model (37.9%), 534 candidates in
68 batches, stopped at its time limit. The owner's fill (flow/baseline.py) reads 6.602 to 5.783 mV in signoff
(12.41%), and loses setup and hold WNS in every scene (func/slow setup 35.344 to 24.397 ps, hold 3.244 to
2.901 ps); its structure check failed on the constant header bits, judged before they were listed.

The result equals the start, so it was not judged. The packet buffer has not been run again at this commit.

## Run 3: the frozen start, commit ddd8a37

The third run used selection in chunks with its deadline inside a batch, and the fallback with spare groups
(`make tool-parser NUM_CORES=6`, in a fresh clone with an empty build folder). The ceiling and the baseline were made
again at the same commit, and the baseline was judged again with the constant header bits listed. That build folder
was lost with its machine before this record was written, so the figures below are those that the runs printed,
copied while they ran. No picture or report excerpt survives.

| step | result |
|---|---|
| candidates | 81,140 in 66 s |
| selection | 497 s, 3 batches, 93 groups, 6.52 to 6.30 mV in the model; batch times 105 s (shortlist 84 s), 204 s (scoring 135 s) and 131 s |
| fallback set | empty: 0 of 93 chosen and 0 of 40 spare groups; the closest, group 23664, charged 13.576 ps of setup at `out_header[51]` (bypass/slow), with no budget there |
| round 1 | failed: func/slow setup WNS 35.344 to 35.280 ps, bypass/slow 84.337 to 84.258 ps, bypass/typical setup 163.961 to 163.922 ps and hold 18.309 to 18.283 ps |
| back-out | 87 of 93 groups removed by nearness, 139 nets locked (4 endpoints, 3 of them by their path alone, and 47 uncoupled nets split by nearness) |
| refill | 404 s, none of the 87 groups taken back |
| round 2 | 6 groups, passed |
| written copy | 6.52 to 6.51 mV; wall time 1,085 s |

signoff's variant checks on the result (`--only` with equiv, structure, crossings, frozen, placement, macros, grid,
routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained and
exceptions, in fresh processes) passed every check, with the worst combined drop unchanged at 6.602 mV and every
scene's timing equal. flow/compare_runs.py: "missed: drop cut 0.0% < 20.0%; not below the baseline". The ceiling
read 6.515 to 3.993 mV in the model (38.71%), 1,681 candidates in 171 batches, saturated after 1,018 s. The baseline,
judged again with the constant bits listed, passed all 19 of its checks at 5.783 mV (worst at clkbuf_leaf_160_clock),
with func/SS setup WNS 24.397 ps and hold WNS 2.901 ps.

Every hot spot of the parser is a clock-tree buffer. Both modes take their port delays from the clock's mean arrival,
so the whole clock tree (311 nets) is a reference tree for 2,789 input endpoints, and each keeps as reserve the full
spread of the registers' latency (13.2 ps at the slow corner). The worst setup endpoints are port paths with no
budget, so the fallback refuses every group near a clock wire. Extraction charges port paths through the tree to
groups that couple to bypass_clk (0.152 fF for group 69048) and clknet_0_clock (0.097 fF for group 77390). A
reserve of twice the reference's offset from the mean plus the added tree delay would be sound and tighter; it has
not been built. The back-out ranks by nearness and removes nearly every group.
