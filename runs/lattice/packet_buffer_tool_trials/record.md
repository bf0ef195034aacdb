# Tool runs on the frozen start that decided something

Nine runs of `bin/jessamine -v augment designs/packet_buffer/jessamine.toml` on the frozen start came before the
judged run. Each ran in a fresh process while other jobs shared the machine. The drops are the tool's model, and the
timing figures come from the tool's own verification (OpenRCX and OpenSTA in the four scenes). Only run 8 was
judged by signoff.

| run | commit | settings | selection | model, worst combined | verification | ended |
|---|---|---|---|---|---|---|
| 1 | c749958 | hot spot at 3% (whole core), batch 40, 15 min, guard by cone sums with net-slack relief | 11 batches, 421 taken, 7,305 refused for slack budget | 211.30 to 184.91 mV | 421 shipped, setup WNS 54.629 to 54.736 ps, hold equal | router's checker killed for memory (13 GB) |
| 2 | 0c86313 + b4cffdd | as run 1, path rebase after each batch, objective with the mean excess | saturated after 10 batches, 214 taken | 211.30 to 155.71 mV | 214 shipped, setup 54.629 to 54.697 ps, hold equal | router's checker killed for memory |
| 3 | d16a9f7 | total excess again, batch 80, 25 min | 25 batches, 990 taken, 6,643 refused for slack budget | 211.30 to 141.93 mV | every round failed, nothing shipped | report of the empty set |
| 4 | f3b2bd0 | as run 3, hot spots at 15% of VDD (four regions) | 17 batches, flat at 143.0 mV | 211.30 to 143.04 mV | not reached | stopped by hand |
| 5 | e561ea9 | as run 4, 10 min | 13 batches, 511 taken | 211.22 to 143.49 mV | round 1 setup 0.2 ps worse, 100 removed and 100 refilled, round 2 passed | rule check removed 20 groups, 186.38 mV shipped in 1,745 s |
| 6 | 2695beb | as run 5, refill through the gates | 14 batches, 557 taken | 211.22 to 143.28 mV | round 2 slow hold 7 fs worse, nothing removed after | nothing shipped |
| 7 | bab240a | as run 6, no crossing of protected nets | 9,273 candidates, 13 batches | 211.22 to 179.66 mV | not reached | stopped by hand |
| 8 | 626521a | as run 6, groups on clock nets backed out first | 14 batches, 557 taken, 143.28 mV | 211.22 to 192.59 mV shipped | round 1 setup 0.2 ps worse, 313 removed, round 2 passed | judged by signoff (below), 1,531 s |
| 9 | 9849c7f | as run 8, cover by estimate only where an estimate reaches | | | | stopped by hand for run 10 |

## What each run decided

Run 1. Generation took 261 s over 12 jobs, where one process had taken 22 minutes. Slack-budget refusals grew from 6
after the first batch to 7,305, and the worst drop stopped near 185 mV, yet the edited block's worst setup slack rose.
The guard summed every candidate's delay over whole fan-out cones. On the start's context, 1 fF on 3,000 random nets
charged 2,226 ps at the worst endpoint by cone sums and 116 ps by the longest path, so the guard now rebases its
setup charges on the longest path through the net graph after each batch (0c86313). The router's checker ran over the
whole core, took 13 GB, and was killed while the ceiling run and a second tool run held the rest of the memory. It now
runs on boxes of at most 32 um a side in one process, 3.1 GB for four of them (a84d525).

Run 2. With the objective's excess taken as a mean, the worst cell dominated the objective, no single candidate moved
it by 0.01 mV after 10 batches, and selection declared the hot spot saturated at 155.7 mV. The unguarded ceiling run,
on the total excess, reached 122.8 mV by filling the region around the worst cell, so the total excess was restored
(106be09).

Run 3. With the rebase the guard refused less, and the model reached 141.93 mV in 25 batches. Verification found
fast-corner setup WNS 26 fs and slow-corner hold WNS 27 fs below the start in round 1, on paths that no candidate's
estimated coupling named. The back-out therefore removed nothing in rounds 1 and 2, 14 groups in round 3, and the
clean-up set of 976 groups failed as well, so the empty set shipped. Back-out now removes the groups within 1 um of a
failing path's wires when the estimate explains nothing, and refill keeps that distance from locked nets (18f2273).

    round   groups  passed  worse
    round1  990     no      func/slow hold_wns;func/fast setup_wns;bypass/slow hold_wns;bypass/fast setup_wns
    cleanup 976     no      func/slow hold_wns;func/fast setup_wns;bypass/slow hold_wns;bypass/fast setup_wns

Run 4. Hot spots drawn at 15% of VDD gave four regions (4,226, 4,165, 5,503 and 283 cells) and 39,129 candidates in
67 s, and the model reached 150.6 mV after 5 batches against 165.6 mV in run 3. It flattened at 143 mV as run 3 did,
and was stopped to free the machine for the run with the new back-out. Both guarded runs flatten near 142 mV, and the
unguarded ceiling near 121 mV (runs/second_start/packet_buffer_ceiling), so the timing guard is what holds the cut there, on paths
whose budgets are a few picoseconds.

Run 5. Round 1 of verification found setup WNS 0.2 ps worse at the slow corner, the estimate named 100 groups, and
the refill took 100 others. The refill took them in generation order and checked them only against the timing guard,
so their M4 pads overlapped kept straps: every one of the 54 markers that the region check flagged involved a
refilled group, and removing the groups at each marker took out 20, among them the straps that carried most of the
cut. The run shipped 491 groups at 186.38 mV (11.8%) in 1,745 s. Refill now goes through the selection's gates and
geometry and takes the open candidates best first (2695beb). The ECO trial ran on this result (below).

Run 6. Round 2 found the slow-corner hold WNS 7 fs below the start at an input port path (in_data[237] to an ingress
FIFO word), where no group lay within 1.15 um of the path's wires. The SDC takes the port budgets from the port clock's
mean arrival at the registers, so a load on any net of that clock tree moves every port path. The back-out removed
nothing, timed the same set twice more, and shipped nothing. It now falls back on the nearest tenth of the set (bab240a)
and takes out the groups that cross clock nets first (626521a).

Run 7. With no crossing of a protected net allowed, generation kept 9,273 of 39,129 candidates, since nearly every
long strap crosses a clock net, and selection stopped near 180 mV. Crossings are allowed again at 0.5 fF a protected
net.

## ECO trial on run 5's result

`flow/eco_trial.py` rerouted the 200 signal nets nearest the added wires on run 5's augmented database (4 threads):

    status                     pass
    signal nets in reach       1912
    nets rerouted              200
    nets failed to route       0
    router violations after    0
    checker markers after      0 (0 new)
    wire length before (um)    3280.873
    wire length after (um)     3277.87
    other signal nets changed  25
    of them clock nets         11
    run time (s)               2372.4

The detailed router touched 25 nets that were not on its list, 11 of them clock nets, and took 14.8 GB.

## Run 8, judged

Run 8's result was streamed with `make tool-views` and judged with `make -f flow/Makefile judge-tool
SIGNOFF_ONLY=power,ir,timing,routing,grid,drc,lvs,frozen,placement` in a fresh process.

| figure | start | run 8 |
|---|---|---|
| worst combined drop over standard cells | 211.30 mV | 189.21 mV (10.45% lower) |
| hold WNS, slow corner, both modes | 22.420 ps | 22.419 ps |
| every other setup and hold WNS, and TNS | | equal or higher |
| routing, grid, frozen, drc, lvs | pass | pass |
| placement | pass | fail: 162 cells under the tool's M3 pads fail check_placement's blocked-layers test |

Verification's first round lost 0.2 ps of setup at the slow corner on the path to bank[7].memory/wd_in[31]. No
group's estimate reached that endpoint, and the cover loop, which ran until every failing endpoint was covered, took
out every group with any estimated effect on the others: 313 of 557, the most valuable among them. The model went from
143.28 to 192.59 mV. Endpoints that no estimate reaches are now left to the geometric rules (9849c7f).

The hold figure fell by 0.999 fs in the tool's own timing, under its 1 fs threshold, and signoff printed it 1 fs
lower. Verification now compares figures rounded to 1 fs as signoff prints them (0a0636e), and
flow/compare_runs.py counts a 1 fs fall as worse.

check_placement marks vertical M2 and M3 supply wires as blocking the pin layers of the cells beneath, and the
DFFASRHQNx1 cells have pins on M2. The tool writes each stack's M3 landing pad (18 by 37 nm) as a supply wire across the
row edge, so the cells on either side fail. The stock grid's VIA23 arrays carry their M3 inside the via and pass.
