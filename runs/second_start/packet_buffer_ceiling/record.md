# Ceiling on the start fed over its pins

Measured on the second start of the packet buffer (sha256 ba0bc74f…), before the RTL mends (runs/second_start).

The ceiling is selection without the timing guard under the tool's other rules (legality with the deck and
pin-access rules, protection of clock and dont-touch nets, the spare-track reserve, the drop limits and the
geometry between chosen candidates), run by flow/ceiling.py on the frozen start (runs/second_start/packet_buffer_start) before
any tool setting was tuned on it. It ran at commit a59fa46 with the full block's configuration copied to use 4 jobs
(build/trials/full_jobs4.toml; the copy changes only the job count and absolute paths). Figures are the tool's own
model, which agreed with signoff's ir check within 0.15% of the worst drop on the earlier start
(runs/second_start/model_agreement/pin_feeds.md).

| run | hot spots drawn above | hot spots | candidates | taken | batches | worst combined drop | cut | time |
|---|---|---|---|---|---|---|---|---|
| `--minutes 30` (the configuration's 0.8 of the worst) | 11.18 mV | 2 | 8,358 | 54 | 1 | 13.98 to 10.29 mV | 26.4% | 271 s generation, 15 s selection |
| `--minutes 30 --hotspot-pct 1.2` | 8.40 mV | 4 | 17,306 | 70 | 1 | 13.98 to 8.21 mV | 41.2% | 378 s generation, 35 s selection |

Both runs ended with every hot spot below its threshold after one batch, not at saturation, so neither is the
ceiling of the candidates in reach. Protection refused 17 to 23 candidates and the lack of a free track 6; the
timing guard was off.

The cells that set the worst drop are clock buffers (BUFx24, 40 to 60 uA) on short rail stubs. ceiling.py does not
count compound candidates; in the first guarded tool run on this start, 50 of the 57 candidates taken were compound
(a strap with the V2 to V4 stacks down to the rails below it; runs/second_start/packet_buffer_tool_trials).
