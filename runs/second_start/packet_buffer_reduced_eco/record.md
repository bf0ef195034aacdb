# Reduced packet buffer: ECO trial with the unlisted nets held

Measured on the reduced block of the second start (sha256 7db3f705…), before the RTL mends (runs/second_start).

The ECO trial (flow/eco_trial.py) destroys the wiring of the 200 signal nets nearest the tool's added metal and
reroutes them on the augmented block. It was run on the earlier reduced tool result
(build/packet_buffer_reduced/tool/6_final.odb, 2,258 change rows) with three threads, once with the router free, as
before, and once with every unlisted net held.

## Why the free router moved unlisted nets

With the router free, the trial passed but changed five nets that were not on its list: net909 and the four clock
nets that carry a non-default rule (port_clk and clknet_0_port_clk with CTS_NDR_0, core.abort_sync.clk and
clknet_0_core.abort_sync.clk with CTS_NDR_1, both twice the LEF's spacing). A rerun that wrote the router's markers
after every iteration (`-drc_report_iter_step 1`) shows the cause:

    route_drc.rpt-1.rpt  Metal Spacing   srcs: net:clknet_0_core.abort_sync.clk net:VDD  (61.902, 87.219) on M1
    route_drc.rpt-1.rpt  Metal Spacing   srcs: net:clknet_0_port_clk net:VSS             (58.554, 101.529) on M1
    route_drc.rpt-1.rpt  Metal Spacing   srcs: net:core.abort_sync.clk net:VSS           (73.350, 90.189) on M1
    route_drc.rpt-1.rpt  Lef58EolKeepOut srcs: net:net909 net:net468                     (37.679, 98.694) on M2

- The first iteration routes only the listed nets (OpenROAD skips nets with routing in its incremental mode), and a
  run stopped after it changed no unlisted net. The repair iterations then rip up every movable net named in a
  marker, listed or not.
- Each non-default-rule clock net has pin-access shapes on M1 and M2 that lie closer to the VDD or VSS rails than
  its doubled spacing. The router's worker flags them whenever it looks at the area, and since a supply net cannot
  move, it rips up the clock net. port_clk's access via moved one M2 track at a point 1.1 um from any listed net, and
  clknet_0_core.abort_sync.clk moved its M4 to M6 jog from x = 62.8 to 66.0 um. The tool's metal is 2.4 um and more
  away from these changes, so they come from rerunning the router's repair at all, not from the added straps.
- net909 shared an end-of-line keep-out with the new route of listed net net468, and the router rerouted net909
  instead of net468.

The 36 unlisted nets of the full-size run (12 of them clock nets) were not traced. Its clock nets include every
non-default-rule root and trunk name of both trees, which fits the same cause.

## Holding the other nets

In the held trial every net that is neither listed nor already special is made special for the route, with its
wire's shapes copied as special wires (an odd-by-odd box is split in two, because the router reads a special box as
a path along an even side). The router never rewrites a special net, so those shapes are fixed obstacles. The
listed nets are then globally and detailed-routed alone, and the special wires are removed again.

Three things in OpenROAD 26Q2 shaped this, each found on the gcd fixture:

- The router rewrites the wire of a special net when it writes back, so the held nets' own wires are detached for the
  route and attached again afterwards. Without that, 421 of 431 held nets came back changed.
- A guide on a special net stops the router (DRT-0218). The held nets' guides are set aside and recreated.
- The router crashes writing its access points back onto pins of special nets (dbITerm::setAccessPoint), so a held
  route runs with `-no_pin_access` and uses the access points stored in the database.

Everything happens in the session that holds the augmented database, so no DEF round trip or splice is needed.

## Results

| figure | router free | unlisted nets held |
|---|---|---|
| listed nets rerouted (routed as before) | 200 (35) | 200 (24) |
| listed nets with an open | 0 | 0 |
| router violations after the last iteration | 0 | 0 |
| router's checker, new markers in the region | 0 | 72 |
| unlisted nets changed (clock nets) | 5 (4) | 0 (0) |
| nets held as fixed | 0 | 5,508 |
| listed wire length before / after | 4,971 / 4,954 um | 4,971 / 4,906 um |
| detailed route | 651 s | 293 s |
| whole trial | 835 s | 471 s |
| peak memory | 4.77 GB | 4.25 GB |

The held trial fails. All 72 new markers lie between a listed net's new wire and a held net: 69 corner spacing on M2
and M3 and 3 end-of-line keep-outs on M3, on 48 of the 200 listed nets. The router applies these rules between
regular nets but not against the held special wires, and the checker, which sees the held nets as regular nets again,
finds them. So holding keeps every other wire in place, but the listed nets do not route clean against them by the
router's own checker. This is a limit of the method in this router, not of the spare-track reserve: no listed net
failed to route and none needed more room than the free route used.

signoff judges the held copy the same way (`signoff run signoff/packet_buffer_reduced.toml -D variant=eco --only
routing,frozen -j 3`):

    PASS  frozen       6 of 6 items passed, 33 s
    FAIL  routing      5 of 8 items passed, 165 s
            fail rules/Corner_Spacing/M2: 33 ... _0168_ and net883 at 93.578 100.305 um ...
            fail rules/Corner_Spacing/M3: 36 ... _0051_ and net868 at 93.231 108.187 um ...
            fail rules/Lef58EolKeepOut/M3: 3 ... _2232_ and net912 at 65.880 74.665 um ...

The free copy passed both checks (6 of 6 each) in the earlier trial.

## Failure checks

The trial fails on a router violation, a new checker marker, a listed net with an open (an unrouted net counts as
open), a changed unlisted net, a changed supply net, or an open before the reroute. Each is seen to fail:

| check | bad input | seen |
|---|---|---|
| changed unlisted net | one held net moved by a track on the gcd fixture; 5 changed nets, 4 of them clock nets, as the free router left on this block | the gcd test sees the moved net; the trial's failure list names the 5 (unit test) |
| open or unrouted listed net | one listed net's wire destroyed after the route on the gcd fixture | gcd test sees 1 open |
| new checker marker | the held route on this block | the trial above fails with 72 |
| router violation | one router iteration (`--droute-end-iter 1`), from the earlier free trial | failed with 35 violations; not rerun with holding |
| each check alone | tests/eco/test_trial_checks.py, one bad figure at a time | every case fails with its own message |

The change-list checks (a list for another database, a moved row) are unchanged since the earlier trial, which saw
both fail.

## Full block

The full block was not run. Its free trial took 1,659 s on six threads, 1,302 s of it in the detailed route, and
15.7 GB. On the reduced block holding cut the detailed route from 651 to 293 s (no pin access, and only the listed
nets in the router), and the checker runs before and after took the same time. At the same ratio the full block would
take about 590 s of routing and about 16 minutes in all on six threads, and about the same memory as before, since
the router still loads the whole block. That estimate assumes the repair iterations scale as on the reduced block,
which was not measured, and the 72 markers found here would be expected there too.

## Not done

- No repair of the 72 markers. A second route with the nets free would move neighbours again. Marking the unlisted
  wires FIXED, which the router's source reads as not to be ripped up, was not tried on this block.
- With the clock nets held as special wires, their doubled spacing is not applied to the new routes. On the held
  copy 23 shapes of 6 listed nets sit at the LEF's spacing (18 nm on M3, 24 nm on M4 and M5) from the four
  non-default-rule clock nets, inside the rule's 36 and 48 nm. On the free copy there were none. The trial does not
  check this.
- The trial was not rerun with `--free` on this block: the free figures above come from the code before this change,
  which did not fail on changed nets.
- The 36 unlisted nets of the full-size run were not traced.

## Moves traced by flow/eco_moves.py (reduced result of CI run ci6)

The free trial and `flow/eco_moves.py` ran at commit 7f0e1fd on the reduced tool result of a finished CI run, read
only: database `/var/cache/jessamine/ci6/build/packet_buffer_reduced/tool/6_final.odb`, change list
`.../tool/run/changes.tsv` (379 rows), configuration `designs/packet_buffer/jessamine_reduced.toml`. The database,
the change list and the start database and activity that the configuration names were linked into this worktree's
own build folder, and the output went to `build/packet_buffer_reduced/eco`, with the trial's command of the
`eco-trial-reduced` target and `--threads 3`, then

    openroad -no_init -no_splash -exit -python flow/eco_moves.py --trial build/packet_buffer_reduced/eco \
        --database build/packet_buffer_reduced/tool/6_final.odb --changes build/packet_buffer_reduced/tool/run/changes.tsv

The trial passed: 99 signal nets in reach, all rerouted (24 came back as before), no violation after the route, no
new checker marker, 11 unlisted nets moved (4 clock nets), 672 s (542 s detailed route) and 2.66 GB on a machine
with a load of 15 to 32. The router ran four iterations, with 198, 14, 10 and 0 violations after them, and wrote
route_drc.rpt-1.rpt (14 markers), -2 (10) and -3 (0); no report is written of its 0th iteration. A second trial
stopped with `--droute-end-iter 1` (which runs iterations 0 and 1) reported 198 and 14 violations again, wrote the
same route_drc.rpt-1.rpt byte for byte, and had moved no unlisted net: every move of this block happened in
iterations 2 and 3, whose rip-ups follow the reported markers.

Part of moved.tsv (columns left out: vias changed, the box, the planar gap to added metal, the nearest supply's
layer, the markers that named each net):

    net                           clock ndr       removed added listed_net    gap    added  supply marker nearest marker                                   reason
    clknet_0_core.abort_sync.clk  yes   CTS_NDR_1 32.778  33.357 net864        0.162  2.293  0.025  0.000  1:Metal_Spacing:M2:clknet_0_core.abort_sync.clk,VDD ndr-pin-access-against-supply
    clknet_0_port_clk             yes   CTS_NDR_0 21.654  21.942 net879        0.054  0.735  0.025  0.000  1:Metal_Spacing:M2:clknet_0_port_clk,VDD             ndr-pin-access-against-supply
    core.abort_sync.clk           yes   CTS_NDR_1 1.512   1.626  _2672_        1.176  11.273 0.025  0.000  1:Metal_Spacing:M2:core.abort_sync.clk,VSS           ndr-pin-access-against-supply
    _0007_                        no    -         5.982   6.135  _0008_        0.018  0.369  0.027  0.147  1:Metal_Spacing:M3:_1933_,VDD                        marker-with-listed-net
    _0006_                        no    -         4.383   4.443  _0009_        0.008  0.376  0.021  0.097  2:Short:M2:_0007_,_0008_                             beside-listed-net
    _1722_                        no    -         4.161   4.341  ...slot_bank  1.630  8.819  0.027  0.000  1:Metal_Spacing:M2:clknet_0_core.abort_sync.clk,VDD near-marker
    clknet_2_3__leaf_core...clk   yes   -         0.603   0.561  _3510_        6.342  13.283 0.027  0.045  1:Metal_Spacing:M2:clknet_0_core.abort_sync.clk,VDD near-marker

| reason | nets | of them clock nets |
|---|---|---|
| ndr-pin-access-against-supply | 3 | 3 |
| marker-with-listed-net | 1 | 0 |
| beside-listed-net | 5 | 0 |
| near-marker | 2 | 1 |
| beside-added-metal, marker-with-supply, marker-with-moved-net, marker-alone, unexplained | 0 | 0 |
| all | 11 | 4 |

- Both causes traced by hand on the earlier reduced result hold on this one. The three non-default-rule clock nets
  were named against VDD or VSS on M1 and M2 in reports 1 and 2 (16 of the 24 reported markers), and _0007_ was named
  in a short with listed net _0008_ on M2 in report 2.
- The two near-marker nets lie beside the non-default-rule clock's markers: _1722_'s changed wire touches the box of
  a marker of clknet_0_core.abort_sync.clk against VDD, and clknet_2_3__leaf_core.abort_sync.clk's lies 0.045 um from
  another. So 5 of the 11 moves follow from the clock nets' pin access against the rails.
- The five beside-listed-net nets (_0006_, _0010_, _1949_, _4394_, _4429_) lie in one cluster at x 22.8 to 23.4 um,
  y 39.3 to 48.0 um, 0.008 to 0.117 um from listed nets (_0008_, _0009_, _1937_, core.core\[1\].reader.slot_bank)
  and 0.097 to 1.101 um from markers of reports 1 and 2 there (the short of _0007_ and _0008_, and _1933_ against
  VDD on M3); no marker names them, and the rule names the listed neighbour before the marker.
- No move lies within 0.15 um of the tool's metal on its own layer: the nearest same-layer gaps are 0.251 to
  13.283 um. _0007_'s change crosses an added shape on another layer (planar gap 0).
- No net was left unexplained on this block.

Not run here: the full-size trials and `make full` (the full-size moves are still not traced); the
`eco-trial-reduced` target as a whole (its recipe was run with the trial replaced by a stub that exits 1, and it ran
eco_moves.py and returned 1, and on the stopped trial's folder it wrote 0 moves); signoff's routing and frozen checks
on this rerouted copy. Iteration 0's markers, which the 1st iteration's repair acts on, are in no report; on a block
where that iteration moves unlisted nets, those nets will be found beside or near what moved them, not named.
