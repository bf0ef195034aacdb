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
