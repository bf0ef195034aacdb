import itertools
import json
from pathlib import Path
from types import SimpleNamespace

import pytest

from jessamine import verify
from jessamine.pipeline import Augment, RuleCheck
from jessamine.verify import Outcome, Round, SceneTiming

PS = 1e-12
SCENES = ["func/slow", "func/fast", "bypass/fast"]

# Hold slack of endpoint e/D at the fast corner of mode func, start 4.0 ps against a hold WNS of 2.0 ps at w/D.
# Group A beside e/D's data net gives 0.8 ps of margin, B by its capture clock costs 2.5 ps, D costs 0.3 ps, C and
# E move nothing, and E lands on A's metal. In mode bypass the hold-worst endpoint g/D gains a margin of its own
# from each group, so that every set has its own hold WNS there.
EFFECT_PS = {1: 0.8, 2: -2.5, 3: 0.0, 4: -0.3, 5: 0.0}
MARGIN_PS = {1: 0.01, 2: 0.02, 3: 0.04, 4: 0.08, 5: 0.16}
JOINS = {5: (1,)}
ROUND1 = (1, 2, 4, 5)


def group(number):
    return SimpleNamespace(id=number, joins=JOINS.get(number, ()))


def timing_of(numbers):
    hold = {"func/slow": {"e/D": 30.0, "w/D": 30.0, "g/D": 30.0},
            "func/fast": {"e/D": 4.0 + sum(EFFECT_PS[number] for number in numbers), "w/D": 2.0, "g/D": 30.0},
            "bypass/fast": {"e/D": 30.0, "w/D": 30.0, "g/D": 5.0 + sum(MARGIN_PS[number] for number in numbers)}}
    found = {}
    for scene in SCENES:
        wns = min(hold[scene].values())
        found[scene] = SceneTiming(scene, {"setup_wns": 50 * PS, "setup_tns": 0.0, "hold_wns": wns * PS,
                                           "hold_tns": min(wns, 0.0) * PS},
                                   {"setup": {"e/D": 50 * PS},
                                    "hold": {name: slack * PS for name, slack in hold[scene].items()}})
    return found


START = timing_of(())


def passes(numbers):
    return not any(row["worse"] for row in verify.compare(START, timing_of(numbers)))


def closure(numbers):
    """The set reduced until every group that it keeps keeps the metal that it lands on."""
    kept = set(numbers)
    while True:
        lost = {number for number in kept if not set(JOINS.get(number, ())) <= kept}
        if not lost:
            return kept
        kept -= lost


class Bench:
    """The written copy is a JSON list of the group ids written, and its timing is the table above. Every set timed
    is logged with its verdict, those timed during verification included."""

    def __init__(self, monkeypatch, out, broken):
        self.out = out
        self.broken = set(broken)
        self.timed = {}
        monkeypatch.setattr(verify, "time_database", self.time_database)

    def time_database(self, config, database, folder, thresholds=None):
        numbers = tuple(sorted(json.loads(Path(database).read_text())))
        self.timed[numbers] = passes(numbers)
        return timing_of(numbers)

    def write_outputs(self, groups, meta, copy=None):
        numbers = [item.id for item in groups]
        (self.out / "augmented.odb").write_text(json.dumps(numbers))
        broken = [(index, number, "VDD", "not connected") for index, number in enumerate(numbers)
                  if number in self.broken]
        return numbers, self.out / "augmented.odb", broken


def verified(bench, folder, fallback, fallback_passes):
    """Verification as it ends: round 1 timed ROUND1 and passed, the fallback was timed beside it."""
    rows = verify.compare(START, timing_of(ROUND1))
    first = Round("round1", list(ROUND1), [], shipped=True)
    first.timed(rows)
    bench.timed[tuple(sorted(ROUND1))] = first.passed
    record = Round("fallback", list(fallback), [], cause="fallback")
    record.timed(verify.compare(START, timing_of(fallback)))
    if not fallback_passes:
        record.passed, record.worse = False, ["func/fast hold_wns"]
    bench.timed[tuple(sorted(fallback))] = record.passed
    (folder / "verify").mkdir(parents=True, exist_ok=True)
    verify.write_timing_tsv(folder / "verify" / "timing.tsv", rows)
    verify.write_rounds(folder / "verify" / "rounds.tsv", [first, record])
    return Outcome([group(number) for number in ROUND1], rows, [first, record], True, "round1", "round1 passed",
                   [group(number) for number in fallback])


def expected(flagged, broken, fallback, fallback_passes, room):
    """The set that the specification ships, from its shipping rule."""
    kept = closure(set(ROUND1) - set(flagged))
    while kept & set(broken):
        kept = closure(kept - set(broken))
    if kept == set(ROUND1):
        return kept
    if room and passes(kept):
        return kept
    whole = not (set(fallback) & (set(flagged) | set(broken)))
    if fallback_passes and set(fallback) != set(ROUND1) and whole:
        return set(fallback)
    return set()


def table(path):
    lines = Path(path).read_text().splitlines()
    header = lines[0].split("\t")
    return [dict(zip(header, line.split("\t"))) for line in lines[1:]]


FLAGGED = [combination for size in range(5) for combination in itertools.combinations((1, 2, 3, 4), size)]
# every case in which the rule check or the connectivity test takes a group out of round 1's set
CASES = [(flagged, broken, fallback, fallback_passes, room)
         for flagged in FLAGGED for broken in ((), (1,), (4,))
         for fallback, fallback_passes in (((3,), True), ((3,), False), ((4,), True))
         for room in (True, False) if set(ROUND1) & (set(flagged) | set(broken))]


def case_name(case):
    flagged, broken, fallback, fallback_passes, room = case
    words = ["flagged-" + ("".join(map(str, flagged)) or "none"), "broken-" + ("".join(map(str, broken)) or "none"),
             "fallback-" + "".join(map(str, fallback)) + ("-passed" if fallback_passes else "-failed"),
             "room" if room else "no-room"]
    return "_".join(words)


def ship(monkeypatch, tmp_path, flagged, broken, fallback, fallback_passes, room):
    bench = Bench(monkeypatch, tmp_path, broken)
    now = SimpleNamespace(value=0.0)
    augment = Augment(SimpleNamespace(time_limit_s=1000, round_s=100, finish_s=200, jobs=2), tmp_path,
                      clock=lambda: now.value)
    # the latest start of a round is 1000 - 200 - 100 s after the command began
    now.value = 0.0 if room else 750.0
    augment.write_outputs = bench.write_outputs
    augment.rule_check = lambda *arguments: pytest.fail("every group was covered by the check beside round 1")
    outcome = verified(bench, tmp_path, fallback, fallback_passes)
    checks = [RuleCheck(set(ROUND1) | {3}, [(number, "M4.S.1", "M4 1.000,2.000") for number in flagged], 5.0)]
    shipped, _, _ = augment.ship(outcome, checks, {}, START)
    return bench, outcome, shipped


@pytest.mark.parametrize("flagged, broken, fallback, fallback_passes, room", CASES, ids=map(case_name, CASES))
def test_the_set_written_is_a_set_timed_exactly_as_it_ships(monkeypatch, tmp_path, flagged, broken, fallback,
                                                            fallback_passes, room):
    bench, outcome, shipped = ship(monkeypatch, tmp_path, flagged, broken, fallback, fallback_passes, room)
    written = set(json.loads((tmp_path / "augmented.odb").read_text()))

    assert written == {item.id for item in shipped} == {item.id for item in outcome.groups}
    assert written == expected(flagged, broken, fallback, fallback_passes, room)
    assert not written & (set(flagged) | set(broken))
    assert written == closure(written)
    if written:
        assert bench.timed.get(tuple(sorted(written))) is True

    # the report's timing is the shipped set's, in every scene and figure
    truth = {(row["scene"], row["figure"]): row["edited"] for row in verify.compare(START, timing_of(written))}
    assert {(row["scene"], row["figure"]): row["edited"] for row in outcome.rows} == truth
    rows = table(tmp_path / "verify" / "timing.tsv")
    assert {row["scene"] for row in rows} == set(SCENES)
    for row in rows:
        check = row["check"]
        assert float(row["wns_after_ps"]) == pytest.approx(truth[(row["scene"], f"{check}_wns")] / PS, abs=5e-4)
        assert float(row["tns_after_ps"]) == pytest.approx(truth[(row["scene"], f"{check}_tns")] / PS, abs=5e-4)
        assert row["status"] == "held"

    rounds = table(tmp_path / "verify" / "rounds.tsv")
    marked = [row for row in rounds if row["shipped"] == "yes"]
    assert [row["round"] for row in marked] == [outcome.shipped_from]
    assert marked[0]["passed"] == "yes"
    if written:
        lowest = min(truth[(scene, "hold_wns")] for scene in SCENES)
        assert float(marked[0]["hold_wns_ps"]) == pytest.approx(lowest / PS, abs=5e-4)
        assert int(marked[0]["groups"]) == len(written)


def test_a_pruned_fallback_is_timed_again_before_it_ships(monkeypatch, tmp_path):
    # round 1 failed and the fallback (C, D) shipped from verification, then the rule check flags D
    bench = Bench(monkeypatch, tmp_path, ())
    augment = Augment(SimpleNamespace(time_limit_s=1000, round_s=100, finish_s=200, jobs=2), tmp_path,
                      clock=lambda: 0.0)
    augment.write_outputs = bench.write_outputs
    first = Round("round1", list(ROUND1) + [3], [])
    first.timed(verify.compare(START, timing_of((2,))))
    record = Round("fallback", [3, 4], [], cause="fallback", shipped=True)
    rows = verify.compare(START, timing_of((3, 4)))
    record.timed(rows)
    (tmp_path / "verify").mkdir()
    verify.write_timing_tsv(tmp_path / "verify" / "timing.tsv", rows)
    outcome = Outcome([group(3), group(4)], rows, [first, record], True, "fallback", "round 1 failed",
                      [group(3), group(4)])
    checks = [RuleCheck({1, 2, 3, 4, 5}, [(4, "M5.AUX.1", "M5 1.000,2.000")], 5.0)]
    shipped, _, _ = augment.ship(outcome, checks, {}, START)

    assert [item.id for item in shipped] == [3]
    assert bench.timed == {(3,): True}
    assert outcome.shipped_from == "pruned"
    assert json.loads((tmp_path / "augmented.odb").read_text()) == [3]
    assert [row["round"] for row in table(tmp_path / "verify" / "rounds.tsv") if row["shipped"] == "yes"] == ["pruned"]
