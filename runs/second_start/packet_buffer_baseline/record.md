# Baseline on the start fed over its pins

Measured on the second start of the packet buffer (sha256 ba0bc74f…), before the RTL mends (runs/second_start).

The baseline is the script a block owner would write (flow/baseline.py, run by `make -f flow/Makefile baseline` at
commit e2e4c41 on the frozen start, runs/second_start/packet_buffer_start). It takes a 100 um square centred on the start's worst
standard cell (clkbuf_4_14__f_port_clk at 46.548, 107.055 um, from signoff's ir check), clipped to the core:
(1.026, 57.055) to (96.548, 116.640) um. Every free track of M5 and M6 in it is filled with minimum-width straps,
alternating VDD and VSS, joined by vias at every same-net crossing of M5 and M6, to the SRAMs' M4 supply pins below
M5, and down to the M2 rails through V2 to V4 stacks wherever M3 and M4 have legal landing room: the technology
LEF's rules and the deck rules that the tool applies, then OpenROAD's check_placement, whose blocked-layers test
flagged 553 cells in the first round; the stacks over them were taken out and the second round was clean. The script
took 454 s. `build/packet_buffer/baseline/6_final.odb` has sha256 973a2dea4b4b6a78..., and the baseline is frozen
with the start.

![baseline region and drop](grid.png)

The picture shows the drop map of the judged baseline over its placement, the region outlined in green, and the
cells above 70% of the baseline's worst marked; the fill makes the region solid.

| figure | value |
|---|---|
| M5 straps | 3,239 (1,574 VDD, 1,665 VSS), 97,339 um |
| M6 straps | 1,111 (556 VDD, 555 VSS), 69,615 um |
| vias V2 / V3 / V4 / V5 | 26,130 / 26,130 / 60,085 / 625,706 |
| rail stacks | 26,130 of 62,768 planned |
| V4 to the SRAMs' M4 pins | 33,955 |
| stacks skipped | M3 short 33,381, M3 spacing 21,219, M4 spacing to a new stack 13,866, V2 cut spacing 7,410, pin access 2,683, others under 3,200 each |
| floating straps left out | 80 |

## Judgement

`make -f flow/Makefile judge-baseline NUM_CORES=4` ran a whole signoff run (every check) in a fresh process; the
first attempt was killed by the system for memory while two other signoff runs, a flow and a tool run shared the
machine, and the second completed. flow/scene_tns.py and flow/combined_drop.py (with the region) ran over it, and the
tables come from flow/run_record.py.

verdict: FAIL

| check | verdict | time | items not passed |
|---|---|---|---|
| lock | n/a | 0 s | - |
| design | pass | 55 s | - |
| bench | pass | 1171 s | - |
| coverage | pass | 34 s | - |
| mutants | pass | 2186 s | - |
| gatesim | pass | 2032 s | - |
| size | pass | 42 s | - |
| equiv | pass | 162 s | - |
| rtl | pass | 2194 s | - |
| structure | pass | 55 s | - |
| crossings | pass | 283 s | - |
| frozen | pass | 239 s | - |
| placement | pass | 46 s | - |
| macros | pass | 1225 s | - |
| grid | pass | 68 s | - |
| routing | pass | 1892 s | - |
| antenna | n/a | 35 s | - |
| power | pass | 1271 s | - |
| ir | pass | 1995 s | - |
| drc | pass | 2041 s | - |
| lvs | pass | 307 s | - |
| corners | pass | 927 s | - |
| parasitics | pass | 925 s | - |
| slack | pass | 927 s | - |
| clocks | pass | 1667 s | - |
| electrical | fail | 925 s | slew/func/SS, slew/func/TT, slew/func/FF, slew/bypass/SS and 2 more |
| sdc | pass | 1668 s | - |
| constrained | pass | 1667 s | - |
| exceptions | pass | 1667 s | - |
| rebuilt | n/a | 0 s | - |
| levels | n/a | 0 s | - |
| goals | n/a | 0 s | - |
| faults | n/a | 0 s | - |
| record | error | 0 s | run |

| scene | setup WNS | setup TNS | hold WNS | hold TNS |
|---|---|---|---|---|
| bypass/FF | 230.965 ps | 0.000 ps | 5.805 ps | 0.000 ps |
| bypass/SS | 51.740 ps | 0.000 ps | 9.469 ps | 0.000 ps |
| bypass/TT | 176.771 ps | 0.000 ps | 12.298 ps | 0.000 ps |
| func/FF | 230.965 ps | 0.000 ps | 5.805 ps | 0.000 ps |
| func/SS | 51.740 ps | 0.000 ps | 9.469 ps | 0.000 ps |
| func/TT | 176.771 ps | 0.000 ps | 12.298 ps | 0.000 ps |

| clock | scene | period | own setup WNS | share of period |
|---|---|---|---|---|
| port_clk | func/SS | 760 ps | 69.840 ps | 9.19% |
| core_clk | func/SS | 1000 ps | 51.740 ps | 5.17% |
| bypass_clk | bypass/SS | 1000 ps | 51.740 ps | 5.17% |

| drop over standard cells | figure |
|---|---|
| worst combined | 10.30 mV (1.47%), place7327 at (46.305, 24.705) |
| worst VDD drop | 5.35 mV, clkbuf_leaf_77_abort_sync.clk at (108.324, 108.405) |
| worst VSS rise | 5.79 mV, clkload46 at (88.209, 37.665) |
| cells above 5% | 0 of 45497 |
| region worst combined mv | 3.38799999999991 |

| cell | type | x, y (um) | VDD drop | VSS rise | combined | current |
|---|---|---|---|---|---|---|
| place7327 | BUFx2_ASAP7_75t_L | 46.305, 24.705 | 5.105 mV | 5.194 mV | 10.299 mV | 2.2 uA |
| _67625_ | AO21x1_ASAP7_75t_R | 46.602, 24.705 | 5.090 mV | 5.164 mV | 10.254 mV | 0.4 uA |
| clkbuf_leaf_77_abort_sync.clk | BUFx24_ASAP7_75t_L | 108.324, 108.405 | 5.351 mV | 4.795 mV | 10.146 mV | 42.1 uA |
| clkbuf_4_0__f_abort_sync.clk | BUFx24_ASAP7_75t_L | 47.574, 24.705 | 5.065 mV | 5.074 mV | 10.139 mV | 61.3 uA |
| clkbuf_leaf_148_port_clk | BUFx24_ASAP7_75t_L | 108.162, 12.015 | 4.383 mV | 4.527 mV | 8.910 mV | 35.6 uA |
| _38829_ | INVx1_ASAP7_75t_R | 109.053, 12.015 | 4.357 mV | 4.507 mV | 8.864 mV | 0.1 uA |
| _52864_ | AO222x2_ASAP7_75t_R | 107.190, 108.405 | 4.295 mV | 3.943 mV | 8.238 mV | 0.0 uA |
| clkbuf_leaf_143_port_clk | BUFx24_ASAP7_75t_L | 88.668, 37.935 | 1.918 mV | 5.757 mV | 7.675 mV | 36.3 uA |
| _64695_ | AO21x1_ASAP7_75t_R | 107.190, 12.015 | 3.749 mV | 3.892 mV | 7.641 mV | 0.0 uA |
| _52887_ | XOR2x2_ASAP7_75t_R | 108.405, 111.645 | 4.195 mV | 3.428 mV | 7.623 mV | 0.7 uA |

The verdict is FAIL on the start's own two checks: electrical (the same 48 to 53 pins over the slew limit as the
start) and record (no runs/signoff.csv row). Everything else passes, frozen included.

## Against the start

| figure | start | baseline |
|---|---|---|
| worst combined drop over standard cells | 13.98 mV | 10.30 mV (26.3% lower), at place7327 (46.305, 24.705), outside the region |
| worst combined drop inside the region | 13.98 mV | 3.39 mV, at clkbuf_0_port_clk |
| setup WNS, slow / typical / fast, both modes | 58.763 / 182.224 / 238.126 ps | 51.740 / 176.771 / 230.965 ps |
| hold WNS, slow / typical / fast, both modes | 18.980 / 18.614 / 5.806 ps | 9.469 / 12.298 / 5.805 ps |
| TNS, every scene | 0 | 0 |

The fill takes the region's worst from 13.98 to 3.39 mV, so the block's worst moves to the next hot spot outside
it, a buffer beside the abort-sync clock tree's buffer clkbuf_4_0__f_abort_sync.clk, at 74% of the start's worst.
It costs 7.0 ps of slow setup WNS and 9.5 ps of slow hold WNS, through the coupling that its straps add to the
region's signal wires.

## Nets counted as rerouted on the earlier results

On the lattice-fed baseline and tool result (runs/lattice), signoff counted two nets as rerouted. Its frozen check
reads the special nets as well as the signal nets and counts any net whose wiring differs from the start's. Its own
parser, run again on the DEF files that it wrote for each of those judgements, shows that only VDD and VSS differ,
by additions alone (on the baseline, VDD gained 163,278 M5, 162,264 V5 and 162,709 M6 items, with VSS alike; on the
tool's result both gained shapes on M2 to M6 and V2 to V5). No signal net's wiring differs in either.
