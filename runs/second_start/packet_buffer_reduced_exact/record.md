# Rebuilt model after each batch on the reduced packet buffer

Measured on the reduced block of the second start (sha256 7db3f705…), before the RTL mends (runs/second_start).

Selection scores each candidate by a low-rank update of its model, which joins a via that lands inside a rail or
strap edge to the edge's nearer end. The sign-off analysis, and a snapshot of the written copy, split the edge at the
landing and place a rail's nodes again around a new V2. On the reduced block the start's model with the shipped
groups added as updates lay 7.3% of the worst VDD drop from the written copy, and one group (715, an M5 strap with
four V2 to V4 stacks, one of them on the worst cell's own VDD rail) scored a gain while it raised that cell. Alone it
takes the block's worst combined drop from 8.78 to 9.37 mV in the rebuilt model, where its update gives 8.44 mV.

The snapshot now keeps each net's shapes as read, and after each batch the model is built again in Python from them
and the chosen shapes, as the reader builds it. The next batch is ranked on that model. Where its worst cell reads
more than 1% above the updated model, the batch's candidates near the cell are each left out of a rebuild, and the
best leave-out is rejected.

## Runs

`bin/jessamine -v augment designs/packet_buffer/jessamine_reduced.toml --out build/reduced_exact` on the reduced
start (fingerprint 7db3f705...), with run.jobs = 4 as configured, on a machine that was running two full-size flows
and other work. The first run had the rebuild without the leave-out (commit 90c3e44), the second the leave-out too
(commit f7f831e).

```
batch 1: model rebuilt from 13 chosen groups in 3.6 s; the updated model lay 5.942% (VDD) and 1.937% (VSS) of the worst drop from it
```

and with the leave-out:

```
batch candidate 715 left out: the rebuilt model's worst standard cell (instance 1171) reads 6.095 mV with it, 5.930 mV updated and 5.840 mV without it
batch 1: model rebuilt from 12 chosen groups in 2.6 s; the updated model lay 7.304% (VDD) and 1.937% (VSS) of the worst drop from it
```

| figure | rebuild only | rebuild and leave-out |
|---|---|---|
| batches, candidates taken | 1, 13 | 1, 12 (715 left out) |
| updated model against the rebuilt one after the batch, VDD / VSS | 5.942% / 1.937% of the worst drop | 7.304% / 1.937% |
| worst combined drop after the batch, updated / rebuilt | 5.930 / 6.095 mV | 5.993 / 5.840 mV |
| step after the batch (rebuild) | 3.6 s (1.5 s) | 2.6 s (0.2 s, the set was built among the leave-outs), leave-outs not timed |
| selection stage | 24.2 s | 21.9 s |
| written-copy check | left 715 out, one more verification round, 63 s | left nothing out (written 5.84 mV, updated 5.99 mV at the worst cell) |
| groups shipped | 12 | the same 12, row for row |
| written copy, worst combined drop | 8.78 to 5.84 mV | 8.78 to 5.84 mV |
| model rebuilt from the shipped shapes against the written copy | 0.000000 mV on both nets | 0.000000 mV on both nets |
| timing, every scene | held | held |
| augment wall time, peak memory | 302 s, 676 MB | 206 s, 676 MB |

Selection stopped after one batch in both runs, because the only hot spot fell below the hot-spot line, so no
second batch was ranked on a rebuilt model and no candidate was made again against chosen metal.

## Full size, outside a tool run

A snapshot of the full start (79 s) was rebuilt with the release run's 40 groups. The rebuilt model equals the
release run's snapshot of its written copy at every node and edge. Building both nets took 6.6 to 10.3 s in two
processes and 14 to 16 s in one. Of 8,539 candidates generated around the start's two hot spots without the timing
guard, 5,468 updates were carried over to the rebuilt grid in 0.5 s, with no difference from wiring them again,
and 3,071 were wired again in 4 to 10 s. Eight leave-outs of one net took 24.7 s on three processes, at about 1.2 GB
a process.

## Exact updates (commit cbe2b04 against bfa08c6)

The reduced start was built again on a new machine by `make -f flow/Makefile start-reduced activity-reduced` and came
out bit for bit the start above (sha256 7db3f7055972fb29...). `bin/jessamine -v augment
designs/packet_buffer/jessamine_reduced.toml --jobs 4` ran once at commit bfa08c6 (updates as release 1.0 formed them,
model rebuilt after each batch) and once at commit cbe2b04 (exact updates, each batch settled on one joint update),
side by side, with three full-size flows on the machine.

| figure | bfa08c6 | cbe2b04 |
|---|---|---|
| batches, candidates taken, hot spots drawn | 4, 16, 3 | 4, 24, 8 |
| updated model against the rebuilt one after each batch, largest on either net | 0.380% (VDD, batch 3) | 0.000% on both nets after every batch |
| exact updates formed at the start of selection | - | 2,645 in 9.6 s on 4 processes |
| selection stage | 167 s | 265 s (9,977 candidates made for four hot spots drawn in batch 4) |
| verification | round 1 failed, round 2 passed | round 1 passed |
| written copy, worst combined drop | 8.78 to 5.59 mV | 8.78 to 5.55 mV |
| augment wall time | 378 s | 412 s |

Neither result was judged by signoff here; the CI rehearsal at the merge judges the exact-update run.

## Not run

No full-size tool run, and no signoff judgement of either reduced result, was made with these changes. The leave-out
has not yet been seen on a batch after the first, nor on a block where it leaves out a group that raises a cell
other than the worst.
