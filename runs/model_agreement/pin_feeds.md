# Drop model against the sign-off analysis, fed over the block pins

Both starts below were analysed with each supply held on its own M6 pin shapes, as signoff's ir check does when
`power.sources` is not given. The tool ran at commit 57eb3d5 (`bin/jessamine analyze`), signoff's configurations
are those of that commit, and the comparison is `python3 -m jessamine.compare SNAPSHOT --signoff RUN`, which takes
the largest difference over the standard cells as a share of the worst drop that signoff finds over them. The bar
is 2% of the worst drop.

The reduced start is the copy of the old 110 um die (built at the 800 ps port clock). The full-size start is the
earlier one that was fed by the bump lattice when it was built. Neither was rebuilt for pin feeds, since the pins
were already there: every M6 strap of the stock grid is also a pin of its net (20 a net on the reduced die, 22 on
the full one).

## Held nodes

The snapshot holds every grid node on the pin shapes of the net's top pin layer. Run here against
analyze_power_grid, set up as signoff sets it up, PSM reports the same count of source nodes.

| database | net | pin shapes | nodes held by the model | source nodes of PSM |
|---|---|---|---|---|
| gcd fixture | VDD | 11 | 1,023 | 1,023 |
| gcd fixture | VSS | 11 | 1,034 | 1,034 |
| reduced start | VDD | 20 | 3,360 | 3,360 |
| reduced start | VSS | 20 | 3,380 | 3,380 |
| full-size start | VDD | 22 | 3,982 | not run |
| full-size start | VSS | 22 | 3,982 | not run |

## Agreement

| database | model currents | signoff run | net | signoff worst (mV) | largest error (mV) | share of worst |
|---|---|---|---|---|---|---|
| reduced start | the tool's own power | signoff/packet_buffer_reduced.toml, workload at 760 ps | VDD | 4.010 | 0.180 | 4.48% |
| reduced start | the same | the same | VSS | 4.467 | 0.217 | 4.85% |
| reduced start | the tool's own power | the same with the workload and SDC at 800 ps | VDD | 3.817 | 0.062 | 1.64% |
| reduced start | the same | the same | VSS | 4.248 | 0.049 | 1.16% |
| reduced start | signoff's instance power (760 ps run) | signoff/packet_buffer_reduced.toml | VDD | 4.010 | 0.0005 | 0.013% |
| reduced start | the same | the same | VSS | 4.467 | 0.0005 | 0.012% |
| full-size start | the tool's own power | scratch copy of signoff/packet_buffer.toml at 800 ps | VDD | 6.104 | 0.175 | 2.87% |
| full-size start | the same | the same | VSS | 6.121 | 0.190 | 3.11% |
| full-size start | signoff's instance power | the same | VDD | 6.104 | 0.0005 | 0.009% |
| full-size start | the same | the same | VSS | 6.121 | 0.0005 | 0.009% |

Given signoff's own instance power, the model matches signoff's ir check to its printed resolution (0.5 uV) on both
starts, so the grid, the via counts and the held nodes are the same. Every miss comes from the instance currents.
The first two rows compare a start whose activity file was simulated at the 800 ps port clock with signoff's
workload at 760 ps, which draws 5.3% more in every port-clock buffer (clkbuf_1_0__f_port_clk: 38.5 against
40.5 uW). With the workload at the start's own period the reduced block passes. The full-size start does not: the
tool's power (57.57 mW) and signoff's (57.54 mW) agree in total but not cell by cell, and the largest error sits
at _59320_ (VDD) and _58887_ (VSS), where the cells within 3 um draw 106.2 uW in the tool's power and 101.7 uW in
signoff's. _59320_ carried the largest VDD error under the bump lattice as well (0.226 mV, 0.29% of 78.6 mV).
Under pin feeds the worst drop is about 6 mV, so errors of the same size now break the 2% bar.

The miss is therefore in the tool's instance power (its own activity file and OpenSTA run) against signoff's power
check, and not in the feed model. The two simulations differ on single nets: input B of _59320_ (net _23396_)
toggles 5.59e8 times a second at a duty of 0.57 in the tool's activity file (7,521 ns long) and 3.18e8 times at
0.74 in signoff's workload run (7,873 ns), while input A agrees (5.00e8 in both). Why they differ was not traced.
The miss stays open. The tool's per-instance power has not been checked against
signoff's power table by any test.

## Figures under pin feeds

Standard cells only, at the typical corner. Signoff's figures come from flow/combined_drop.py over its voltage
files, the model's from the tool's own snapshot.

| database | figure | model | signoff (workload at the start's 800 ps) | signoff (workload at 760 ps) |
|---|---|---|---|---|
| reduced start | worst VDD drop | 3.83 mV, clkbuf_1_0__f_port_clk (59.346, 101.655) | 3.82 mV, same cell | 4.01 mV, same cell |
| reduced start | worst VSS rise | 4.25 mV, clkload0 (58.941, 101.385) | 4.25 mV, same cell | 4.47 mV, same cell |
| reduced start | worst combined | 8.01 mV (1.14%), clkbuf_1_0__f_port_clk | 8.00 mV (1.14%), same cell | 8.40 mV (1.20%), same cell |
| full-size start | worst VDD drop | 6.11 mV, clkbuf_leaf_75_abort_sync.clk (108.324, 105.435) | 6.10 mV, same cell | not run |
| full-size start | worst VSS rise | 6.12 mV, same cell | 6.12 mV, same cell | not run |
| full-size start | worst combined | 12.23 mV (1.75%), same cell | 12.22 mV (1.75%), same cell | not run |

No standard cell is above 5% on either start. Signoff's own ir figure, which counts the SRAMs, is 9.72 mV (1.39%)
on the reduced start and 7.19 mV (1.03%) on the full-size start, both at an SRAM. Under the bump lattice the
full-size start read 211 mV combined over its standard cells.

## Commands

    bin/jessamine analyze designs/packet_buffer/jessamine_reduced.toml --out build/agree_reduced_tool
    signoff run signoff/packet_buffer_reduced.toml -D variant=start --only power,ir --out build/agree_reduced -j 3
    python3 -m jessamine.compare build/agree_reduced_tool/snapshot --out build/agree_reduced_cmp_signoff \
        --signoff build/agree_reduced
    python3 -m jessamine.compare build/agree_reduced_tool/snapshot --out build/agree_reduced_cmp_psm --jobs 2
    python3 flow/combined_drop.py --signoff build/agree_reduced --database build/packet_buffer_reduced/start/6_final.odb \
        --volts 0.7 --out build/agree_reduced/drop.tsv --summary build/agree_reduced/drop.json

The 800 ps runs and the full-size runs used scratch copies of the signoff and tool configurations under build/
(the workload's port_ps, the SDC's port_period and the design's port clock set to 800 ps, and for the full-size
start the database, netlist and activity file of the earlier start). The snapshots with signoff's instance power
were taken by `read_snapshot.run` with signoff's power/instances.tsv as the power table. The full-size comparison
ran no analyze_power_grid of its own, so PSM's source count there was not read.
