# Tool trials on the start fed over its pins

Measured on the second start of the packet buffer (sha256 ba0bc74f…), before the RTL mends (runs/second_start).

Trials of `jessamine augment` on the frozen start (runs/second_start/packet_buffer_start), each judged in a fresh process by
signoff's power, ir, timing, routing, grid, drc, lvs, frozen and placement checks on the augmented copy, with
flow/compare_runs.py against the start's whole signoff run. The configuration is designs/packet_buffer/jessamine.toml
copied to build/trials/ with absolute paths and 6 jobs (the machine ran a flow, signoff runs and CI beside them);
the copy's other changes are named in each row. The model's agreement with signoff is in
runs/second_start/model_agreement/pin_feeds.md.

## Run 1 (commit a59fa46, hot spots above 0.8 of the start's worst drop, slow and fast corners)

Selection took 57 candidates in one batch, 50 of them compound (a strap with its V2 to V4 stacks down to the rails),
and marked both hot spots fixed. Round 1 lost fast-corner setup WNS in both modes; the back-out removed 39 groups by
their extracted charge, the refill took 39 others, and round 2 passed. 57 groups shipped (35 compound). Wall time
703 s.

| stage | start | seconds |
|---|---|---|
| snapshot and power | 0 | 118 |
| timing context | 118 | 89 |
| candidates | 208 | 15 |
| selection (start timing beside it, 91 s) | 223 | 24 |
| round 1 (rule check beside it, 57 s) | 314 | 182 |
| refill | 498 | 12 |
| round 2 | 509 | 107 |
| rule check of the refill groups | 616 | 38 |
| output | 655 | 44 |

| figure | start | run 1 |
|---|---|---|
| worst combined drop over standard cells (signoff) | 13.98 mV | 10.57 mV (24.4% lower) |
| the same in the tool's model | 13.98 mV | 10.86 mV |
| model against signoff on the result | | 0.150% (VDD), 0.167% (VSS) of the worst drop |
| setup WNS, slow / fast, both modes | 58.763 / 238.126 ps | 58.808 / 238.126 ps |
| setup WNS, typical, both modes | 182.224 ps | 182.103 ps (worse) |
| hold WNS, slow / typical / fast | 18.980 / 18.614 / 5.806 ps | unchanged |
| TNS, every scene | 0 | 0 |
| routing, grid, drc, lvs, frozen, placement | pass | pass |
| electrical | fail (the start's slews) | fail (the same pins) |

The run met the 20% cut and held every figure that it verified, but signoff also judges the typical corner, where
setup WNS fell by 0.121 ps; the tool verified slow and fast only. It did not beat the baseline (10.30 mV,
runs/second_start/packet_buffer_baseline): its hot spots were drawn above 11.18 mV, and the baseline's worst cell lies in a
region at 74% of the start's worst that the run never treated. Fixes that followed: the typical corner is guarded
and verified (commit 41e196a), and the port-reference charge of the timing guard was merged (commit 6b2a44d).

## Run 2 (commit 41e196a, hot spots above 0.7 of the start's worst drop, slow, typical and fast corners)

The same start and machine, with the typical corner guarded and verified, the port-reference charge in the guard,
and hot spots drawn above 9.78 mV (nine hot spots' cells). Selection took 39 candidates in one batch, 36 of them
compound, and marked every hot spot fixed; round 1 passed in every scene and all 39 shipped. The fallback set was
empty: every chosen group lay within 1 um of a critical or clock net. Wall time 465 s.

| stage | start | seconds |
|---|---|---|
| snapshot and power | 0 | 114 |
| timing context (six scenes) | 114 | 111 |
| candidates | 227 | 28 |
| selection (start timing beside it, 88 s) | 255 | 43 |
| round 1 (rule check beside it, 66 s) | 343 | 81 |
| output | 424 | 36 |

| figure | start | run 2 |
|---|---|---|
| worst combined drop over standard cells (signoff) | 13.98 mV | 8.91 mV (36.3% lower), at clkbuf_leaf_148_port_clk |
| the same in the tool's model | 13.98 mV | 8.91 mV |
| worst VDD drop / VSS rise | 8.07 / 6.42 mV | 4.38 / 6.42 mV |
| setup WNS, slow / typical / fast, both modes | 58.763 / 182.224 / 238.126 ps | 58.790 / 182.224 / 238.126 ps |
| hold WNS, slow / typical / fast, both modes | 18.980 / 18.614 / 5.806 ps | unchanged |
| TNS, every scene | 0 | 0 |
| routing, grid, drc, lvs, frozen, placement | pass | pass |
| electrical | fail (the start's slews) | fail (the same pins) |

flow/compare_runs.py against the start's whole run: every compared bar holds (the drop cut of 20%, every scene's
WNS and TNS at 1 fs, and the layout checks). The baseline's whole-block worst is 10.30 mV
(runs/second_start/packet_buffer_baseline), so run 2 is 1.39 mV below it. Shapes added: M3 73, M4 55, M5 20, M6 3 and V2 73,
V3 73, V4 51, V5 64. 25 of the 39 groups (33 shapes) lie within coupling distance of nets near the setup WNS
(slow-corner slack under 10% of the period) or the hold WNS (within 5 ps), and all shipped with timing kept. The model
agreed with signoff on the result within 0.265% (VDD) and 0.167% (VSS) of the worst drop. Not run on this result: the ECO trial, and signoff's logic, function and record checks (a
whole signoff run).
