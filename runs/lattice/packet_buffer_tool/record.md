# Tool on the full-size packet buffer, judged by signoff

`bin/jessamine -v augment designs/packet_buffer/jessamine.toml --out build/packet_buffer/tool/run` ran at commit
0a0636e on the frozen start (`6_final.odb` sha256 7f4b5646b3c0e6e8...), with 12 jobs, four hot spots drawn at 15% of
VDD, batches of 80 and 10 minutes of selection. `make tool-views` streamed the result, and
`make -f flow/Makefile judge-tool SIGNOFF_ONLY=power,ir,timing,routing,grid,drc,lvs,frozen,placement` judged it in a
fresh process. flow/compare_runs.py compared it with the judged start and baseline (runs/second_start/packet_buffer_baseline). The
earlier runs that decided the settings are in runs/second_start/packet_buffer_tool_trials.

![grid](grid.png)

## Run

| stage | end of stage |
|---|---|
| snapshot and instance power | 95 s |
| timing context of four scenes, scene servers kept | 198 s |
| candidates (39,129 over four hot spots, 12 jobs) | 260 s |
| selection: 18 batches, 719 taken, model 211.22 to 142.92 mV | 882 s |
| verification: round 1 lost 0.2 ps of slow setup, 116 groups out and 116 refilled; round 2 held | 1,154 s |
| rule check of the changed region (router's checker and the deck, no flag) | 1,509 s |
| wall time of the run | 1,513 s |

The machine ran the ECO trial and other jobs during parts of the run.

    candidates barred by           count
    protection                      4174
    reserve                         1032
    timing                          3375
    drop limit                        49
    no free track                  36176
    spacing to a chosen candidate   2609

    id  cells  worst cell                       combined  after  groups  status  reason
    H1   4226  output2390                         211.22  181.12    299  left    time-limit
    H2   4165  port[7].egress_fifo.mem[7][13]     131.99  113.23    108  left    no-free-track
    H3   5503  clkbuf_leaf_200_abort_sync.clk     128.17  108.61     75  left    no-free-track
    H4    283  clkbuf_leaf_74_abort_sync.clk      118.31  104.39    121  fixed   -

## Sign-off figures

| figure | start | baseline | tool |
|---|---|---|---|
| worst combined drop over standard cells | 211.30 mV | 115.18 mV | 178.20 mV (15.7% below the start) |
| worst cell | output2390 (108.8, 3.1) | clkbuf_leaf_74_abort_sync.clk (106.8, 112.5) | clkbuf_leaf_150_abort_sync.clk (105.2, 7.4) |
| standard cells above 5% | 45,532 | 44,158 | 45,510 |
| setup WNS slow / typical / fast | 54.629 / 196.793 / 254.136 ps | 53.876 / 196.045 / 253.528 ps | 54.631 / 196.794 / 254.150 ps |
| hold WNS slow / typical / fast | 22.420 / 15.938 / 7.649 ps | 23.042 / 15.938 / 7.609 ps | 22.428 / 15.938 / 7.649 ps |
| TNS, every scene of both modes | 0 | 0 | 0 |
| routing, grid, drc, lvs | pass | pass | pass |
| frozen (no cell added, removed, resized or moved) | | pass | pass |
| nets that signoff counts as rerouted | | 2 | 2 |
| placement | pass | pass | fail, blocked layers at 272 cells |

The bypass mode gives the same figures as func in every run. signoff counts two nets rerouted for both the baseline
and the tool's result; which two was not read from its output, and the tool writes only to the two supply nets. The tool's model of the written database agrees with
signoff's voltages within 0.28% (VDD) and 0.19% (VSS) of the worst drop (runs/second_start/model_agreement).

    missed: drop cut 15.7% < 20.0%; not below the baseline; placement fail

## What failed, and why

- **Drop cut.** Selection reached 142.92 mV (32% below the start in the model), and verification's first round found
  the slow-corner setup WNS 0.2 ps below the start. The back-out removed the 116 groups that the estimate and the
  1 um rule pointed at, most of them beside the worst cell, and the refill put 116 others elsewhere, so 181.12 mV
  shipped in the model and 178.20 mV in signoff. The cut is 15.7% against the bar of 20%.
- **Baseline.** The tool's result is 63 mV above the baseline's 115.18 mV. The unguarded ceiling of the tool's rules
  is 121.29 mV (runs/second_start/packet_buffer_ceiling), so the gap comes mostly from timing, and the rest from how the tool's
  straps tie in and the spare-track reserve.
- **Placement.** check_placement marks vertical M2 and M3 supply wires as blocking the pin layers of the cells beneath.
  Each stack's M3 landing pad is such a wire, and the cells with M2 pins on either side of it fail.
- **Not run on this result.** signoff's other groups (design, bench, gatesim, equiv, rtl, structure, crossings,
  macros, antenna). signoff's routing and frozen checks on the rerouted copy below.

## ECO trial

`openroad -python flow/eco_trial.py --database build/packet_buffer/tool/run/augmented.odb --changes
build/packet_buffer/tool/run/changes.tsv --config designs/packet_buffer/jessamine.toml --threads 6` rerouted the 200
signal nets nearest the added wires of this result:

    status                     pass
    signal nets in reach       2335
    nets rerouted              200
    nets failed to route       0
    router violations after    0
    checker markers after      0 (0 new)
    wire length before (um)    3811.932
    wire length after (um)     3810.741
    other signal nets changed  36
    of them clock nets         12
    run time (s)               1659.1

The router took 15.7 GB. It also changed 36 nets that were not on its list, 12 of them clock nets. signoff's routing
(6 of 6) and frozen (6 of 6) checks pass on the rerouted copy (`signoff run signoff/packet_buffer.toml -D variant=eco
--only routing,frozen`); the other checks were not run on it.
