# Groups extracted alone in the back-out

Measured on the gcd fixture, the second start of the packet buffer (sha256 ba0bc74f…) and its reduced block (sha256 7db3f705…), before the RTL mends (runs/second_start).

The per-group case on the gcd fixture showed the split by coupling ranking two groups the wrong way round on net
`_172_`. The cause lies in OpenRCX. A pair of signal wires on different layers is computed from one side only, and the
lower wire's own ground and lateral capacitance do not change. Supply metal above the wire is seen from the wire's
side, where it adds ground capacitance and raises the lateral coupling to its neighbours. Extracted with the
verification's settings (differences against the start, fF):

| copy | `_172_` ground | `_172_` coupling to other nets | coupling to the group | net gain |
|---|---|---|---|---|
| M4 strap alone, supply metal | +0.0610 | +0.0290 | - | 0.0900 |
| M3 pad alone, supply metal | +0.0423 | 0 | - | 0.0423 |
| scratch copy, strap as a signal net | 0 | 0 | 0.0291 | 0.0291 |
| scratch copy, pad as a signal net | -0.0195 | 0 | 0.0619 | 0.0423 |

`-cc_model 20`, `-context_depth 10`, both together and `-skip_over_cell` gave the same figures to the last digit.
`-version 2.0` crashed with the kit's rules. No setting was found that makes the scratch copy give the supply figure.

The back-out now extracts the top groups of each failing endpoint alone, as supply metal, and charges each its own
gain. On the gcd fixture the two copies (taken from the edited copy, against the start's SPEF) took 1.4 s and gave
0.0900 and 0.0423 fF, equal to copies written from the start by the shape writer. The split by these gains charges
the strap 0.0900 fF and the pad 0.0423 fF of the 0.1323 fF that the net gained.

## Reduced packet buffer

The trial of the earlier back-out record was repeated at commit 93f34a9 (the second run with the trial script's
`--split-only` option added) with `jobs = 3` and a copy of the block's constraints with the 800 ps port clock that the
start was built with, once as it stands and once with no group extracted alone (`--split-only`). Both selected the same
155 groups (model 60.71 to 39.68 mV). This start's func/fast setup WNS is 260.116 ps.

    python3 flow/backout_trial.py build/trial/guard_negative.toml --out build/trial/run5
    python3 flow/backout_trial.py build/trial/guard_negative.toml --out build/trial/run6_split --split-only

| set | groups, alone / split | func/fast setup WNS, ps | removed after it | extracted alone | alone s |
|---|---|---|---|---|---|
| round1 | 155 / 155 | 259.9583 / 259.9583 | 42 / 48 | 6 of 6 | 16.7 |
| fallback | 97 / 97 | 260.1128 / 260.1128 | | | |
| round2 | 155 / 155 | 260.1121 / 260.1121 | 29 / 23 | 4 of 4 | 10.8 |
| round3 | 129 / 133 | 260.1119 / 260.1119 | | 2 of 2 | 5.5 |
| cleanup | 83 / 88 | 260.1117 / 260.1117 | | | |

Both runs shipped the empty set. Every set after round 1 fell 4 fs or less on the port clock tree's leaves, on nets
that no group couples to in the scratch copy and none lies within 1 um of. The groups chosen for extraction alone
are those that the split charges, so they cannot reach these nets. In round 2 two of the four groups extracted alone
gained none of the charged nets and lost their split charges. Round 1 took out six fewer groups than the split did.
The copies ran three at a time after the round's timing, 2 to 3 s each to write and 2 s to extract.

## Full size

A copy of the full-size start takes about 2 s to write, 17 s to extract in one thread and 1 s to read, so 20 s. Six
copies with `jobs = 3` come to about 40 s for each failing round, beside a round whose timing takes about 5 minutes.
This is an estimate from the parts measured for the earlier record: the full-size back-out was not run.

## Not checked

signoff did not judge either trial's result. The time limit of 180 s on the copies was not reached. Groups that gain
a net without coupling to it in the scratch copy are still found only by nearness.
