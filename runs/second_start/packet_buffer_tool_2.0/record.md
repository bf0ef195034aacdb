# Tool 2.0 on the frozen packet buffer start

Measured on the second start of the packet buffer (sha256 ba0bc74f…), before the RTL mends (runs/second_start).

The 2.0 tool ran on the frozen start (sha256 ba0bc74f…) with the tool's defaults and nothing set for the block
(`bin/jessamine -v augment designs/packet_buffer/jessamine.toml --jobs 8`). The machine was also running the
widened start's and the header parser's flows and other test jobs, so every time below is a loaded machine's.

## Run 1 (commit a095452): nothing shipped

Selection drew hot spots four times and took 116 groups (95 compound, 23 on earlier batches' metal). The model put
the worst combined drop at 6.28 mV, from 13.98 mV at the start. Round 1 then lost 32 fs of setup WNS at the fast
corner in both modes, and the fallback lost the same. The back-out had no time for a second round, so the empty set
shipped.

| batch | line (mV) | hot spots open | new | worst before (mV) | worst after (mV) | taken |
|---|---|---|---|---|---|---|
| 1 | 11.18 | 2 | 0 | 13.98 | 10.29 | 16 |
| 2 | 8.23 | 2 | 2 | 10.29 | 8.21 | 29 |
| 3 | 6.57 | 5 | 4 | 8.21 | 6.90 | 31 |
| 4 | 5.52 | 11 | 6 | 6.90 | 6.28 | 40 |

There were two causes.

- **Selection overran its cap.** Selection was capped at 600 s but took 974 s. It checked its deadline only between
  batches, and the fourth batch made 29,683 candidates for six new hot spots. Round 1 started at 1,292 s, and the
  refill found no room for round 2 before the limit. Selection now begins a batch only where one as long as the last
  still ends by the deadline. It also stops after drawing hot spots if the deadline has passed (commit 0199252).
- **A port path fell through the port clock's tree.** The fast corner's setup WNS endpoint is
  `port[1].ingress_fifo.mem[6][20]$_DFFE_PP_/D`, on an input path. Its port delay follows the reference register
  of port_clk (signoff's at_mean_arrival), so it had no budget. Extraction charged the fall to groups 1374 (an M5
  strap over the M2 wires of clknet_leaf_95 and _96), 9165 (an M6 strap 28 nm in plan beside an M4 wire of
  clknet_3_7_0) and a few others. Those couplings are two and three layers apart. The coupling table holds only
  parallel runs on one layer and crossings on the next, so the guard saw no load on the tree. The fallback, drawn by
  summed charge, held the same groups and failed in the same way.

```
round1    116  no  func/fast setup_wns;bypass/fast setup_wns   removed 23 groups  29 locked nets
fallback   65  no  func/fast setup_wns;bypass/fast setup_wns   setup WNS 238.094 ps (start 238.126)
empty       0  yes the time limit ran out before round2
```

## Run 1b (commit 0199252): the deadline held, and the same fall

Selection ended at its cap after three batches (76 groups; the worst unsaturated cell at 6.90 mV in the model).
The snapshot and the timing context took 377 s on the loaded machine, against 273 s in run 1. Round 1 and the
fallback lost the same 32 fs at the same endpoint. Round 2 would have started after the last round start that
leaves time for the finish, so the empty set shipped again. This confirmed the second cause.

Fix (commit a07f78e): the guard charges at least 0.03 fF to every net of a port reference's clock tree that has a
wire or via within 1 um in plan of a candidate's metal, on any layer. Extraction found up to 0.022 fF a group
there. The first such load on a tree brings the reference's reserve, so the endpoint at the WNS refuses it. This
closes the port clock's tree to nearby straps for as long as a port path holds the WNS of a scene.

## Run 1c (commit a07f78e): stopped in selection

With the tree reach in the selection guard, batch 1 saturated the worst hot spot at once: its worst cell is the port
clock buffer clkbuf_4_14__f_port_clk, and every strap over its rails lies within 1 um of a port_clk wire (1,642
candidates refused by slack budget in batch 1, against 484 in run 1). The worst cell would have stayed at 13.98 mV,
so the run was stopped.

Fix (commit e19ebbe): the tree reach moved to the fallback's guard alone, so that the fallback is a set that keeps
clear of the port clock's tree, while selection keeps the coupling table and the back-out deals with what
extraction finds. Selection now ends one round's length earlier than before, so that a second round fits: round 1
failed in both runs above, and each time no room was left for round 2.

## Run 1d (commit e19ebbe): 45 groups shipped

Selection was cut to 292 s to leave two rounds and the finish, and it stopped at its deadline after two batches
(352 s; the second batch ran 60 s past it). Round 1 passed in every scene, and so did the fallback of 37 of the 45
groups. The rule check flagged nothing, and the written copy lay within 1% of the updated model at its worst cell.
The run took 1,248 s on the loaded machine (augment's own stage table is in run1d/run/stages.tsv of the build).

| batch | line (mV) | hot spots open | new | worst before (mV) | worst after (mV) | taken |
|---|---|---|---|---|---|---|
| 1 | 11.18 | 2 | 0 | 13.98 | 10.29 | 16 |
| 2 | 8.23 | 2 | 2 | 10.29 | 8.21 | 29 |

| figure | start | tool (its own snapshot of the written copy) |
|---|---|---|
| worst VDD drop | 8.07 mV | 4.38 mV |
| worst VSS rise | 6.42 mV | 6.42 mV |
| worst combined drop | 13.98 mV | 8.21 mV (41.2% lower) |
| setup WNS, slow corner (tool's timing) | 58.763 ps | 58.782 ps |
| hold WNS, fast corner (tool's timing) | 5.806 ps | 5.807 ps |

```
stage                          start_s  seconds
snapshot and power                 5.7    228.8
timing context                   234.5    209.6
candidates                       446.8     41.4
selection                        488.3    352.6   cut to 292 s to leave a round and the finish
verification round1              848.2    196.5
rule check of round 1's set      848.8    154.8   0 flagged groups of 45
output                          1044.8    114.6
snapshot of the written copy    1161.6     81.6
```

After each batch the model was built again from the chosen shapes. Before the rebuild, the updated model lay 1.89%
(VDD) and 2.60% (VSS) of the worst drop from it after batch 1, and 1.53% and 2.08% after batch 2. The estimate
within a batch therefore misses the 2% bar on VSS. The next batch is ranked on the rebuilt model, which equals a
snapshot of the chosen shapes.

### Judgement of run 1d

signoff ran the checks that bear on a layout on the result in a fresh process (`signoff run signoff/packet_buffer.toml
-D variant=tool --only equiv,structure,crossings,frozen,placement,macros,grid,routing,antenna,power,ir,drc,lvs,corners,
parasitics,slack,clocks,electrical,sdc,constrained,exceptions`), after the flow's merge step streamed the result. Every
check passed except electrical, which is open on the start's slews (the pending list), and antenna, which the kit
has no rules for. flow/compare_runs.py compared it with the start's and the baseline's whole runs of release 1.0
(the same frozen databases), with TNS from the same sessions, and flow/agreement.py compared the model with signoff's
ir output on the result with its own instance power.

| bar | start | tool (signoff) |
|---|---|---|
| worst combined drop | 13.978 mV | 8.214 mV at clkbuf_4_13__f_abort_sync.clk, 41.24% lower |
| against the baseline | 10.299 mV | below it |
| cells above 5% | 0 | 0 |
| setup WNS, slow corner, both modes | 58.763 ps | 58.782 ps |
| setup WNS, typical and fast | 182.224, 238.126 ps | the same |
| hold WNS, fast corner, both modes | 5.806 ps | 5.807 ps |
| hold WNS, slow and typical | 18.980, 18.614 ps | the same |
| TNS, setup and hold, every scene | 0 | 0 |
| frozen, equiv, lvs, drc, routing, grid, placement | pass | pass |
| model against signoff (the result) | | VDD 0.261%, VSS 0.164% of the worst drop |

```
worst combined drop (mV)              13.978000     8.214000
cut of the worst combined drop (%)                 41.24
baseline worst combined drop (mV)                10.2990
every compared bar holds
```

![placement with the result's combined drop](tool_grid.png)

The picture shows the result's placement coloured by each cell's combined drop from signoff's ir check, with the
stock M5 and M6 straps and the added metal.

## Run 1e: the start built again, exact updates (commit 6b19eb6)

The build folder of runs 1 to 1d was lost with its machine. In a fresh clone with an empty build folder, `make -f
flow/Makefile start activity NUM_CORES=15` built the start again in 11,722 s beside the two new blocks' flows, and
its database has the frozen sha256 (ba0bc74f4c7f35ac...), so the first start's RTL change (PB_CLASSES) left it as it
was. `make tool NUM_CORES=15` then ran the tool of commit 6b19eb6 (exact updates formed at the start of selection;
its tool code is that of commit e1a6205), beside the header parser's ceiling and whole signoff run, the netlist
drop's global route and two signoff judgements of the packet buffer. The start and the result were judged with the
layout checks (`--only` the variant checks) in fresh processes.

```
batch 1: 2 hot spots open above 11.18 mV, 0 of them new; candidates made for 0 new and 0 grown
batch 1: model rebuilt from 18 chosen groups in 9.7 s; the updated model lay 0.000% (VDD) and 0.000% (VSS) of the worst drop from it
selection stopped (time-limit) after 1 batches
```

| figure | run 1d | run 1e |
|---|---|---|
| snapshot and power, timing context | 438 s | 142 s, 255 s |
| exact updates formed at the start of selection | - | 8,358 in 53.7 s |
| selection | 2 batches, 45 groups | cut to 313 s, 1 batch, 18 groups |
| updated model against the rebuilt one after each batch | 2.60% (VSS), 1.89% (VDD) | 0.000% on both nets |
| verification | round 1 and the fallback (37 groups) passed | round 1 and the fallback (8 groups) passed, 440 s |
| wall time | 1,248 s | 1,421 s |
| worst combined drop, signoff | 13.978 to 8.214 mV (41.24%) | 13.978 to 10.299 mV (26.32%) |
| against the baseline's 10.299 mV | below | equal, not below |
| timing, every scene | held at 1 fs | held at 1 fs (slow setup 58.763 to 58.780 ps, slow hold 18.980 to 19.307 ps) |
| checks | all pass but electrical (open on the start) | the same |

The run treated the two worst hot spots (13.98 to 6.91 mV and 11.32 to 2.19 mV) and left H3 (place7327, 10.29 mV)
and H4 (clkbuf_leaf_148_port_clk, 8.91 mV) for the time limit, so its worst cell is H3's, at the baseline's figure.
On this loaded machine the start's own timing took 382 s beside selection and the verification round 440 s, and
selection had room for one batch. The bar against the baseline is missed by this run, and the 20% cut and timing are
met. Exact updates are now formed as candidates are first scored (commit 8906d2e), which saves their 54 s; the run at
that commit has not been made.

## Run 1f: exact updates formed as scored (commit d4c2197)

`make tool NUM_CORES=15` on the same start at the parser's commit, beside the netlist drop's global route and the
unit tests. Not judged by signoff: its judgement would have outlasted this work.

```
batch 1: 62 scored, 62 within the limits, 15 taken, 0 backed out, worst combined 10.29 mV, worst unsaturated 10.29 mV
batch 2: 64 scored, 64 within the limits, 30 taken, 0 backed out, worst combined 8.21 mV, worst unsaturated 8.21 mV
batch 3: 83 scored, 83 within the limits, 37 taken, 0 backed out, worst combined 6.90 mV, worst unsaturated 6.90 mV
verification ships round2 (82 groups): round2 passed
written-copy check, pass 1: at clkbuf_4_14__f_port_clk (10.95 mV written, 11.13 mV updated) the written copy lies within 1% of the updated model
worst combined drop 13.98 mV -> 10.95 mV
```

| figure | run 1f |
|---|---|
| snapshot and power, timing context | 169 s, 157 s |
| selection | 3 batches, 82 groups, 6.90 mV in the model; the updated model 0.000% off the rebuilt one after each |
| fallback | 51 of 82 groups |
| verification | round 1 failed, round 2 passed with the groups over H1 backed out (2 of its groups kept) |
| written copy, worst combined drop | 13.98 to 10.95 mV (21.7%), at H1 (clkbuf_4_14__f_port_clk, VDD drop 8.07 to 8.05 mV) |
| wall time | 1,406 s |

Selection reached three batches once the exact updates were formed as scored, but the back-out took the worst hot
spot's metal out again, as in runs 1 and 1b, where straps over the port clock's buffers moved port paths in
extraction. The written copy is above the baseline's 10.299 mV.

## Run 1g at commit ddd8a37

`make tool NUM_CORES=5` on the second start, in a fresh clone with an empty build folder. Its build folder was lost
with its machine before this record was written, so the figures are those that the run printed, copied while it ran.
It was not judged by signoff.

| step | result |
|---|---|
| candidates | 8,358 |
| selection | 5 batches, 162 groups, stopped by its time limit at 504 s, while the whole run used 790 s of its 1,800 |
| fallback set | 59 of 162 chosen and 4 of 40 spare groups (nearest: 7.761 ps at `free_list.free_map[16]`, func/slow, against 7.812 ps allowed) |
| round 1 | failed on func/fast and bypass/fast setup WNS (port clock; 2 endpoints, 8 uncoupled nets split by nearness) |
| fallback round | 63 groups, passed |
| round 2 | 162 groups with 24 refilled, passed: setup 58.790 ps, hold 5.808 ps |
| written copy | 13.98 to 10.78 mV at clkbuf_4_14__f_port_clk (22.9%), above the baseline's 10.299 mV; wall time 790 s |
