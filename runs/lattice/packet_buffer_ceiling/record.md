# Saturation solve on the frozen start (the tool's ceiling)

Before the selection settings were tuned on the full-size block, selection was run on the frozen start under the
tool's own legality, protection, reserve and limit rules, with the timing guard left out, to find how far its
candidates can take the worst combined drop. The run was `python3 flow/ceiling.py --config
designs/packet_buffer/jessamine.toml --out build/ceiling/full --minutes 40` at commit c749958, with the settings of that
commit: one hot spot at 3% of VDD (the whole core), batches of 40, the objective's total excess over the limit. The
drops are the tool's model, which agrees with signoff's ir on this start within 0.29% of the worst drop
(runs/second_start/model_agreement).

| figure | value |
|---|---|
| candidates generated | 62,999 (523 s with the snapshot and the timing context) |
| worst combined drop, start | 211.22 mV |
| worst combined drop after 68 batches | 121.29 mV (42.6% below the start) |
| candidates taken | 2,007 (31.1 mm of track) |
| standard cells above 5% | 45,532 before, 43,910 after |
| refusals | conflict 6,585, protected 4,859, no-free-track 1,453, limit 694, spare-reserve 13 |
| selection time | 2,423 s; stopped by its 40-minute limit |

| batch | taken | worst combined (mV) | seconds |
|---|---|---|---|
| 1 | 40 | 206.82 | 68 |
| 5 | 40 | 168.42 | 172 |
| 10 | 34 | 141.14 | 310 |
| 20 | 19 | 126.01 | 608 |
| 30 | 27 | 123.73 | 928 |
| 40 | 25 | 122.55 | 1,330 |
| 50 | 32 | 122.01 | 1,737 |
| 65 | 36 | 121.31 | 2,307 |

The curve flattens near 121 mV. The last 30 batches gained about 1.3 mV, so the ceiling under the tool's rules lies a
little below that, above the baseline's 115.18 mV (runs/second_start/packet_buffer_baseline). The baseline fills every free track
of M5 and M6 in its region (88 mm of strap) and ties new straps to each other at every crossing. The tool's straps are
tied only to the start's metal, since each candidate is made against the start, and the tool keeps a quarter of every
gcell's free tracks as spare. Neither limit was measured on its own.
