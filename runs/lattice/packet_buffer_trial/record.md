# Tool trial on an early full-size start

This trial ran the tool on the first full-size start that the flow produced (the run with a 50 ps setup repair
margin, taken from the flow's output at 17:04, before the start was frozen). That start is not the frozen start:
the flow record gives its timing (29 ps of setup slack after detailed routing against an 800 ps port clock, and
19 pins 1% over the fast corner's slew limit), and the flow was run again. Nothing here is a signoff figure. The
drops are the tool's own model, which agrees with the sign-off analysis as the model agreement record shows.

The drop map ran at commit 157fa25 and the selection at commit 2baa557, each with uncommitted changes of the
selection module in the working tree at the time.

## Inputs

The activity came from the testbench's workload on this start's routed netlist (flow/activity.py). That run printed
BENCH FAIL (egress words that differ from the reference model, every fourth word of some packets), and its SAIF
holds instances of the cell models' primitives, which OpenSTA's read_saif rejects (STA-0169). The trial used a copy
of the SAIF with those empty primitive instances taken out. The activity of a failing run is not a valid workload,
so the currents below are indicative only.

## Drop map of the start (`jessamine analyze`)

| figure | value |
|---|---|
| die | 117.9 um square, 4 VDD and 4 VSS bumps of the 50 um lattice |
| standard cells | 45,452 |
| current | 82.3 mA in total: 33.4 mA in standard cells, 49.0 mA in the 12 SRAMs (about 4.1 mA each) |
| worst VDD drop | 78.55 mV (11.2%) |
| worst VSS rise | 135.36 mV (19.3%) |
| worst combined drop | 210.05 mV (30.0%) at output2390, at the lower right corner, 50 um from the nearest VSS bump |
| cells above 5% combined | 45,452, every standard cell |
| run time | 105 s (instance power 40 s, snapshot and solve the rest) |

The SRAMs carry the fakeram7 views' placeholder power (1.345 pJ on each clock edge and 128.9 uW of leakage), which
is more than the logic draws. The stock grid (M5 and M6 straps at 5.4 um) under this lattice carries it to the bumps.

## Selection (`jessamine augment`, stopped)

| figure | value |
|---|---|
| hot spots above 3% | one, covering the whole core |
| candidates | 62,854, generated in 1,224 to 1,320 s on one process (two runs) |
| batch 1 | 70 taken, worst combined 204.77 mV |
| batch 2 | 37 taken, worst combined 200.89 mV (4.4% below the start) |
| refused after batch 2 | slack budget 96, conflict with a chosen candidate 66, no free track 3, protection 2 |

The run was stopped by hand after the second batch, because candidate generation alone took 20 minutes and each
batch 4 to 5 minutes on a machine running two other flows. Verification, the rule check, the change list and the
report were not reached on this block. A second trial with a cap of four batches was stopped in its selection for
the same reason.

## Selection alone, without the timing guard

A separate trial of the selection loop on the snapshot of this start, with the snapshot's own currents and without
the timing guard, verification or rule check, took the worst combined drop from 210.05 to 124.09 mV (41%) in the
tool's model after 40 batches in about 21 minutes, when it was cut off. It is a ceiling of what the model can reach
with the candidates, not a result of the tool: the guard refused most candidates in the full runs above.

## What this shows

- The 5% bar cannot be met by straps on M4 to M6 alone at this power: every standard cell is above it at the start.
- Each M5 strap moves the worst cell by about 0.05 to 0.1 mV, so a 20% cut (42 mV) needs several hundred of them
  near the worst region, and the run time of generation and of each batch must come down by about ten times.
- The timing guard is the main cause of refusals.
