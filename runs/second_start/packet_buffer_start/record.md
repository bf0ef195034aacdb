# Packet buffer start, fed over its own pins

Measured on the second start of the packet buffer (sha256 ba0bc74f…), before the RTL mends (runs/second_start).

The start was built at commit c5d6bb5 by `make -C flow start NUM_CORES=12` in an empty build folder: the stock ORFS
asap7 flow with the settings of `designs/packet_buffer/config.mk` (65% utilization, `CORNERS = slow fast`, every
repair step on, setup repaired to a 75 ps margin) and the port clock at 760 ps. No stage key was written by hand;
`flow/stages.py` keys each stage on the content of the flow configuration, the SDC, the RTL and the tool versions.
Stage times: synthesis 121 s, floorplan 100 s, placement 464 s, clock tree and repair 1,641 s, global route and
repair 2,633 s, detailed route 2,148 s, finish 256 s (about 2 hours with two other flows and several tool runs on
the machine).

`build/packet_buffer/start/6_final.odb` has sha256 ba0bc74f4c7f35ac... This start is frozen from here on: its RTL,
SDC, flow settings and periods. A change to any of them makes a new start, recorded as such. The earlier start, fed
from a bump lattice at an 800 ps port clock, is kept under runs/lattice with the reason it was replaced.

![placement with the start's combined drop](placement_drop.png)

The picture shows the placement coloured by each cell's combined drop from signoff's ir check (light grey at none,
dark red at the worst) with the M5 and M6 straps outlined; the cells above 70% of the worst carry a mark.

## Judgement

`make -f flow/Makefile judge-start NUM_CORES=6` ran a whole `signoff run signoff/packet_buffer.toml -D variant=start`
(every check) in a fresh process, with no pending row. flow/scene_tns.py then ran each timing session again for TNS
and each clock's own group, and flow/combined_drop.py took the drop over standard cells from signoff's voltage files.
The tables come from `python3 flow/run_record.py build/packet_buffer/judge/start --design-json
designs/packet_buffer/design.json`.

verdict: FAIL

| check | verdict | time | items not passed |
|---|---|---|---|
| lock | n/a | 0 s | - |
| design | pass | 49 s | - |
| bench | pass | 1021 s | - |
| coverage | pass | 32 s | - |
| mutants | pass | 1441 s | - |
| gatesim | pass | 1275 s | - |
| size | pass | 49 s | - |
| equiv | pass | 103 s | - |
| rtl | pass | 1609 s | - |
| structure | pass | 53 s | - |
| crossings | pass | 469 s | - |
| frozen | n/a | 0 s | - |
| placement | pass | 36 s | - |
| macros | pass | 462 s | - |
| grid | pass | 47 s | - |
| routing | pass | 733 s | - |
| antenna | n/a | 21 s | - |
| power | pass | 590 s | - |
| ir | pass | 1262 s | - |
| drc | pass | 1273 s | - |
| lvs | pass | 165 s | - |
| corners | pass | 478 s | - |
| parasitics | pass | 477 s | - |
| slack | pass | 478 s | - |
| clocks | pass | 1198 s | - |
| electrical | fail | 477 s | slew/func/SS, slew/func/TT, slew/func/FF, slew/bypass/SS and 2 more |
| sdc | pass | 1200 s | - |
| constrained | pass | 1198 s | - |
| exceptions | pass | 1198 s | - |
| rebuilt | n/a | 0 s | - |
| levels | n/a | 0 s | - |
| goals | n/a | 0 s | - |
| faults | n/a | 0 s | - |
| record | error | 0 s | run |

| scene | setup WNS | setup TNS | hold WNS | hold TNS |
|---|---|---|---|---|
| bypass/FF | 238.126 ps | 0.000 ps | 5.806 ps | 0.000 ps |
| bypass/SS | 58.763 ps | 0.000 ps | 18.980 ps | 0.000 ps |
| bypass/TT | 182.224 ps | 0.000 ps | 18.614 ps | 0.000 ps |
| func/FF | 238.126 ps | 0.000 ps | 5.806 ps | 0.000 ps |
| func/SS | 58.763 ps | 0.000 ps | 18.980 ps | 0.000 ps |
| func/TT | 182.224 ps | 0.000 ps | 18.614 ps | 0.000 ps |

| clock | scene | period | own setup WNS | share of period |
|---|---|---|---|---|
| port_clk | func/SS | 760 ps | 80.918 ps | 10.65% |
| core_clk | func/SS | 1000 ps | 58.763 ps | 5.88% |
| bypass_clk | bypass/SS | 1000 ps | 58.763 ps | 5.88% |

| drop over standard cells | figure |
|---|---|
| worst combined | 13.98 mV (2.00%), clkbuf_4_14__f_port_clk at (46.548, 107.055) |
| worst VDD drop | 8.07 mV, clkbuf_4_14__f_port_clk at (46.548, 107.055) |
| worst VSS rise | 6.42 mV, clkbuf_4_13__f_abort_sync.clk at (88.668, 81.135) |
| cells above 5% | 0 of 45497 |

| cell | type | x, y (um) | VDD drop | VSS rise | combined | current |
|---|---|---|---|---|---|---|
| clkbuf_4_14__f_port_clk | BUFx24_ASAP7_75t_L | 46.548, 107.055 | 8.075 mV | 5.903 mV | 13.978 mV | 52.8 uA |
| _57066_ | OA211x2_ASAP7_75t_R | 47.574, 107.055 | 6.750 mV | 4.590 mV | 11.340 mV | 0.1 uA |
| clkbuf_leaf_77_abort_sync.clk | BUFx24_ASAP7_75t_L | 108.324, 108.405 | 5.151 mV | 6.168 mV | 11.319 mV | 42.0 uA |
| clkload126 | INVx3_ASAP7_75t_SL | 47.925, 107.055 | 6.495 mV | 4.334 mV | 10.829 mV | 1.3 uA |
| port[6].ingress_fifo.mem[2][15]$_DFFE_PP_ | DFFHQx4_ASAP7_75t_L | 46.521, 107.325 | 8.075 mV | 2.628 mV | 10.703 mV | 2.2 uA |
| place7327 | BUFx2_ASAP7_75t_L | 46.305, 24.705 | 5.105 mV | 5.194 mV | 10.299 mV | 2.2 uA |
| _67625_ | AO21x1_ASAP7_75t_R | 46.602, 24.705 | 5.090 mV | 5.164 mV | 10.254 mV | 0.4 uA |
| clkbuf_4_0__f_abort_sync.clk | BUFx24_ASAP7_75t_L | 47.574, 24.705 | 5.065 mV | 5.074 mV | 10.139 mV | 61.3 uA |
| _57064_ | INVx1_ASAP7_75t_R | 47.277, 107.325 | 7.262 mV | 2.595 mV | 9.857 mV | 0.0 uA |
| _52864_ | AO222x2_ASAP7_75t_R | 107.190, 108.405 | 3.907 mV | 5.171 mV | 9.078 mV | 0.0 uA |

The verdict is FAIL on two checks:

- electrical: 48 to 53 pins per scene are over the 320 ps slew limit, worst 370 ps at the slow corner and 388 ps at
  the fast one. They are the 111 loads of one net (net8331, driven by the placement repair's buffer place8332, a
  BUFx10, with 90 fF at the slow corner). The flow's own final report sees the same violations; its repair steps
  leave them. The lattice start, built from the same settings at an 800 ps port clock, passed this check.
- record: runs/signoff.csv had no row for the start. A second whole run with `--record` (build/packet_buffer/judge/
  start_record) wrote it (runs/signoff.csv) with the same verdict on every other check.

The slew misses now stand on signoff/pending with their reason; `signoff run ... --only electrical` then reads them
as open (build/packet_buffer/judge/check_pending).

## Clock windows

Each clock's own setup group must end within 5 to 10% of its period at the slow corner in mode func. The core and
bypass clocks' groups end at 58.8 ps (5.9%). The port clock's ends at 80.9 ps, 10.6% of 760 ps: the window is not
met. Three starts were tried:

| start | port / core period | setup margin | port group | core group | result |
|---|---|---|---|---|---|
| lattice start (runs/lattice) | 800 / 1000 ps | 75 ps | 86.8 ps (10.8%) | 54.6 ps (5.5%) | port above |
| this start, commit c5d6bb5 | 760 / 1000 ps | 75 ps | 80.9 ps (10.6%) | 58.8 ps (5.9%) | port above |
| trial, settings not kept (flow's own final report) | 770 / 1000 ps | 70 ps | 82.2 ps (10.7%) | 45.7 ps (4.6%) | both outside |

The port group's worst paths are input paths into the ingress FIFOs. Repair lifts them to its margin and a little
above it whatever the period, while detailed routing costs the core clock's SRAM input paths 16 to 24 ps against
the global-route estimate. One global margin therefore cannot put the port group under 10% of its period and the
core group over 5% of its own. A fourth start, with a 65 ps margin and the core clocks repaired 25 ps further
through a flow-only setup uncertainty in the SDC, was started and has not finished; its settings are not in this
repository until it is judged.

## Drop

Under pin feeds the worst combined drop over standard cells is 13.98 mV (2.0% of VDD), at the port clock's buffer
clkbuf_4_14__f_port_clk, which draws 52.8 uA from a short rail stub. The specification's estimate from the earlier
start's power and the stock grid was 12 to 23 mV. No standard cell is above 5%, so the 20% cut (11.18 mV) and the
baseline are the binding drop bars. signoff's own ir figure, which includes the SRAMs, is 8.07 mV on VDD (1.15%).
