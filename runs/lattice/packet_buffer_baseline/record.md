# Packet buffer baseline

The baseline is the fill an owner would script by hand: every free track of M5 and M6 in the 100 um square centred
on the worst standard cell, clipped to the core, with minimum-width straps alternating VDD and VSS and vias at every
same-net crossing. It was made by `make -f flow/Makefile baseline` (flow/baseline.py, unchanged since 2fadd1c) on the
frozen start (`6_final.odb` sha256 7f4b5646b3c0e6e8...), with the worst cell taken from signoff's own ir run on that
start. Both the start and the baseline were then judged in fresh processes at commit 33b083c with
`signoff run signoff/packet_buffer.toml -D variant=start|baseline --only power,ir,timing,routing,grid,drc,lvs,placement`
(frozen as well for the baseline), on 6 cores each, and compared with flow/compare_runs.py.

![grid](grid.png)

The picture shows the baseline's region (green outline) over the start's grid, the bumps (squares) and their feed
points.

## Fill

| figure | value |
|---|---|
| worst cell of the start | output2390 at (108.8, 3.1) um, 211.3 mV combined |
| region | (58.8, 1.1) to (116.9, 53.1) um |
| straps | M5 2,049 (1,014 VDD, 1,035 VSS), M6 892 (445 VDD, 447 VSS) |
| strap length | M5 52,417 um, M6 35,941 um |
| new vias | 309,698 |
| floating pieces left out | 27 |
| script run time | 31 s |

## Sign-off figures

The drop figures are over standard cells, from signoff's voltage files (flow/combined_drop.py).

| figure | start | baseline |
|---|---|---|
| worst combined drop, whole block | 211.30 mV (30.2%) at output2390 | 115.18 mV (16.5%) at clkbuf_leaf_74_abort_sync.clk (106.8, 112.5) |
| cut against the start | | 45.5% |
| worst combined drop inside the region | 211.30 mV | 68.57 mV at clkbuf_leaf_149_abort_sync.clk (107.3, 14.4) |
| worst VDD drop | 78.56 mV | 75.95 mV |
| worst VSS rise | 136.22 mV | 69.85 mV |
| standard cells above 5% | 45,532 | 44,158 |

| scene | setup WNS start | setup WNS baseline | hold WNS start | hold WNS baseline |
|---|---|---|---|---|
| func SS | 54.629 ps | 53.876 ps | 22.420 ps | 23.042 ps |
| func TT | 196.793 ps | 196.045 ps | 15.938 ps | 15.938 ps |
| func FF | 254.136 ps | 253.528 ps | 7.649 ps | 7.609 ps |
| bypass | as func | as func | as func | as func |

TNS is 0 in every scene of both runs (flow/scene_tns.py over signoff's sessions).

    setup/func/SS  0.053876 ns (at least 0), port[7].egress_fifo.wr_bin[2]$_DFFE_PN0P_/QN to free_list.free_map[24]$_DFF_PN1_/D
    drop/VDD  14.478 % (at most 5), 101 mV at queues[0].store.memory (114.049, 110.832)
    drop/VSS  9.9781 % (at most 5), 69.8 mV at clkbuf_leaf_203_abort_sync.clk (3.402, 12.96)

| check | start | baseline |
|---|---|---|
| routing, grid, placement | pass | pass |
| drc | pass (913 s) | pass (1,024 s) |
| lvs | pass | pass |
| frozen | not run | pass |
| timing (corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions) | pass | pass |
| ir | open (5% limit) | open (5% limit) |

## What it means

The fill cuts the block's worst combined drop by 45.5%, and the worst cell moves to the upper right corner, which lies
outside the region and where the VDD drop dominates. The fill is not timing-neutral: setup WNS falls by 0.75 ps at the
slow corner and 0.6 to 0.75 ps at the others, and fast-corner hold by 0.04 ps, so the baseline fails the timing bar
that the tool is held to. The tool must still beat its whole-block figure of 115.18 mV with timing kept.

signoff's ir items name SRAMs and clock buffers; the bar is read over standard cells only, as above.
