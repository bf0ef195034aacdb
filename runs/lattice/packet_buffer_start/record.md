# Packet buffer start

The start database of the packet buffer was built from commit 250e2b2 (RTL as of 6d3381e) with
`make -C flow start NUM_CORES=10`: the stock ORFS asap7 flow at 65% utilization, `CORNERS = slow fast`, the stock
grid and every repair step on, with the settings of `designs/packet_buffer/config.mk`. Its results lie in
`build/packet_buffer/start/` (`6_final.odb` sha256 7f4b5646b3c0e6e8...). Sources, SDC, flow settings and periods are
frozen from here on. A change to any of them makes a new start.

![placement](placement.png)

## Block

| figure | value |
|---|---|
| synthesized cells (12 SRAMs included) | 43,800 |
| placed standard cells after repair (no fill, taps or SRAMs) | 45,532 |
| die | 117.9 × 117.9 um |
| core | 115.8 × 115.6 um (13,385 um²) |
| utilization at floorplan, and final (cells, taps and SRAMs) | 65.2%, 67.8% |
| SRAMs | 8 fakeram7_256x32, 4 fakeram7_64x21, in two edge rows with 25.6 um channels |
| clock periods | port_clk 800 ps, core_clk and bypass_clk 1000 ps |

## How the periods were found

The first RTL, synthesized and floorplanned at 600 ps, left 3,018 failing endpoints and a worst core path of 797 ps before wires (the
descriptor-queue tail pointers behind the scheduler, about 23 logic levels). Two runs then went side by side with
setup repaired to zero slack.

| run | port / core period | setup WNS after tree | after global route | final (slow, func) |
|---|---|---|---|---|
| A | 650 / 850 ps | -56 ps, stalled | stopped | |
| B | 700 / 950 ps | +0.1 ps | +0.2 ps | core +5.9 ps, port +19.8 ps |
| C | 800 / 1000 ps, margin 50 ps | +50.1 ps | +50.4 ps | 29.0 ps |
| start | 800 / 1000 ps, margin 75 ps, slew margin 10% | +70.7 ps | +75.2 ps | 54.6 ps |

Run B put the core limit near 950 ps and the port limit near 680 ps. Repair stops at its margin whatever the period,
so the start keeps its slack through `SETUP_SLACK_MARGIN`. With a 50 ps margin, run C lost 21 ps to detailed routing
on the SRAM write-data paths (a bank-slot select with a fanout of about 200) and ended at 2.9% of the core period, and
19 pins of one buffered net rose 1% over the fast corner's slew limit of 320 ps. The start repairs setup to 75 ps and
slews to 90% of their limit. It ends at 54.6 ps, which is 5.5% of the core period and 6.8% of the port period.

    max_delay/setup group core_clk
    bank[7].memory/wd_in[31] (fakeram7_256x32) 1229.98 1175.35   54.63 (MET)
    max_delay/setup group port_clk
    port[4].ingress_fifo.mem[7][12]$_DFFE_PP_/D (DFFHQx4_ASAP7_75t_L)  981.59  894.83   86.76 (MET)

## Sign-off figures

Each group ran alone in a fresh process with `signoff run signoff/packet_buffer.toml -D variant=start --only GROUP`.
Parasitics are signoff's own extraction. Every slack is positive, so TNS is 0 in every scene.

| mode | corner | setup WNS | hold WNS |
|---|---|---|---|
| func | SS | 54.6 ps | 22.4 ps |
| func | TT | 196.8 ps | 15.9 ps |
| func | FF | 254.1 ps | 7.6 ps |
| bypass | SS | 54.6 ps | 22.4 ps |
| bypass | TT | 196.8 ps | 15.9 ps |
| bypass | FF | 254.1 ps | 7.6 ps |

The drop is taken at the typical corner with the workload's activity (57.5 mW, 34.4 mW of it in the SRAMs at their
placeholder power) and the feed points of `signoff/packet_buffer.sources.toml`.

| figure | value |
|---|---|
| worst VDD drop, any instance | 104 mV (14.9%), at queues[0].store.memory |
| worst VSS rise, any instance | 159 mV (22.7%), at queues[1].store.memory |
| worst VDD drop, standard cells | 78.6 mV, clkbuf_leaf_75 at (108.3, 105.6) |
| worst VSS rise, standard cells | 136.2 mV, FILLER_8_2000 at (109.1, 3.2) |
| worst combined drop, standard cells | 211 mV, FILLER_7_1998 at (109.0, 3.0) |

The standard-cell figures were read from signoff's `ir/VDD.voltage.csv` and `ir/VSS.voltage.csv`, taking the worst
pin of each instance other than the SRAMs.

| check | result | time |
|---|---|---|
| timing (corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions) | all pass but sdc | 1062 s |
| power | pass | 257 s with ir |
| ir | open (5% limit, pending list) | |
| routing, grid | pass, 221,580 um of signal wire | 634 s |
| drc | pass | 590 s |
| lvs | pass | 59 s |
| placement, macros, structure, crossings | pass | 61 s |
| antenna | not applicable (no rules in the kit) | |
| design, bench (RTL), gatesim (synthesized and final netlists) | pass | 49 s, 126 s |

Flow stages on 10 cores took 111 s (synthesis), 105 s (floorplan), 291 s (placement), 1107 s (clock tree and
repair), 1976 s (global route and repair), 2796 s (detailed route and fill) and 267 s (final report and GDS).

## Reduced configuration

The reduced block (`make -C flow start-reduced`, 5,239 synthesized cells, one bank and one descriptor memory) sits on
a 110 um die sized for the feed lattice, so its utilization is 10% at floorplan. It took 24 minutes on 3 cores. Its final
report gives setup WNS 96.0 ps and hold WNS 37.0 ps at the slow corner, and 259.3 ps and 11.3 ps at the fast one.
Signoff passed timing (but sdc), power, routing, grid, drc and lvs on it, and its VDD drop of 10.8% is on the pending
list.

## What failed or went unchecked

- Port clock. The port group's own WNS is 86.8 ps, 10.8% of its 800 ps period. Port paths run from the input
  budget (40% of the period) into the ingress FIFOs, so their slack grows with the period and the repair margin
  does not reach them. The block's WNS, 54.6 ps, lies within 5 to 10% of both periods.
- Timing `sdc`: `target/port_clk`, `target/core_clk` and `target/bypass_clk` failed because the design files still
  gave 0.5 ns targets. They were set to 0.8, 1.0 and 1.0 ns at 33b083c, which keeps this start (the stage key covers
  only the design fields that the flow reads), and the start judged again at that commit passes `sdc` (24 of 24).
- Activity. The first `make activity` ran the workload on the routed netlist with the platform's cell models, and
  the bench failed there: every fourth word of a packet (banks 3 and 7) came back wrong, on the synthesized netlist
  too, while signoff's own gate simulation passed. The platform's flops are UDPs, whose outputs change in the active
  region, and they raced the bench's SRAM models at shared clock edges. The activity run now gives the edge-triggered
  flops plain nonblocking models, with the asynchronous reset and set applied at once. The workload then passes on
  the routed netlists of both configurations (7,390 cycles for the full block), and OpenROAD annotates all 155,917 pins of the full block from
  `build/packet_buffer/activity/workload.saif`.
- The 5% drop limit fails at the start on both nets, as expected for the stock grid under the bump lattice.
- Not run on this start: coverage, mutants, equiv and rtl.
