# Drop model against the sign-off analysis, fed over the block pins

Measured on the lattice start and the second start of the packet buffer (sha256 ba0bc74f…), before the RTL mends (runs/second_start).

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

## Activity of the tool's power against signoff's power check

The per-cell misses above came from the workload simulation, not from the power step. The tool's activity run
(flow/activity.py) compiled the routed netlist with Verilator's `--x-initial-edge`. With that option the core
clock's tree rises once at time zero, which clocks its flops and the testbench's SRAM models before the testbench
starts. The bench draws every stall, length and ready decision from one shared random sequence, and an idle SRAM
model draws its read value from it too. The extra edge changes those draws, and the whole workload follows another
path. The earlier full-size SAIF ran 7,390 workload cycles
over 7,521.4 ns, while signoff's run of the same bench, seed and periods ran 7,830 cycles over 7,873.4 ns. Only the
totals agreed. Net by net, 40,576 of the 45,791 nets in the SAIF had a toggle rate more than 1% off signoff's, and
16,543 of the 42,380 nets that toggle more than 1e6 times a second were more than 10% off.

The other candidates were checked on the reduced start and do not move the activity:

| candidate | finding |
|---|---|
| `--x-initial-edge` | the cause: 12,779 workload cycles with it, 12,951 without it, as in signoff's run |
| X initialization and X assignment (`--x-initial unique --x-assign unique`) | same result as Verilator's defaults, since no variable is randomized without `+verilator+rand+reset+2` |
| simulator seed | no effect: seeds 1, 7 and none give the same 12,779 cycles, because the bench seeds its own sequence at time zero |
| flop models of the activity run | same activity as signoff's own netlist models once the traffic is the same |
| clock plusargs | same values; the SDC's periods now replace those of the bench's workload run instead of following them |
| simulated window and rate | both count the whole run, reset and idle tail included, and divide toggles by the run's length |
| glitches | neither side counts any: the SAIF is sampled once a time step, and signoff settles each time step |

Without `--x-initial-edge` the tool's run and signoff's run have the same traffic, cycle count and length on both
starts. On the full-size start 41,682 of 45,791 nets then agree to within one toggle. Net _23396_ (input B of
_59320_) reads 2,501 toggles at a duty of 0.7427, against 2,500 at 0.7427 in signoff's run (5.59e8/s before). The
one-toggle offset is Verilator's SAIF writer, which counts a net that settles high at time zero as a toggle, and it
is worth 1.3e5/s on a 7.9 us run. The remaining 4,109 nets (110 on the reduced start) all lie in the combinational
fan-out of the SRAMs' read ports, short of any flop, and differ by a few percent (4.91e8/s against 5.05e8/s on
bank_rd_data[86], for example). Every flop captures the same data, so only the idle read values differ. The likely
cause is the order in which the two simulations run the SRAM models at a shared clock edge, which hands each idle
port another value from the sequence. That was not traced further.

## Instance power and drop with the new activity

Instance power comes from the tool's power step (jessamine/tcl/power.tcl), unchanged, against signoff's
power/instances.tsv of the same start and workload. A window is the summed power of the standard cells within
3 um of a cell, over the 20 cells with the worst combined drop in signoff's ir check. The reduced start runs the
workload at 760 ps as signoff/packet_buffer_reduced.toml gives it. The full-size start runs at the 800 ps that it was
built with, against signoff's judged run of that start with the same workload (+test=workload +seed=10
+port_ps=800 +core_ps=1000 +bypass_ps=1000), whose power table is also that of the pin-feed ir run above.

| start | activity | total (mW), tool / signoff | largest instance difference | largest window difference, 20 worst cells | window of _59320_ (uW), tool / signoff |
|---|---|---|---|---|---|
| reduced | `--x-initial-edge` | 8.938 / 8.931 | 0.706 uW (place891) | 0.585 uW (clkbuf_leaf_14_port_clk) | not among them |
| reduced | without it | 8.931 / 8.931 | 0.011 uW (_6595_) | 0.007 uW (_7148_) | not among them |
| full-size | `--x-initial-edge` (earlier SAIF) | 57.569 / 57.537 | 0.998 uW (place7955) | 1.248 uW (_65988_) | 86.50 / 82.00 |
| full-size | without it | 57.540 / 57.537 | 0.041 uW (_52580_) | 0.171 uW (_65988_) | 82.02 / 82.00 |

On the full-size start the largest window difference among the 20 worst cells by VDD drop alone falls from 1.070 to
0.254 uW (_65986_), and by VSS rise alone from 0.443 to 0.129 uW. What is left comes from cells on the SRAMs'
read data, each within 40 nW (_60211_, an inverter on bank_rd_data[86], is 39.6 nW low).

| start | activity | net | signoff worst (mV) | largest error (mV) | share of worst |
|---|---|---|---|---|---|
| reduced | `--x-initial-edge` | VDD | 4.010 | 0.062 | 1.545% |
| reduced | the same | VSS | 4.467 | 0.049 | 1.088% |
| reduced | without it | VDD | 4.010 | 0.0011 | 0.028% |
| reduced | the same | VSS | 4.467 | 0.0013 | 0.029% |
| full-size | `--x-initial-edge` (earlier SAIF) | VDD | 6.104 | 0.175 | 2.87% |
| full-size | the same | VSS | 6.121 | 0.190 | 3.11% |
| full-size | without it | VDD | 6.104 | 0.0090 | 0.147% |
| full-size | the same | VSS | 6.121 | 0.0139 | 0.226% |

Both starts now meet the 2% bar at every standard cell on both nets with the tool's own activity and power. The
full-size comparison is against the earlier pin-feed ir run of that start at 800 ps. The reduced comparison is
against the pin-feed ir run at 760 ps, whose power table is the same, file for file, as a fresh `--only power` run.

Not done: the SRAM read-port residue stays. It can only go if the bench's idle read value stops depending on the
order in which the simulator visits the SRAMs, which is a change to the testbench's SRAM models. The new full-size
start was not simulated. The activity tests run a two-cell netlist through flow/activity.py and check exact toggle
counts (a flop on an inverted clock must move once a cycle, not once more at time zero) and the clock plusargs.

## Commands of the activity check

    python3 flow/activity.py --design-json designs/packet_buffer/design_reduced.json \
        --sdc designs/packet_buffer/constraint.sdc --netlist build/packet_buffer_reduced/start/6_final.v \
        --out build/act_reduced --jobs 3
    signoff run signoff/packet_buffer_reduced.toml -D variant=start --only power --out build/so_power_reduced -j 3
    python3 flow/activity.py --design-json designs/packet_buffer/design.json --sdc build/scratch/constraint_800.sdc \
        --netlist EARLIER_START/6_final.v --out build/act_full --jobs 3
    bin/jessamine analyze build/scratch/full.toml --out build/agree_full_tool
    python3 -m jessamine.compare build/agree_full_tool/snapshot --out build/agree_full_cmp \
        --signoff build/agree_full/signoff
    bin/jessamine analyze build/scratch/reduced_analyze.toml --out build/agree_reduced_tool
    python3 -m jessamine.compare build/agree_reduced_tool/snapshot --out build/agree_reduced_cmp \
        --signoff build/agree_reduced

EARLIER_START is the folder of the earlier full-size start. The two signoff folders are the pin-feed ir runs of
the record above, read in place. The scratch SDC is the block's with port_period 800, and the scratch
configurations are copies of the tool's configurations with absolute paths, that SDC for the full-size start and
the new SAIF. The net and window figures came from short scripts under build/scratch that read both activity files,
the netlist, both power tables and the drop tables. The full-size figures of the earlier SAIF are those of the
pin-feed record above.

## New start and the first tool result on it

`python3 -m jessamine.compare SNAPSHOT --signoff RUN --out DIR` against the whole signoff run of the frozen start
(runs/second_start/packet_buffer_start) and against the judgement of the first tool trial (runs/second_start/packet_buffer_tool_trials), at
commit a59fa46. The snapshots are the tool's own: the start's from that trial's augment run, the result's from
`bin/jessamine analyze` on the augmented copy. Both use the activity simulated by flow/activity.py at commit
41bdc49 or later.

| database | net | signoff worst (mV) | model worst (mV) | largest error (mV) | share of worst |
|---|---|---|---|---|---|
| start | VDD | 8.075 | 8.075 | 0.0115 | 0.143% |
| start | VSS | 6.420 | 6.421 | 0.0107 | 0.167% |
| tool trial, run 1 | VDD | 7.660 | 7.660 | 0.0115 | 0.150% |
| tool trial, run 1 | VSS | 6.420 | 6.421 | 0.0107 | 0.167% |
| tool trial, run 2 | VDD | 4.383 | 4.383 | 0.0116 | 0.265% |
| tool trial, run 2 | VSS | 6.420 | 6.421 | 0.0107 | 0.167% |
| baseline | VDD | 5.351 | 5.351 | 0.0115 | 0.215% |
| baseline | VSS | 5.794 | 5.795 | 0.0107 | 0.185% |

The baseline's snapshot is the tool's `analyze` of the baseline database (commit e95605d), compared with the
baseline's whole signoff run (runs/second_start/packet_buffer_baseline). Its feed nodes are more than the start's (4,992 and
4,987 against 3,982) because the baseline's new M6 straps cross the pin shapes.
