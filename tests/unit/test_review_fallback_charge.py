import threading
from pathlib import Path
from types import SimpleNamespace

import pytest

from jessamine import critical, verify
from jessamine.timing import TimingGuard, assemble
from jessamine.verify import SceneTiming

PS = 1e-12
SCENES = ["func/slow", "func/fast"]
NETS = ["clk", "clk2", "d", "w"]
OHMS = 1000.0
DERATE = 0.05
# extraction reads this much more than the estimate
MEASURED = 1.33


def context(hold_e=100.0):
    """Endpoint e/D at 14 ps of setup slack behind data net d, and w/D at 10 ps, which sets the WNS. With no guard
    band, e/D has 4.0 ps of setup budget in each scene. clk captures e/D, clk2 captures w/D, and e/D's hold slack
    is hold_e ps against a hold WNS of 10 ps."""
    tables = []
    for _ in SCENES:
        rows = [["net", "clk", "inf", "inf", repr(OHMS), "1"], ["net", "clk2", "inf", "inf", repr(OHMS), "1"],
                ["net", "d", repr(14 * PS), repr(hold_e * PS), repr(OHMS), "0"],
                ["net", "w", repr(10 * PS), repr(10 * PS), repr(OHMS), "0"],
                ["check", "clk", "e/D"], ["check", "clk2", "w/D"],
                ["end", "setup", "e/D", repr(14 * PS), "d"], ["end", "hold", "e/D", repr(hold_e * PS), "d"],
                ["end", "setup", "w/D", repr(10 * PS), "w"], ["end", "hold", "w/D", repr(10 * PS), "w"],
                ["figure", "setup", repr(10 * PS), "0.0"], ["figure", "hold", repr(10 * PS), "0.0"], ["done"]]
        tables.append(rows)
    return assemble(SCENES, tables, nets=NETS)


def farads(picoseconds):
    """Coupling whose estimated delay on a net of OHMS driver resistance is the given figure."""
    return picoseconds * PS / (OHMS * (1 + DERATE))


def group(number, estimate_ps, net="d", joins=()):
    return SimpleNamespace(id=number, couplings=[(NETS.index(net), 1000, 24, "parallel", farads(estimate_ps))],
                           joins=tuple(joins), estimate_ps=estimate_ps, net=net)


def shared(hold_e=100.0):
    return critical.SharedGuard(context(hold_e), 0.0, DERATE)


def ids(groups):
    return [item.id for item in groups]


# the case of the review: five groups of 0.75 ps on e/D, 4.0 ps of budget

FIVE = [group(number, 0.75) for number in range(1, 6)]
GAINS = {1: 5e-4, 2: 4e-4, 3: 3e-4, 4: 2e-4, 5: 1e-4}


def test_each_of_the_five_is_charged_0_75_ps_on_an_endpoint_with_4_ps_of_budget():
    guard = TimingGuard(context(), 0.0, DERATE)
    endpoint = context().endpoints.index("e/D")
    assert guard.setup_budget[endpoint] == pytest.approx([4 * PS] * 2, abs=1e-18)
    for item in FIVE:
        charge = guard.charge(item)
        assert list(charge.setup_endpoints) == [endpoint]
        assert charge.setup_delay[0] == pytest.approx([0.75 * PS] * 2, abs=1e-18)


def test_the_summed_charge_admits_one_group_of_the_five():
    found = critical.fallback_set(FIVE, shared(), GAINS)
    assert ids(found.groups) == [1]
    assert found.refused == [2, 3, 4, 5]
    assert found.fullest.endpoint == "e/D" and found.fullest.check == "setup"
    assert found.fullest.charge_s == pytest.approx(0.75 * PS, abs=1e-18)
    assert found.fullest.allowed_s == pytest.approx(1.0 * PS, abs=1e-18)
    assert "1 of 5 chosen groups" in found.note()


def test_each_group_alone_is_under_a_quarter_of_the_budget():
    # the rule of one group at a time keeps all five
    for item in FIVE:
        assert ids(critical.fallback_set([item], shared(), GAINS).groups) == [item.id]


class Bench:
    """Extraction and timing stood in for: each group moves e/D's setup slack by MEASURED times its estimate."""

    def __init__(self, monkeypatch, groups):
        self.estimates = {item.id: item.estimate_ps for item in groups}
        self.written = {}
        self.timed = {}
        self.lock = threading.Lock()
        monkeypatch.setattr(verify, "time_database", self.time_database)

    def write_copy(self, groups, folder):
        Path(folder).mkdir(parents=True, exist_ok=True)
        database = Path(folder) / "edited.odb"
        self.written[str(database)] = ids(groups)
        return database

    def slack(self, numbers):
        return (14 - MEASURED * sum(self.estimates[number] for number in numbers)) * PS

    def time_database(self, config, database, folder, thresholds=None):
        numbers = self.written[str(database)]
        with self.lock:
            self.timed[Path(folder).name] = numbers
        e = self.slack(numbers)
        wns = min(e, 10 * PS)
        paths = {"setup": {"e/D": {"data": ["d"], "launch": ["clk"], "capture": []}} if e < 10 * PS else {},
                 "hold": {}}
        return {scene: SceneTiming(scene, {"setup_wns": wns, "setup_tns": min(e, 0.0), "hold_wns": 10 * PS,
                                           "hold_tns": 0.0},
                                   {"setup": {"e/D": e, "w/D": 10 * PS}, "hold": {"e/D": 100 * PS, "w/D": 10 * PS}},
                                   paths)
                for scene in SCENES}


def start():
    return {scene: SceneTiming(scene, {"setup_wns": 10 * PS, "setup_tns": 0.0, "hold_wns": 10 * PS, "hold_tns": 0.0},
                               {"setup": {"e/D": 14 * PS, "w/D": 10 * PS}, "hold": {"e/D": 100 * PS, "w/D": 10 * PS}})
            for scene in SCENES}


def no_extraction(*args, **kwargs):
    raise RuntimeError("no per-group extraction in this case")


def verification(monkeypatch, tmp_path, chosen, fallback):
    bench = Bench(monkeypatch, chosen)
    config = SimpleNamespace(rounds=1, guard_ps=0.0, derate=DERATE, jobs=2)
    outcome = verify.verify_and_back_out(config, context(), chosen, bench.write_copy, tmp_path, start=start(),
                                         fallback=fallback, couplings=no_extraction)
    return bench, outcome


def test_round_one_fails_at_e_and_the_fallback_passes_and_ships(monkeypatch, tmp_path):
    fallback = critical.fallback_set(FIVE, shared(), GAINS).groups
    bench, outcome = verification(monkeypatch, tmp_path, FIVE, fallback)
    assert bench.timed["round1"] == [1, 2, 3, 4, 5] and bench.slack(bench.timed["round1"]) < 10 * PS
    assert bench.timed["fallback"] == [1]
    # one group measured at 1.0 ps stays inside the budget
    assert bench.slack([1]) == pytest.approx(13.0025 * PS, abs=1e-18)
    assert outcome.shipped_from == "fallback" and ids(outcome.groups) == [1] and outcome.timed
    assert not any(row["worse"] for row in outcome.rows)

    lines = (tmp_path / "rounds.tsv").read_text().splitlines()
    header = lines[0].split("\t")
    rows = {line.split("\t")[0]: dict(zip(header, line.split("\t"))) for line in lines[1:]}
    assert rows["fallback"]["passed"] == "yes" and rows["fallback"]["shipped"] == "yes"
    assert rows["fallback"]["setup_wns_ps"] == "10.000" and rows["round1"]["setup_wns_ps"] == "9.012"
    assert (tmp_path / "fallback" / "timing.tsv").is_file()


def test_a_fallback_of_every_group_under_a_quarter_alone_fails_with_round_one(monkeypatch, tmp_path):
    # the per-group rule of the review's case: all five enter, and extraction at 1.33 times fails them together
    bench, outcome = verification(monkeypatch, tmp_path, FIVE + [group(6, 0.0)], FIVE)
    assert bench.timed["fallback"] == [1, 2, 3, 4, 5]
    assert outcome.shipped_from != "fallback"
    assert outcome.fallback_record().passed is False


# dependants and the empty case

def test_a_group_enters_with_the_group_whose_metal_it_lands_on():
    chosen = FIVE + [group(6, 0.0, joins=[3])]
    found = critical.fallback_set(chosen, shared(), GAINS | {6: 9e-4})
    assert ids(found.groups) == [3, 6]


def test_a_group_whose_metal_does_not_fit_keeps_out_what_lands_on_it():
    chosen = [group(1, 1.5), group(2, 0.0, joins=[1]), group(3, 0.5)]
    found = critical.fallback_set(chosen, shared(), {1: 1e-3, 2: 1e-3, 3: 1e-6})
    assert ids(found.groups) == [3]
    assert set(found.refused) == {1, 2}


def test_no_group_fits_and_the_note_gives_the_figures():
    chosen = [group(1, 1.5), group(2, 2.0)]
    found = critical.fallback_set(chosen, shared(), {1: 1e-3, 2: 1e-3})
    assert found.groups == []
    assert found.closest.group.id == 1 and found.closest.endpoint == "e/D"
    assert found.closest.charge_s == pytest.approx(1.5 * PS, abs=1e-18)
    assert found.closest.allowed_s == pytest.approx(1.0 * PS, abs=1e-18)
    note = found.note()
    assert "0 of 2 chosen groups" in note and "group 1 with 1.500 ps of setup charge at e/D" in note
    assert "against 1.000 ps allowed" in note


def test_hold_charge_on_the_capture_clock_is_summed_too():
    # e/D's hold slack of 14 ps against a hold WNS of 10 ps leaves 4.0 ps of hold budget, a quarter of it 1.0 ps
    chosen = [group(1, 0.75, net="clk"), group(2, 0.75, net="clk")]
    found = critical.fallback_set(chosen, shared(hold_e=14.0), {1: 2e-4, 2: 1e-4})
    assert ids(found.groups) == [1]
    assert found.fullest.check == "hold" and found.fullest.endpoint == "e/D"


def test_groups_are_taken_by_gain_for_each_unit_of_charge():
    chosen = [group(1, 0.6), group(2, 0.25), group(3, 0.25)]
    # 1 gains most, but 2 and 3 gain more for each picosecond and fill the quarter between them
    found = critical.fallback_set(chosen, shared(), {1: 3e-4, 2: 2e-4, 3: 2e-4})
    assert ids(found.groups) == [2, 3]
    found = critical.fallback_set(chosen, shared(), {1: 5e-4, 2: 2e-4, 3: 2e-4})
    assert ids(found.groups) == [1, 2]
