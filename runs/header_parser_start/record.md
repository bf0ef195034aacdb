# Header parser start

The header parser is taken through the stock ORFS asap7 flow with the packet buffer's flow settings and no macros
(`make -f flow/Makefile start-parser`, stages keyed on content by flow/stages.py). Its period is set so that the
parser clock's own setup group ends within 5 to 10% of the period at the slow corner in the main mode.

## Attempts

| attempt | commit | period (parser, bypass) | outcome |
|---|---|---|---|
| 1 | 994f545 | 550 ps, 600 ps | stopped in the clock-tree step: the packet buffer's post-CTS hook, which the parser shares, reads the list of SRAM clock pins that only its pre-CTS hook makes |
| 2 | f2b087d | 550 ps, 600 ps | stopped by hand in global route: its repair held the setup WNS at -67.8 ps for 60 iterations, at `frame_length[5]` behind `in_bytes`, with 3,956 endpoints short of the 50 ps margin |
| 3 | d1bf0a1 | 700 ps, 750 ps | routed in 5,734 s; the parser clock's own setup group ended at 18.5 ps at the slow corner in the flow's final report (2.6%), below the window |
| 4 | 4c8de3b | 750 ps, 800 ps | routed in 6,036 s; the group ended at 35.3 ps in the flow's final report (4.7%), at `next_vector[275]` between registers; signoff's figure is in the judgement below |

The second attempt's global-route repair, from 5_1_grt.log:

```
   Iter   | Removed | Resized | Inserted | Cloned |  Pin  |   Area   |    WNS   |   StTNS    |   EnTNS    |  Viol
     530* |       0 |     151 |       11 |     14 |    21 |    +0.1% |  -67.830 |    -2362.9 |   -81898.1 |   3956
     550* |       0 |     155 |       11 |     14 |    23 |    +0.1% |  -67.830 |    -2362.9 |   -81787.5 |   3956
```

The worst paths start at the data inputs, whose input delay takes 40% of the period, so they keep 60% of it. Each
picosecond of their WNS needs about 1.7 ps of period, and 700 ps gives them 90 ps more than 550 ps did. The worst
path between registers had 41.5 ps of slack at 550 ps in the placement probe of doc/test_blocks.rst. The repair
margin stays at 50 ps, which is 7.1% of 700 ps.

Fix of attempt 1 (commit f2b087d): the parser's configuration names the packet buffer's pre-CTS hook too. With no
SRAM, that hook takes no clock pin off the tree.

## Attempt 3 at 700 ps

Built in a fresh clone with an empty build folder by `make -f flow/Makefile start-parser activity-parser
NUM_CORES=15`, beside the packet buffer's two flows. Stage times: synthesis 89 s, floorplan 82 s, placement 283 s,
clock tree 386 s, global route 1,088 s, detailed route 2,905 s, finish 222 s. Global-route repair stopped at 10.2 ps
of setup WNS, short of its 50 ps margin on the input paths behind `in_bytes`, and detailed routing gave back a little:

```
max_delay/setup group parser_clk
frame_length[5]$_SDFFCE_PP1P_/D (DFFHQx4_ASAP7_75t_L)  896.82  878.31   18.51 (MET)
```

Two faults of the block's sign-off inputs showed on this start, neither in the flow:

- signoff's ir check refused the power workload, since the bench ran it with its default periods (bypass clock
  0.6 ns against 0.75 ns signed off). The workload now names both periods (commit 6b19eb6).
- In `bypass` every port was still timed to the parser clock, so each port path crossed between the 700 and 750 ps
  clocks. signoff's slack check failed the start at -812.71 ps of setup and -231.05 ps of hold WNS. With the ports
  timed to the bypass clock in that mode (bypass.sdc, commit 4614097) the same check passes, 42 of 42 items, at
  20.8 ps of setup and 4.95 ps of hold WNS. The flow reads constraint.sdc alone, so the start is unchanged by it.

The first tool run on the parser was made on this start at commit 6b19eb6, whose tool holds no change made for the
parser (runs/header_parser_tool). The start was not judged by a whole signoff run: that run was stopped for memory
while the packet buffer's detailed route held 16 GB, and attempt 4 replaced the start before it could run again.

## Attempt 4 at 750 ps

With 60% of each added picosecond going to the input paths, 750 ps was to give them about 30 ps more. Stage times in
a clone of its own, on 8 cores beside the other flows: synthesis 141 s, floorplan 149 s, placement 371 s, clock tree
213 s, global route 1,133 s, detailed route 3,281 s, finish 218 s. Global-route repair ended at 46.9 ps. After
detailed routing the worst path lies between registers:

```
max_delay/setup group parser_clk
next_vector[275]$_DFFE_PN_/D (DFFHQx4_ASAP7_75t_L) 1010.40  975.05   35.34 (MET)
```

The database (`build/header_parser/start/6_final.odb`) has sha256 aa6e549198aaaf54... It holds 55,559 instances,
28,199 of them fill cells, 1,025 taps, 5,150 flip-flops and 1,929 repair buffers.

## Judgement and freeze of attempt 4

The start was judged by a whole `signoff run signoff/header_parser.toml -D variant=start --record` in a fresh process
(`make -f flow/Makefile judge-start-parser SIGNOFF_RECORD=1`, 3,183 s on 8 cores beside other runs), at commit
4c8de3b with the bypass-mode ports of commit 4614097. Every check passed but structure, which failed on 12 constant
bits of the header vector. Those bits are fixed by the format and the parameters (l3_offset is 14, 18 or 22,
l4_offset is even, and rule_index has six unused bits with four rules), so they are listed as constant outputs in
the signoff configuration (commit 8c00372), and structure alone then passed on the same start, 7 of 7 items. The
pending list names no open check for this block. TNS comes from flow/scene_tns.py over the same sessions, and the
drop over standard cells from flow/combined_drop.py over signoff's ir output.

The parser clock's own setup group ends at 35.3 ps, 4.71% of its 750 ps period, so the start misses the 5 to 10%
window by 2.2 ps. The three starts that were timed (550, 700 and 750 ps) all missed it, the first by failing setup and
the others below it. Repair at global route lifts the register paths to about its 50 ps margin, and detailed routing
takes 10 to 15 ps back on them. This start is frozen from here on: sha256 aa6e549198aaaf54..., commit 4c8de3b.

| check | verdict | time | items not passed |
|---|---|---|---|
| lock | n/a | 0 s | - |
| design | pass | 84 s | - |
| bench | pass | 2162 s | - |
| coverage | pass | 2478 s | - |
| mutants | pass | 3183 s | - |
| gatesim | pass | 2747 s | - |
| size | pass | 83 s | - |
| equiv | pass | 277 s | - |
| rtl | pass | 2610 s | - |
| structure | fail | 88 s | constant_output |
| crossings | pass | 1273 s | - |
| frozen | n/a | 0 s | - |
| placement | pass | 26 s | - |
| macros | n/a | 16 s | - |
| grid | pass | 80 s | - |
| routing | pass | 2161 s | - |
| antenna | n/a | 16 s | - |
| power | pass | 2478 s | - |
| ir | pass | 2763 s | - |
| drc | pass | 2766 s | - |
| lvs | pass | 260 s | - |
| corners | pass | 2110 s | - |
| parasitics | pass | 2109 s | - |
| slack | pass | 2111 s | - |
| clocks | pass | 2640 s | - |
| electrical | pass | 2109 s | - |
| sdc | pass | 2643 s | - |
| constrained | pass | 2640 s | - |
| exceptions | pass | 2639 s | - |
| rebuilt | n/a | 0 s | - |
| levels | n/a | 0 s | - |
| goals | n/a | 0 s | - |
| faults | n/a | 0 s | - |
| record | n/a | 0 s | - |

| scene | setup WNS | setup TNS | hold WNS | hold TNS |
|---|---|---|---|---|
| bypass/FF | 195.325 ps | 0.000 ps | 14.208 ps | 0.000 ps |
| bypass/SS | 84.337 ps | 0.000 ps | 12.100 ps | 0.000 ps |
| bypass/TT | 163.961 ps | 0.000 ps | 18.309 ps | 0.000 ps |
| func/FF | 162.161 ps | 0.000 ps | 12.029 ps | 0.000 ps |
| func/SS | 35.344 ps | 0.000 ps | 3.244 ps | 0.000 ps |
| func/TT | 129.768 ps | 0.000 ps | 11.616 ps | 0.000 ps |

| clock | scene | period | own setup WNS | share of period |
|---|---|---|---|---|
| parser_clk | func/SS | 750 ps | 35.344 ps | 4.71% |
| bypass_clk | bypass/SS | 800 ps | 84.337 ps | 10.54% |

| drop over standard cells | figure |
|---|---|
| worst combined | 6.60 mV (0.94%), clkbuf_5_8__f_clock at (9.396, 52.515) |
| worst VDD drop | 3.30 mV, clkbuf_5_24__f_clock at (48.222, 53.325) |
| worst VSS rise | 3.52 mV, clkbuf_5_12__f_clock at (26.676, 52.515) |
| cells above 5% | 0 of 26335 |

| cell | type | x, y (um) | VDD drop | VSS rise | combined | current |
|---|---|---|---|---|---|---|
| clkbuf_5_8__f_clock | BUFx16f_ASAP7_75t_L | 9.396, 52.515 | 3.288 mV | 3.314 mV | 6.602 mV | 45.0 uA |
| clkbuf_leaf_220_clock | BUFx24_ASAP7_75t_L | 57.618, 14.985 | 3.194 mV | 3.370 mV | 6.564 mV | 34.1 uA |
| clkbuf_5_9__f_clock | BUFx16f_ASAP7_75t_L | 15.768, 52.515 | 3.141 mV | 3.412 mV | 6.553 mV | 44.6 uA |
| clkbuf_5_12__f_clock | BUFx16f_ASAP7_75t_L | 26.676, 52.515 | 2.924 mV | 3.523 mV | 6.447 mV | 42.5 uA |
| clkbuf_5_24__f_clock | BUFx16f_ASAP7_75t_L | 48.222, 53.325 | 3.299 mV | 3.117 mV | 6.416 mV | 41.5 uA |
| clkbuf_leaf_34_clock | BUFx24_ASAP7_75t_L | 27.000, 52.245 | 2.636 mV | 3.438 mV | 6.074 mV | 34.9 uA |
| clkbuf_leaf_160_clock | BUFx24_ASAP7_75t_L | 79.002, 56.295 | 2.773 mV | 3.269 mV | 6.042 mV | 35.7 uA |
| clkbuf_5_11__f_clock | BUFx16f_ASAP7_75t_L | 16.092, 68.985 | 3.212 mV | 2.726 mV | 5.938 mV | 46.4 uA |
| clkbuf_5_17__f_clock | BUFx16f_ASAP7_75t_L | 56.214, 14.985 | 2.763 mV | 3.117 mV | 5.880 mV | 39.8 uA |
| clkbuf_5_15__f_clock | BUFx16f_ASAP7_75t_L | 33.102, 68.445 | 3.177 mV | 2.691 mV | 5.868 mV | 48.2 uA |

![placement with the start's combined drop](placement_drop.png)

The picture shows the start's placement coloured by each cell's combined drop from signoff's ir check, with the stock
M5 and M6 straps. The worst cells are the clock tree's buffers along the rows between the M6 straps.
