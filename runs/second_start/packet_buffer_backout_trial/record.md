# Back-out from the per-group extraction, on the reduced packet buffer

Measured on the reduced block of the second start (sha256 7db3f705…), before the RTL mends (runs/second_start).

The reduced block's own run ships its whole set at round 1, so this trial makes round 1 fail. `flow/backout_trial.py`
runs `augment` with the timing guard's incremental check switched off, and its configuration is the reduced one with
`guard_ps = -5.0`, `crossing_cap_ff = 50.0` and `jobs = 3` (paths made absolute). The script also passes a fallback
set: the chosen groups with no estimated coupling to a net whose slack lies within 20 ps of its scene's WNS. The
feed file was made with `python3 -m jessamine.feeds --database build/packet_buffer_reduced/start/6_final.odb --feeds
build/packet_buffer_reduced/start/feeds.tsv --sources /tmp/x.toml`. The start is the copy of the reduced start with
the 800 ps port clock.

    python3 flow/backout_trial.py build/trial/guard_negative.toml --out build/trial/run4

Run 4 ran at commit bbcb178 while the machine's load average stood near 24 on 15 cores, so every time below is
inflated.

## Round log

Selection took 171 candidates in 2 batches (model 60.71 to 38.60 mV). The func/fast setup WNS of the start is
236.1161 ps, and the figure that failed in every round is setup at the fast corner in both modes, at
`core.port[0].ingress_fifo.mem[0][21]$_DFFE_PP_/D`, a path from the input `in_valid[0]`.

| set | groups | func/fast setup WNS | passed | removed after it | cause | timing s | scratch s | back-out s | refill s |
|---|---|---|---|---|---|---|---|---|---|
| round1 | 171 | 235.9951 ps | no | 46 | extraction: 2 endpoints, 9 uncoupled nets split by nearness | 36.8 | 6.0 | 1.3 | 93.6 |
| fallback | 95 | 236.1161 ps | yes | | | 52.6 | | | |
| round2 | 171 | 236.1153 ps | no | 20 | extraction: 2 endpoints, 5 uncoupled nets split by nearness; estimate: 2 endpoints | 23.1 | 4.2 | 0.5 | 36.1 |
| round3 | 151 | 236.1153 ps | no | | extraction: nothing charged; estimate: 2 endpoints | 26.6 | 4.0 | 0.2 | |

The fallback shipped (`shipped_from` fallback), and the model put the shipped set at 59.72 mV. Writing each copy took
1 to 2 s. The scratch copy's write, extraction and read (2 to 3 s, 2 to 3 s and under 1 s) ran beside the timing of
its own round and ended well before it.

## What the extraction showed

Round 1's fall of 121 fs came from the path's clock, not from its own nets. The nets of the data path gained 0.01 fF
in all (`in_valid[0]`, `net493`, `net857`, `net873`), about 0.01 ps by their drivers. The port budgets follow
`at_mean_arrival port_clk`, and the port clock's tree gained 0.21 fF on `clknet_1_1__leaf_port_clk`, 0.075 fF on
`port_clk` and 0.06 fF on each of several leaves. The back-out therefore charged what the path could not explain to
the port clock tree. The largest shares went to groups 4104 (29 fs, 0.0135 fF on `clknet_leaf_15_port_clk`) and 3777
(28 fs, 0.264 fF on `clknet_1_1__leaf_port_clk`). From `round1/charges.tsv`:

    scene       check  fall_ps  through              net                        gain_ff  group  coupling_ff  share_ps
    func/fast   setup  0.1210   path and clock tree  clknet_1_1__leaf_port_clk  0.21275  3777   0.26404      0.0282
    func/fast   setup  0.1210   path and clock tree  clknet_leaf_15_port_clk    0.05981  4104   0.01350      0.0291
    func/fast   setup  0.1210   path and clock tree  net857                     0.00493  near   -            -

Round 2 fell by 0.8 fs, which still crosses a 1 fs step. The gain left on the port clock tree lay mostly on nets
coupled to no group, so the extraction could not cover the need, and the estimate's rules took the rest. Round 3 had
0.0036 fF left on three clock nets with no group coupled and none within 1 um, so nothing was charged.

## Earlier runs

| run | commit | what it showed | fix |
|---|---|---|---|
| 1 | 4a8582a | each round charged every clock net that gained; at OpenRCX's 0.1 fF threshold the groups' coupling came to 10.3 fF, and with every pair kept to 17.5 fF on the same copy; round 1 failed by 121 fs and rounds 2 and 3 by 112 fs | every coupling pair kept, the clock nets of the path's own tree charged, uncoupled gains split by nearness, charged nets locked (f0995ed) |
| 2 | f0995ed | round 1 blamed the 0.12 ps fall on 0.01 fF of the path's own nets; round 3 failed on a 1 fs step that no endpoint carried | path charged up to its own delay, the rest to its clock tree; endpoints found by the rounded comparison (52c77f8) |
| 3 | 52c77f8 | same figures as run 4; the back-out column held 73 s of refill | refill timed apart (bbcb178) |

In runs 1 and 2 the refill kept bringing back groups on the clock nets charged a round before, because only the
failing paths' nets were locked. The charged nets are now locked as well. Run 1 also showed the refill returning a
candidate that was already in the set (171 groups, 165 distinct ids in round 3); verification now drops repeats.

## Size of the scratch extraction at full size

OpenRCX on the earlier full-size start (45,532 cells, 67.6 MB of SPEF) took 16.8 s with the verification's settings
and 19.1 s with every coupling pair kept (77.5 MB, 7 s to write), at 0.3 GB, in one thread. Reading and writing that
database in `openroad -python` took 2.0 s, reading its SPEF for the coupling table 3.7 s and for the net totals 1.0 s.
With a few hundred groups the scratch extraction should come to well under a minute in one thread, beside a round
whose timing took about 5 minutes. This is an estimate from these parts: no full-size run of the back-out was made.

## Not checked

signoff did not judge the trial's result, and the rule check's outcome was not read. The full-size back-out was not
run. The fallback rule in the trial script is the script's own and stands in for the one the pipeline will compute.
