import json
import threading
from pathlib import Path
from types import SimpleNamespace

import pytest

from jessamine import report, verify
from jessamine.group_extraction import Cancelled
from jessamine.pipeline import Augment, RuleCheck
from jessamine.verify import Outcome, Round, SceneTiming

PS = 1e-12
SCENES = ["func/slow", "func/fast"]

# The case of the review, at the fast corner: hold WNS 2.0 ps at w/D, e/D at 4.0 ps. Group A lies beside e/D's data
# net and gives it 0.8 ps of hold margin, group B lies by e/D's capture clock and costs it 2.5 ps. C is far from
# both, and D moves nothing.
HOLD_EFFECT_PS = {"A": 0.8, "B": -2.5, "C": 0.0, "D": 0.0}
NUMBERS = {"A": 1, "B": 2, "C": 3, "D": 4}
NAMES = {number: name for name, number in NUMBERS.items()}


def group(name, joins=()):
    return SimpleNamespace(id=NUMBERS[name], joins=tuple(NUMBERS[other] for other in joins))


def timing_of(names):
    e = 4.0 + sum(HOLD_EFFECT_PS[name] for name in names)
    found = {}
    for scene in SCENES:
        hold_e = e if scene.endswith("fast") else 30.0
        hold_wns = min(hold_e, 2.0 if scene.endswith("fast") else 30.0)
        found[scene] = SceneTiming(scene, {"setup_wns": 50 * PS, "setup_tns": 0.0, "hold_wns": hold_wns * PS,
                                           "hold_tns": min(hold_wns, 0.0) * PS},
                                   {"setup": {"e/D": 50 * PS}, "hold": {"e/D": hold_e * PS, "w/D": 2.0 * PS}})
    return found


START = timing_of([])


class Bench:
    """The written copy holds the ids of the groups written; its timing is the case's."""

    def __init__(self, monkeypatch, broken=()):
        self.broken = set(broken)
        self.timed = []
        self.written = []
        monkeypatch.setattr(verify, "time_database", self.time_database)

    def time_database(self, config, database, folder, thresholds=None):
        numbers = json.loads(Path(database).read_text())
        self.timed.append((Path(folder).name, numbers))
        return timing_of([NAMES[number] for number in numbers])

    def write_outputs(self, groups, meta, copy=None):
        folder = self.out
        numbers = [item.id for item in groups]
        self.written.append(numbers)
        (folder / "augmented.odb").write_text(json.dumps(numbers))
        broken = [(index, number, "VDD", "not connected to the grid")
                  for index, number in enumerate(numbers) if NAMES[number] in self.broken]
        return numbers, folder / "augmented.odb", broken


def run(monkeypatch, tmp_path, bench, now=0.0):
    clock = SimpleNamespace(now=0.0)
    config = SimpleNamespace(time_limit_s=1000, round_s=100, finish_s=200, jobs=2)
    augment = Augment(config, tmp_path, clock=lambda: clock.now)
    clock.now = now
    bench.out = tmp_path
    augment.write_outputs = bench.write_outputs

    def rule_check(written, checked, folder, meta, stage):
        raise AssertionError("every group was covered by the check beside round 1")
    augment.rule_check = rule_check
    return augment


def timed_outcome(tmp_path, names, fallback=("C",), fallback_passes=True):
    """Verification as it ends: round 1 timed the named set and passed, the fallback was timed beside it."""
    groups = [group(name) for name in names]
    rows = verify.compare(START, timing_of(names))
    round1 = Round("round1", [item.id for item in groups], [], shipped=True)
    round1.timed(rows)
    rounds = [round1]
    if fallback:
        record = Round("fallback", [NUMBERS[name] for name in fallback], [], cause="fallback")
        record.timed(verify.compare(START, timing_of(fallback)))
        if not fallback_passes:
            record.passed, record.worse = False, ["func/fast hold_wns"]
        rounds.append(record)
    folder = tmp_path / "verify"
    folder.mkdir(parents=True, exist_ok=True)
    verify.write_timing_tsv(folder / "timing.tsv", rows)
    verify.write_rounds(folder / "rounds.tsv", rounds)
    return Outcome(groups, rows, rounds, True, "round1", "round1 passed", [group(name) for name in fallback])


def flagged(*names, covered=("A", "B", "C", "D")):
    return [RuleCheck({NUMBERS[name] for name in covered},
                      [(NUMBERS[name], "M4.S.1", "M4 1.000,2.000") for name in names], seconds=5.0)]


def table(path):
    lines = Path(path).read_text().splitlines()
    header = lines[0].split("\t")
    return [dict(zip(header, line.split("\t"))) for line in lines[1:]]


def assert_timing_is_that_of_the_written_set(tmp_path, bench):
    """timing.tsv gives, in every scene, the figures of the set written to augmented.odb as the timer finds them."""
    written = json.loads((tmp_path / "augmented.odb").read_text())
    truth = verify.compare(START, timing_of([NAMES[number] for number in written]))
    expected = {(row["scene"], row["figure"]): row["edited"] for row in truth}
    for row in table(tmp_path / "verify" / "timing.tsv"):
        for check in ("setup", "hold"):
            if row["check"] != check:
                continue
            assert float(row["wns_after_ps"]) == pytest.approx(expected[(row["scene"], f"{check}_wns")] / PS), row
            assert float(row["tns_after_ps"]) == pytest.approx(expected[(row["scene"], f"{check}_tns")] / PS), row
    assert not any(row["status"] == "worse" for row in table(tmp_path / "verify" / "timing.tsv"))


# the review's case

def test_the_case_holds_the_timed_set_and_fails_without_a():
    assert not any(row["worse"] for row in verify.compare(START, timing_of(["A", "B"])))
    assert [row["figure"] for row in verify.compare(START, timing_of(["B"])) if row["worse"]] == ["hold_wns"]


def test_a_set_pruned_after_its_round_passed_is_timed_again_and_not_shipped_untimed(monkeypatch, tmp_path):
    bench = Bench(monkeypatch)
    augment = run(monkeypatch, tmp_path, bench)
    outcome = timed_outcome(tmp_path, ["A", "B"])
    shipped, rows, _ = augment.ship(outcome, flagged("A"), {}, START)

    assert bench.timed == [("pruned", [NUMBERS["B"]])]
    assert [item.id for item in shipped] == [NUMBERS["C"]] and rows == [NUMBERS["C"]]
    assert outcome.shipped_from == "fallback" and outcome.timed
    assert_timing_is_that_of_the_written_set(tmp_path, bench)

    rounds = {row["round"]: row for row in table(tmp_path / "verify" / "rounds.tsv")}
    assert rounds["pruned"]["passed"] == "no" and rounds["pruned"]["worse"] == "func/fast hold_wns"
    assert rounds["pruned"]["hold_wns_ps"] == "1.500"
    assert [name for name, row in rounds.items() if row["shipped"] == "yes"] == ["fallback"]
    assert any("group 1" in note and "failed its round" in note for note in augment.notes)
    assert (tmp_path / "drc_removed.tsv").read_text().splitlines()[1].startswith("1\t")


def test_a_pruned_set_that_passes_ships_with_its_own_round(monkeypatch, tmp_path):
    bench = Bench(monkeypatch)
    augment = run(monkeypatch, tmp_path, bench)
    outcome = timed_outcome(tmp_path, ["A", "B", "D"])
    shipped, _, _ = augment.ship(outcome, flagged("D"), {}, START)

    assert bench.timed == [("pruned", [NUMBERS["A"], NUMBERS["B"]])]
    assert [item.id for item in shipped] == [NUMBERS["A"], NUMBERS["B"]]
    assert outcome.shipped_from == "pruned" and outcome.timed
    assert_timing_is_that_of_the_written_set(tmp_path, bench)
    rounds = {row["round"]: row for row in table(tmp_path / "verify" / "rounds.tsv")}
    assert rounds["pruned"]["shipped"] == "yes" and rounds["round1"]["shipped"] == "no"
    assert (tmp_path / "verify" / "pruned" / "timing.tsv").is_file()


def test_a_group_cut_off_by_the_connectivity_test_is_timed_out_too(monkeypatch, tmp_path):
    bench = Bench(monkeypatch, broken=["A"])
    augment = run(monkeypatch, tmp_path, bench)
    # D lands on A's metal, so it goes with A
    outcome = timed_outcome(tmp_path, ["A", "B"])
    outcome.groups.append(group("D", joins=["A"]))
    shipped, _, _ = augment.ship(outcome, flagged(), {}, START)

    assert bench.written[0] == [1, 2, 4] and bench.written[1] == [2]
    assert bench.timed == [("pruned", [NUMBERS["B"]])]
    assert [item.id for item in shipped] == [NUMBERS["C"]] and outcome.shipped_from == "fallback"
    assert_timing_is_that_of_the_written_set(tmp_path, bench)
    removed = table(tmp_path / "connectivity_removed.tsv")
    assert [row["group"] for row in removed] == ["1"]


def test_with_no_room_for_a_round_the_last_set_timed_as_it_ships_is_written(monkeypatch, tmp_path):
    bench = Bench(monkeypatch)
    # the latest start of a round is 1000 - 200 - 100 s
    augment = run(monkeypatch, tmp_path, bench, now=750.0)
    outcome = timed_outcome(tmp_path, ["A", "B"])
    shipped, _, _ = augment.ship(outcome, flagged("A"), {}, START)

    assert bench.timed == []
    assert [item.id for item in shipped] == [NUMBERS["C"]] and outcome.shipped_from == "fallback"
    assert_timing_is_that_of_the_written_set(tmp_path, bench)
    assert any("no room for a round" in note for note in augment.notes)


def test_with_no_passing_fallback_the_empty_set_is_written(monkeypatch, tmp_path):
    bench = Bench(monkeypatch)
    augment = run(monkeypatch, tmp_path, bench, now=750.0)
    outcome = timed_outcome(tmp_path, ["A", "B"], fallback_passes=False)
    shipped, rows, _ = augment.ship(outcome, flagged("A"), {}, START)

    assert shipped == [] and rows == [] and outcome.shipped_from == "empty" and not outcome.timed
    assert_timing_is_that_of_the_written_set(tmp_path, bench)
    rounds = {row["round"]: row for row in table(tmp_path / "verify" / "rounds.tsv")}
    assert rounds["empty"]["shipped"] == "yes" and rounds["fallback"]["shipped"] == "no"


def test_a_fallback_that_the_rule_check_touched_is_not_the_set_timed(monkeypatch, tmp_path):
    bench = Bench(monkeypatch)
    augment = run(monkeypatch, tmp_path, bench)
    outcome = timed_outcome(tmp_path, ["A", "B"])
    shipped, _, _ = augment.ship(outcome, flagged("A", "C"), {}, START)

    assert bench.timed == [("pruned", [NUMBERS["B"]])]
    assert shipped == [] and outcome.shipped_from == "empty"
    assert_timing_is_that_of_the_written_set(tmp_path, bench)
    assert any("the fallback was not shipped" in note for note in augment.notes)


def test_a_set_that_loses_nothing_ships_as_timed_and_stops_the_fallback(monkeypatch, tmp_path):
    bench = Bench(monkeypatch)
    augment = run(monkeypatch, tmp_path, bench)
    outcome = timed_outcome(tmp_path, ["A", "B"])
    finished = []
    outcome.pending = SimpleNamespace(finish=lambda timeout=None, reason="": finished.append((timeout, reason)))
    shipped, _, _ = augment.ship(outcome, flagged(), {}, START)

    assert bench.timed == [] and [item.id for item in shipped] == [1, 2] and outcome.shipped_from == "round1"
    assert finished == [(0.0, "stopped: the set that ships was timed as it ships")]
    assert_timing_is_that_of_the_written_set(tmp_path, bench)


# the report

def test_the_report_names_the_round_that_timed_the_shipped_set():
    summary = report.Summary(design="top", volts=0.7, limit_pct=5.0, threshold_pct=3.0,
                             before=report.DropFigures(0.01, 0.01, 0.02, 0, 1),
                             timing=[{"scene": "func/fast", "hold_wns": (2 * PS, 2 * PS)}], timed_by="pruned")
    text = report.report_text(summary)
    assert "Timing (ps) of the shipped set, as timed in verification round pruned" in text
    summary.timed_by = "empty"
    assert "nothing shipped, so the after figures are the start's" in report.report_text(summary)


def test_the_report_gives_the_fallback_and_its_timing():
    record = Round("fallback", [3], [], cause="fallback")
    record.timed(verify.compare(START, timing_of(["C"])))
    fallback = SimpleNamespace(groups=[group("C")], chosen=2, note=lambda: "fallback set: 1 of 2 chosen groups")
    figures = report.FallbackFigures.of(fallback, record)
    lines = report.fallback_lines(figures)
    assert lines[0] == "Fallback set: 1 of 2 chosen groups. Timed beside round 1, it passed:"
    assert any(line.startswith("func/fast") and "2.0" in line for line in lines)

    record = Round("fallback", [3], [], cause="not timed (stopped: the set that ships was timed as it ships)")
    lines = report.fallback_lines(report.FallbackFigures.of(fallback, record))
    assert lines == ["Fallback set: 1 of 2 chosen groups. It was not timed (stopped: the set that ships was timed "
                     "as it ships)."]

    every = SimpleNamespace(groups=[group("C")], chosen=1, note=lambda: "fallback set: 1 of 1 chosen groups")
    lines = report.fallback_lines(report.FallbackFigures.of(every, None))
    assert lines == ["Fallback set: 1 of 1 chosen groups. It holds every chosen group, so round 1 timed it."]


# the fallback's timing after a round passed

class SlowFallback:
    """round1 is timed at once; the fallback waits until released."""

    def __init__(self, monkeypatch):
        self.release = threading.Event()
        self.written = {}
        monkeypatch.setattr(verify, "time_database", self.time_database)

    def write_copy(self, groups, folder):
        Path(folder).mkdir(parents=True, exist_ok=True)
        database = Path(folder) / "edited.odb"
        self.written[str(database)] = [NAMES[item.id] for item in groups]
        return database

    def time_database(self, config, database, folder, thresholds=None):
        # as the timer's processes do, the wait ends early once the job is stopped
        cancel = verify._slots.cancel if verify._slots is not None else None
        if Path(folder).name == "fallback":
            for _ in range(1000):
                if self.release.wait(timeout=0.01):
                    break
                if cancel is not None and cancel.is_set():
                    raise Cancelled()
            else:
                raise AssertionError("the fallback was neither released nor stopped")
        return timing_of(self.written[str(database)])


def pending_run(monkeypatch, tmp_path):
    bench = SlowFallback(monkeypatch)
    config = SimpleNamespace(rounds=2, guard_ps=2.0, derate=0.05, jobs=2)
    context = SimpleNamespace(nets=[], net_is_clock=[])
    outcome = verify.verify_and_back_out(config, context, [group("A"), group("B")], bench.write_copy,
                                         tmp_path / "verify", start=START, fallback=[group("C")],
                                         couplings=lambda *args: None, keep_fallback=True)
    return bench, outcome


def test_a_round_that_passes_leaves_the_fallback_timing_for_the_shipping_step(monkeypatch, tmp_path):
    bench, outcome = pending_run(monkeypatch, tmp_path)
    assert outcome.shipped_from == "round1" and outcome.pending is not None
    assert outcome.fallback_record() is None

    bench.release.set()
    record = outcome.pending.finish(timeout=10)
    assert record is outcome.fallback_record() and record.passed and record.rows
    assert [entry.name for entry in outcome.rounds] == ["round1", "fallback"]
    assert verify._slots is None


def test_a_fallback_still_timed_when_it_is_not_needed_is_stopped_and_recorded(monkeypatch, tmp_path):
    bench, outcome = pending_run(monkeypatch, tmp_path)
    record = outcome.pending.finish(timeout=0.0, reason="stopped: the set that ships was timed as it ships")
    bench.release.set()
    assert not record.passed and record.cause == "not timed (stopped: the set that ships was timed as it ships)"
    verify.write_rounds(tmp_path / "rounds.tsv", outcome.rounds)
    rows = {row["round"]: row for row in table(tmp_path / "rounds.tsv")}
    assert rows["fallback"]["setup_wns_ps"] == "-" and rows["fallback"]["passed"] == "no"
