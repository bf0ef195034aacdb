# Reduced packet buffer: hot spots drawn again and the stop rules

Measured on the reduced block of the second start (sha256 7db3f705…), before the RTL mends (runs/second_start).

`bin/jessamine -v augment designs/packet_buffer/jessamine_reduced.toml --jobs 3` on the shared reduced start, with
the tool's defaults for every limit and run setting (the block configuration sets none). Hot spots are drawn before
every batch above 0.8 of the worst unsaturated cell's combined drop, hot cells are linked at the pitch read from the
block's M5 straps (5.4 um), and selection stops after two batches in a row below 1% of the start's worst drop
(0.088 mV here). The machine ran two flows, signoff checks and other tool runs beside both runs, so the times are
those of a loaded machine.

## Run 1 (commit 400e16a)

The run shipped 22 groups and took 823 s. Selection took 413 s of it and made candidates for the hot spots drawn during
selection: 7,868 for two new hot spots before batch 2 and 15,486 for five before batch 4, against 2,645 for the start's
one hot spot. Two of the five new before batch 4 lay well inside windows where candidates had already been made.
Candidates are now made only for a new or grown hot spot whose box, grown by a quarter window, lies outside every window
already made in (commit 1d26428). The others take the candidates made there.

## Run 2 (commit 1d26428)

The run drew the same hot spots and wrote the same change list as run 1, with 9,977 candidates made before batch 4
(three of the five new hot spots) and 309 s of selection (104 s less; the time of each part of selection was not
measured). It ended in 688 s (693 s of wall time with the start of the process).

```
#stopped: two batches in a row below the minimum gain
batch   line_mv  open  new  worst_before_mv  worst_after_mv  taken
1       7.025    1     0    8.781            5.930           13
2       4.744    3     2    5.930            5.701           4
3       4.561    2     0    5.151            5.113           1
4       4.090    6     5    5.113            5.111           5
```

In batch 3 the first hot spot (H1, clkbuf_leaf_5_core.abort_sync.clk) saturated at 5.70 mV, so that batch's gain is
taken over the other cells. Batches 3 and 4 lowered the worst unsaturated cell (H2, clkbuf_leaf_1_core.abort_sync.clk)
by 0.038 and 0.002 mV, and selection stopped after batch 4 with six hot spots open, three of them saturated in that
batch.

Round 1 lost setup WNS in all six scenes. The back-out removed one group by its extracted charge, the refill took one
other, and round 2 passed. The written-copy check then left out group 715 (5.81 to 5.59 mV at H1's worst cell in the
written copy), and its round passed, so 22 of the 23 groups shipped.

| figure (tool's own, written copy) | start | run 2 |
|---|---|---|
| worst combined drop | 8.78 mV | 5.59 mV (36.3% lower) |
| worst VDD drop / VSS rise | 5.56 / 3.30 mV | 3.44 / 3.29 mV |
| cells above 5% | 0 | 0 |
| setup WNS, slow / typical / fast, both modes | 88.5 / 198.4 / 258.3 ps | the same |
| hold WNS, slow / typical / fast, both modes | 34.1 / 20.2 / 7.9 ps | 34.1 / 20.2 / 8.0 ps |
| TNS, every scene | 0 | 0 |
| hot spots drawn | | 8: 2 fixed, 6 left with a reason |

The tool of release 1.0, with the block's own settings of that release (two batches of 100, hot spots above 0.8 of
the start's worst), wrote 5.84 mV on this start; that figure was not measured again here.

| stage | start s | seconds |
|---|---|---|
| snapshot and power | 0 | 47 |
| timing context | 47 | 52 |
| candidates | 99 | 18 |
| selection (start timing beside it, 75 s) | 117 | 309 |
| round 1 (fallback and rule check beside it) | 429 | 91 |
| refill | 520 | 11 |
| round 2 | 531 | 49 |
| rule check of the refill group | 580 | 23 |
| output and snapshot of the written copy | 604 | 16 |
| written-copy check with its round | 620 | 63 |

Six hot spots are left, five with `below-tool-layers` and one (H8, clkbuf_1_0__f_port_clk) with `no-free-track`.
H2 took six groups and moved from 5.17 to 5.15 mV.

## Not checked

Neither run was judged by signoff. The start's model with the shipped shapes lies 0.222 mV (6.5% of the worst VDD
drop) from the written copy at _5171_, above the 2% bar, which the report's after figures avoid by coming from the
written copy. The full-size block was not run with these rules, so its selection time with hot spots drawn during
selection is not known.
