# Pin-access rule on the reduced packet buffer

Measured on the reduced block of the second start (sha256 7db3f705…), before the RTL mends (runs/second_start).

The judged full-size tool result failed signoff's placement check: check_placement's blocked-layers test flagged 272
cells beside the tool's M3 landing pads. The test marks the placement sites under every special wire on M2 or M3 that
is narrower than it is tall (via metal and DRCFILL patches are skipped) and fails each cell that uses a marked layer.
A cell uses level L and L + 1 for each pin on a signal net that lies on M1 to M3, so an 18 by 37 nm M3 pad across a
row edge fails every cell with M2 pins (DFFASRHQNx1 above all) that it overlaps by a positive area. jessamine.pin_access
states the rule, and legality now refuses such wires under the cause pin-access.

## Agreement with check_placement

| database | check_placement | jessamine.pin_access | same cells |
|---|---|---|---|
| judged full-size tool result | 272 | 272 | yes |
| earlier reduced tool result | 25 | 25 | yes |
| gcd fixture with four planted pieces (tests/odb/test_pin_access_fixture.py) | 2 | 2 | yes |

## Runs on the reduced start

`bin/jessamine -v augment` ran on the reduced start (the 110 um die built with the 800 ps port clock) with a copy of
designs/packet_buffer/jessamine_reduced.toml that points at the build folder and sets run.jobs = 3. Each database was
then judged by `signoff run signoff/packet_buffer_reduced.toml -D variant=... --only placement`.

| run | groups shipped | M3 pads written | placement |
|---|---|---|---|
| start | | | pass |
| without the rule (commit d9835a9), 2 batches | 198 | | fail, blocked layers at 25 cells |
| with the rule, 2 batches, verification round 1 (all 200 groups) | | 333 | pass |
| with the rule, 2 batches, shipped | 0 | 0 | pass |
| with the rule, 1 batch | 100 | 111 | pass |

The generator refused 43,608 pad checks for pin access (one landing place can be checked more than once), and made
19,373 candidates against 19,930 without the rule. Worst combined drop in the tool's report: 60.71 mV at the start,
59.27 mV without the rule (2 batches), 60.43 mV with the rule (1 batch).

## What failed

With two batches, the run with the rule shipped nothing. Its chosen set lowered the slow-corner setup WNS by 1 fs
(72.945 to 72.944 ps, path to core.port[0].ingress_fifo.mem[0][21]/D), and three back-out rounds and the cleanup
did not recover it, so the empty set shipped. The pin-access rule changed which candidates were chosen, not the
timing guard, which missed that 1 fs as it did in the full-size trials. The one-batch run shipped every group. The
other signoff checks were not run on these results.
