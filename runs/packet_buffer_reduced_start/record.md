# Reduced packet buffer start, from the mended RTL

The reduced block (`packet_buffer_reduced`: two ports, one packet-memory bank, one descriptor memory, FIFOs of four
entries) was built at commit 407fb4a by `make -f flow/Makefile start-reduced activity-reduced NUM_CORES=3` in a fresh
clone with an empty build folder, from the RTL and SDC of the full start (runs/packet_buffer_start). Stage times:
synthesis 33 s, floorplan 49 s, placement 75 s, clock tree 24 s, global route 85 s, detailed route 409 s, finish
46 s, beside the two full-size flows. `build/packet_buffer_reduced/start/6_final.odb` has sha256 c3ad2905…. CI
builds it again on every run.

`make ci-flow NUM_CORES=3` then ran in the same clone at commit 0733fed: the tool on the start, signoff's CI checks
(power, ir, slack, electrical, routing, placement, grid and frozen) on the start and the result, flow/agreement.py
and flow/compare_runs.py. Tables of the start's judgement from flow/run_record.py:

| scene | setup WNS | setup TNS | hold WNS | hold TNS |
|---|---|---|---|---|
| bypass/FF | 261.274 ps | 0.000 ps | 4.452 ps | 0.000 ps |
| bypass/SS | 97.009 ps | 0.000 ps | 29.529 ps | 0.000 ps |
| bypass/TT | 202.947 ps | 0.000 ps | 17.311 ps | 0.000 ps |
| func/FF | 261.274 ps | 0.000 ps | 4.452 ps | 0.000 ps |
| func/SS | 97.009 ps | 0.000 ps | 29.529 ps | 0.000 ps |
| func/TT | 202.947 ps | 0.000 ps | 17.311 ps | 0.000 ps |

| clock | scene | period | own setup WNS | share of period |
|---|---|---|---|---|
| port_clk | func/SS | 760 ps | 97.009 ps | 12.76% |
| core_clk | func/SS | 1000 ps | 182.391 ps | 18.24% |
| bypass_clk | bypass/SS | 1000 ps | 182.391 ps | 18.24% |

| drop over standard cells | figure |
|---|---|
| worst combined | 6.79 mV (0.97%), _6098_ at (9.666, 33.345) |
| worst VDD drop | 3.05 mV, clkbuf_leaf_15_port_clk at (8.640, 46.575) |
| worst VSS rise | 3.96 mV, clkbuf_leaf_2_core.abort_sync.clk at (9.018, 33.615) |
| cells above 5% | 0 of 5972 |

| cell | type | x, y (um) | VDD drop | VSS rise | combined | current |
|---|---|---|---|---|---|---|
| _6098_ | OR3x1_ASAP7_75t_R | 9.666, 33.345 | 2.834 mV | 3.952 mV | 6.786 mV | 0.6 uA |
| clkbuf_leaf_6_port_clk | BUFx24_ASAP7_75t_L | 8.694, 33.345 | 2.824 mV | 3.855 mV | 6.679 mV | 35.0 uA |
| clkbuf_leaf_15_port_clk | BUFx24_ASAP7_75t_L | 8.640, 46.575 | 3.053 mV | 3.471 mV | 6.524 mV | 36.3 uA |
| clkbuf_leaf_2_core.abort_sync.clk | BUFx24_ASAP7_75t_L | 9.018, 33.615 | 1.958 mV | 3.965 mV | 5.923 mV | 24.6 uA |
| clkbuf_leaf_5_core.abort_sync.clk | BUFx24_ASAP7_75t_L | 25.920, 50.085 | 2.969 mV | 2.661 mV | 5.630 mV | 61.8 uA |
| clkbuf_leaf_5_port_clk | BUFx24_ASAP7_75t_L | 8.964, 18.225 | 2.285 mV | 2.716 mV | 5.001 mV | 34.7 uA |
| clkbuf_leaf_22_port_clk | BUFx24_ASAP7_75t_L | 14.418, 3.915 | 2.006 mV | 2.657 mV | 4.663 mV | 34.4 uA |
| clkload13 | INVx3_ASAP7_75t_R | 8.019, 33.615 | 1.441 mV | 3.000 mV | 4.441 mV | 0.7 uA |
| _9000_ | AND2x2_ASAP7_75t_R | 7.614, 33.345 | 1.880 mV | 2.527 mV | 4.407 mV | 0.1 uA |
| clkbuf_leaf_8_core.abort_sync.clk | BUFx24_ASAP7_75t_L | 35.802, 34.695 | 1.839 mV | 2.508 mV | 4.347 mV | 25.9 uA |

The crossings, structure, equiv, lvs and routing checks also pass on this start (`signoff run ... --only`, with the
crossing entries that name the open flags synthesis keeps). No pin is over its slew limit in any scene.

## Tool run

The tool took 14 groups in two batches (198 shapes) and stopped after two batches in a row below the minimum gain.
Round 1 passed, with every scene's timing unchanged. The worst cell moved from 6.786 to 6.714 mV (1.06%), so the
reduced block gives CI a run of every step but a small cut. Most candidates near the worst cells (an OR3 beside the
port clock's leaf buffers on the core's left edge) were barred by pin access (6,034) or by the lack of a free track
(5,494). The second start's reduced block read 8.781 to 5.550 mV at its worst cell, away from the edge.

| figure | start | result |
|---|---|---|
| worst combined drop | 6.786 mV | 6.714 mV |
| worst VDD drop | 3.053 mV | 3.053 mV |
| worst VSS rise | 3.965 mV | 3.944 mV |
| model against signoff, VDD | 0.040% | 0.040% |
| model against signoff, VSS | 0.025% | 0.025% |
| slew violators, every scene | 0 | 0 |
| augment wall time | | 170 s |

flow/compare_runs.py: "every compared bar holds" (no cut is asked of the reduced block).
