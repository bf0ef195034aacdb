# Specification tests of the second-release review

These tests are written from the specification and from rows 24 to 28 of the design review table, and each checks
what the documents promise rather than what the code happens to do. They run on hand-made networks, the synthetic
block of `tests/candidates` and stand-in timers, so none needs OpenROAD. `tests/cases/review2/ground_strap.toml` adds a
VSS strap to the row case of `tests/cases/remodel`.

| file | review row | what is checked |
|---|---|---|
| `test_stop_rule.py` | 24 | the near-tie on adjacent tracks, two low batches in a row, a hot spot given up as no gain, batch zero |
| `test_saturated_worst_cell.py` | 25 | the line of the worst unsaturated cell, W's lower bound, a hot spot and reason for every cell above 5% |
| `test_shipped_set_timing.py` | 26 | the set written is a set timed exactly as written, and the report's timing is its own |
| `test_fallback_summed_charge.py` | 27 | the summed charge of the fallback, its landings, and its timing where round 1 fails |
| `test_replay_in_session.py` | 28 | the replay judged in augment's own run, the stage table, the fit report and apply alone |
| `test_batch_model_bar.py` | 23 | the model that ranks each batch, and the updated model that scored it, against a snapshot of the shapes chosen so far, both nets; release 1.0's updates of the same sets lie beyond the bar, so the case tries it |
| `test_fallback_spare.py` | 27 | spare open groups ranked with the chosen ones in the fallback: the empty fallback that a zero-charge spare fills, the geometry, joins, gates and count that keep a spare out, and the note |

`test_a_late_hot_spot_inside_a_window_already_made_in_is_treated_by_the_candidates_made_there` failed on the code it
was written against: selection judged a pool candidate at the worst cell of the hot spot it was made for, so a hot
spot drawn later 6 um from C, inside C's window, saturated with a strap in reach that takes it from 28 to 14 mV.
Each hot spot now judges its candidates at its own worst cell, and the test passes.

## Planted errors

Each test was seen to fail on at least one error below. The errors were written by hand into scratch copies of the
checkout, one at a time, and none is committed. A parametrized test counts each of its cases.

| test | planted error | outcome |
|---|---|---|
| near-tie treated | stop after one batch below the minimum gain | fails: batches `[[1]]`, B untreated |
| hot spot given up counts as no gain | stop test over the cells open before the batch | fails: a third batch is taken |
| batch zero not credited | batch 1 measured from the unedited start | fails: batch 1 starts at 14 mV, not 10 mV |
| batch zero not credited, replay goes on | low-batch count starts at one after a replay | both fail: selection stops after batch 1 |
| cell above the limit is a hot spot | line not capped at the limit | fails: C is not a hot spot at the start |
| line follows the worst unsaturated cell | line drawn over saturated cells too | fails: D is never treated |
| W unfixable with a bound | bound taken with every candidate added | fails: bound 78 mV, not 72 mV |
| lifted cell gets a hot spot | unheld cells above the line not clustered | fails: F has no hot spot or reason |
| set written is a set timed (277 cases) | pruned set shipped untimed | all 277 fail |
| | failed pruned round ships anyway | 48 fail |
| | fallback ships with a flagged group | 53 fail |
| | timing.tsv left at round 1's when the fallback ships | 51 fail |
| pruned fallback timed again | pruned set shipped untimed | fails |
| five groups of 0.75 ps | each group judged alone | fails: all five enter |
| summed charge within a quarter (150 sets) | each group judged alone; hold or setup budget not shared; half or whole budget; landings left out; first refusal ends the draw; budget not checked; empty fallback | every set fails under at least one |
| group enters with its chain | landings left out | fails: group 4 enters alone |
| round 1 fails, fallback ships | hold budget not shared | fails: a clock group passes a quarter of E2's hold budget |
| augment judges on its own snapshot | replay takes a second snapshot, or a second timing context | fails: two calls |
| stage table from the command's start | clock started at set-up, not at the command | fails: input checks at -12 s |
| command hands on its start time | start time not passed to augment | fails |
| list fits the unchanged placement | groups judged in list order, not after their landings | fails: rows skipped |
| lost row takes its dependants | dependants not pruned; conflicting net not named | fails: floating wires, net `-` |
| path without budget | whole group skipped for slack budget | fails |
| apply judges alone | apply takes instance power | fails |
| batch model within 2% | no rebuild after a batch; rebuild from the last batch only; VSS not rebuilt | fails: 2.4% to 44% on VSS |
| updated model within 2% after each batch | selection scores with release 1.0's updates (each via joined to the nearer end of its wire piece) | fails: the updated model lies beyond 2% of the rebuilt one |
| VSS strap plans its written shapes | via metal below and above swapped in the plan | fails |
| spare ignored by `fallback_set` | the spare list dropped | fails: every fallback case with a spare |
| spares ranked after the chosen groups | chosen groups first | fails: the better spare and the summed charge |
| spares taken without the guard | no `reason` call for a spare | fails: three cases |
| geometry left out of `spare_groups` | no check against the chosen groups | fails: the three beside-chosen cases |
| count ignored | no limit | fails: the three count cases |
