# Header parser start

The header parser is taken through the stock ORFS asap7 flow with the packet buffer's flow settings and no macros
(`make -f flow/Makefile start-parser`, stages keyed on content by flow/stages.py). Its period is set so that the
parser clock's own setup group ends within 5 to 10% of the period at the slow corner in the main mode.

## Attempts

| attempt | commit | period (parser, bypass) | outcome |
|---|---|---|---|
| 1 | 994f545 | 550 ps, 600 ps | stopped in the clock-tree step: the packet buffer's post-CTS hook, which the parser shares, reads the list of SRAM clock pins that only its pre-CTS hook makes |
| 2 | f2b087d | 550 ps, 600 ps | stopped by hand in global route: its repair held the setup WNS at -67.8 ps for 60 iterations, at `frame_length[5]` behind `in_bytes`, with 3,956 endpoints short of the 50 ps margin |
| 3 | d1bf0a1 | 700 ps, 750 ps | running |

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
