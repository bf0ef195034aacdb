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
