# A set pruned after its round, on the reduced packet buffer

Measured on the reduced block of the second start (sha256 7db3f705…), before the RTL mends (runs/second_start).

Release 1.0 shipped the set that the rule check and the connectivity test left without timing it again, and
reported the figures of the round that had timed the whole set. These runs check the round that now times a pruned
set, and that the report's timing is signoff's on what ships. The rule check of the reduced block flags nothing in
its own run, so `flow/pruned_trial.py` adds one marker to the check of round 1's set: on the group with the most
estimated coupling to the data net with the least hold slack that any chosen group lies beside. After the run,
signoff's slack check judges `augmented.odb` in a fresh process, `flow/scene_tns.py` gives each scene's TNS from its
sessions, and every figure of `verify/timing.tsv` is compared with signoff's to 1 fs.

    python3 flow/pruned_trial.py designs/packet_buffer/jessamine_reduced.toml \
        --signoff signoff/packet_buffer_reduced.toml --out build/pruned_trial2 --jobs 2 --no-written-check

Both runs used `jobs = 2` on a machine whose load average stood between 8 and 14 on 15 cores. The first ran at
commit ad0ba82 (with the trial script as committed in 7c8aa0f) with the written-copy check on, the second at 7c8aa0f
with it off, so that the pruned set itself ships.

## Runs

Selection took 13 groups in one batch. The marker fell on group 1831, an M5 strap beside
`core.bank[0].row[4]`, whose hold slack of 7.943 ps is the fast corner's hold WNS. The real rule check flagged none
of the 13. The fallback held all 13 groups within a quarter of every endpoint's budget (the nearest endpoint took
12.485 ps of setup charge against 60.274 ps), so it was not timed apart from round 1 and could not stand in for the
pruned set.

| set | groups | fast hold WNS (both modes) | passed | shipped |
|---|---|---|---|---|
| start | | 7.943 ps | | |
| round1 | 13 | 7.966 ps | yes | no |
| pruned (round1 less group 1831) | 12 | 7.961 ps | yes | yes (second run) |
| written (first run, group 715 left out too) | 11 | 7.958 ps | yes | yes (first run) |

Removing group 1831 took 5 fs of hold margin from the WNS endpoint, the case of the design review's row 26 in
small. Release 1.0 would have reported 7.966 ps for a database that reads 7.961 ps. The setup figures (88.498 ps
slow, 258.269 ps fast) and every TNS (0) did not move.

## Signoff on the shipped set

In both runs all 24 figures of `verify/timing.tsv` (setup and hold WNS and TNS, func and bypass, slow, typical and
fast) equal signoff's on `augmented.odb` to 1 fs (`compared.tsv`):

```
func/fast	hold_wns	7.961	7.961	yes
bypass/fast	hold_wns	7.961	7.961	yes
func/slow	setup_wns	88.498	88.498	yes
```

The augment runs took 555 s and 370 s, and the trials 11.7 and 8.7 minutes with signoff.

## Not checked

The marker stands in for a real rule-check result, and no real marker was seen on this start. The branch in which
the pruned set fails its round, or finds no room for one, and the fallback or the empty set ships was run only in
unit tests (`tests/unit/test_review_shipped_timing.py`), not on the block. The fallback was never timed apart from
round 1 here, and no run was made at full size.
