import threading
from pathlib import Path
from types import SimpleNamespace

import pytest

from jessamine import verify
from jessamine.group_extraction import GroupCoupling
from jessamine.timing import TimingGuard
from jessamine.verify import SceneTiming
from hand_contexts import FF, PS, hand_context, parallel

SCENES = ["func/slow", "func/fast"]
DERATE = 0.05
OHMS = 1000.0
START_CAP = 1 * FF

# r/D is fed by a and b and launched and captured by two branches of one clock root. q/D, on the far net,
# sets each scene's WNS at 2 ps, so r/D may fall by 1 ps before a figure gets worse.
NETS = ["clk", "clk_launch", "clk_capture", "a", "b", "far"]
CLOCKS = ("clk", "clk_launch", "clk_capture")
START = {("setup", "r/D"): 3 * PS, ("setup", "q/D"): 2 * PS, ("hold", "r/D"): 3 * PS, ("hold", "q/D"): 2 * PS}
PATHS = {"setup": {"r/D": {"data": ["a", "b"], "launch": ["clk", "clk_launch"], "capture": ["clk", "clk_capture"]}},
         "hold": {"r/D": {"data": ["a", "b"], "launch": ["clk", "clk_launch"], "capture": ["clk", "clk_capture"]}}}


def context():
    slack = {"setup": [3.0, 3.0], "hold": [3.0, 3.0]}
    nets = {name: ([OHMS, OHMS], [2.0, 2.0] if name == "far" else slack["setup"],
                   [2.0, 2.0] if name == "far" else slack["hold"]) for name in NETS}
    ends = {"r/D": ("b", [3.0, 3.0], [3.0, 3.0]), "q/D": ("far", [2.0, 2.0], [2.0, 2.0])}
    return hand_context(SCENES, nets, ends,
                        arcs=[("clk", "clk_launch"), ("clk", "clk_capture"), ("clk_launch", "a"), ("a", "b")],
                        checks=[("clk_capture", "r/D")], clocks=CLOCKS)


def config(rounds=3):
    return SimpleNamespace(rounds=rounds, guard_ps=2.0, derate=DERATE, jobs=1)


def group(number, estimate=None):
    """A chosen group; estimate is {net: farads} of its estimated coupling, as selection booked it."""
    couplings = [parallel(NETS.index(net), farads) for net, farads in (estimate or {}).items()]
    return SimpleNamespace(id=number, couplings=couplings, rows=[])


def ids(groups):
    return [item.id for item in groups]


def write_spef(path, totals):
    lines = ['*SPEF "ieee 1481-1999"', '*DESIGN "review"', '*DIVIDER /', '*DELIMITER :', '*BUS_DELIMITER []',
             '*T_UNIT 1 NS', '*C_UNIT 1 PF', '*R_UNIT 1 OHM', '*L_UNIT 1 HENRY', '', '*NAME_MAP']
    lines += [f"*{index} {name}" for index, name in enumerate(NETS, start=1)]
    lines.append("")
    for index, name in enumerate(NETS, start=1):
        lines += [f"*D_NET *{index} {totals[name] * 1e12:.9g}", "*CONN", "*CAP",
                  f"1 *{index}:1 {totals[name] * 1e12:.9g}", "*END", ""]
    Path(path).write_text("\n".join(lines))


class Bench:
    """Extraction and timing of a set from each group's hidden cost and its own extracted coupling.

    cost is {group: {(check, pin): seconds}}, the slack that the group takes from an endpoint. coupling is
    {group: {net: farads}}: the scratch copy's coupling, which is also what the group adds to each net's total in the
    edited extraction.
    """

    def __init__(self, monkeypatch, folder, cost, coupling):
        self.folder = Path(folder)
        self.cost, self.coupling = cost, coupling
        self.sets, self.timed, self.passed, self.extracted = {}, [], [], []
        self.lock = threading.Lock()
        self.start_spef = self.folder / "start.spef"
        write_spef(self.start_spef, {name: START_CAP for name in NETS})
        self.start = self.timing(self.slacks([]), self.start_spef, paths=False)
        monkeypatch.setattr(verify, "time_database", self.time_database)

    def write_copy(self, groups, folder):
        folder = Path(folder)
        folder.mkdir(parents=True, exist_ok=True)
        database = folder / "edited.odb"
        database.write_text("")
        with self.lock:
            self.sets[str(database)] = sorted(ids(groups))
        return database

    def slacks(self, members):
        return {key: slack - sum(self.cost.get(number, {}).get(key, 0.0) for number in members)
                for key, slack in START.items()}

    def timing(self, slacks, spef, paths=True, thresholds=None):
        found = {}
        for scene in SCENES:
            figures, endpoints, reported = {}, {"setup": {}, "hold": {}}, {"setup": {}, "hold": {}}
            for check in ("setup", "hold"):
                values = {pin: slack for (kind, pin), slack in slacks.items() if kind == check}
                endpoints[check] = values
                figures[f"{check}_wns"] = min(values.values())
                figures[f"{check}_tns"] = sum(min(value, 0.0) for value in values.values())
                for pin, value in values.items():
                    if paths and pin in PATHS[check] and value < thresholds[scene][check]:
                        reported[check][pin] = PATHS[check][pin]
            found[scene] = SceneTiming(scene, figures, endpoints, reported, str(spef))
        return found

    def time_database(self, config, database, folder, thresholds=None):
        members = self.sets[str(database)]
        totals = {name: START_CAP + sum(self.coupling.get(number, {}).get(name, 0.0) for number in members)
                  for name in NETS}
        spef = Path(folder) / "edited.spef"
        Path(folder).mkdir(parents=True, exist_ok=True)
        write_spef(spef, totals)
        slacks = self.slacks(members)
        passed = all(slacks[key] >= min(START[key], START[(key[0], "q/D")]) - 0.5e-15 for key in START)
        with self.lock:
            self.timed.append(members)
            if passed:
                self.passed.append(members)
        return self.timing(slacks, spef, thresholds=thresholds)

    def couplings(self, groups, database, folder, cancel=None):
        with self.lock:
            self.extracted.append(sorted(ids(groups)))
        return GroupCoupling({item.id: dict(self.coupling.get(item.id, {})) for item in groups})

    def run(self, chosen, **options):
        options.setdefault("couplings", self.couplings)
        return verify.verify_and_back_out(options.pop("config", config()), context(), chosen, self.write_copy,
                                          self.folder / "verify", start=self.start, **options)

    def shipped_was_verified(self, outcome):
        shipped = sorted(ids(outcome.groups))
        return shipped == [] or shipped in self.passed


# largest charge first

def test_largest_extracted_charge_goes_first_and_the_guard_takes_the_measured_gain(monkeypatch, tmp_path):
    # group 1 carries nine tenths of a's measured gain and group 2 a tenth, while the estimate booked in
    # selection ranks them the other way round
    coupling = {1: {"a": 1.8 * FF}, 2: {"a": 0.2 * FF}}
    cost = {1: {("setup", "r/D"): 1.8 * PS}, 2: {("setup", "r/D"): 0.2 * PS}}
    bench = Bench(monkeypatch, tmp_path, cost, coupling)
    chosen = [group(1, {"a": 0.5 * FF}), group(2, {"a": 0.6 * FF})]
    guard = TimingGuard(context(), 2.0, DERATE)
    for item in chosen:
        guard.take(item)
    net = NETS.index("a")
    assert guard.added_cap[net] == pytest.approx(1.1 * FF, rel=1e-6, abs=0)

    seen = []

    def refill(kept, removed, locked):
        seen.append((ids(kept), ids(removed), sorted(locked), float(guard.added_cap[net])))
        return kept

    outcome = bench.run(chosen, refill=refill, guard=guard)

    assert bench.extracted[0] == [1, 2]
    assert outcome.rounds[0].removed == [1]
    assert bench.timed == [[1, 2], [2]]
    assert ids(outcome.groups) == [2] and outcome.shipped_from == "round2"

    # before the refill, a carries the kept group's share of its measured 2 fF gain in place of both estimates
    assert len(seen) == 1
    kept, removed, locked, added = seen[0]
    assert kept == [2] and removed == [1] and net in locked
    assert added == pytest.approx(0.2 * FF, rel=1e-6, abs=0)
    assert guard.added_cap[net] == pytest.approx(0.2 * FF, rel=1e-6, abs=0)


def test_path_charges_and_cover_rank_by_measured_share(monkeypatch, tmp_path):
    coupling = {1: {"a": 1.8 * FF}, 2: {"a": 0.2 * FF}, 3: {"far": 1.0 * FF}}
    bench = Bench(monkeypatch, tmp_path, {}, coupling)
    slacks = {**START, ("setup", "r/D"): 1 * PS}
    thresholds = verify.thresholds_of(bench.start)
    edited = bench.timing(slacks, bench.start_spef, thresholds=thresholds)
    fallen = verify.fallen_endpoints(bench.start, edited, verify.compare(bench.start, edited))
    assert {(entry.scene, entry.check, entry.pin) for entry in fallen} == {
        ("func/slow", "setup", "r/D"), ("func/fast", "setup", "r/D")}

    moved = {"a": 2.0 * FF, "far": 1.0 * FF}
    shares = verify.net_charges(moved, coupling)["a"]
    assert shares == pytest.approx({1: 1.8 * FF, 2: 0.2 * FF}, rel=1e-6, abs=0)
    charges = verify.path_charges(fallen, bench.start, moved, coupling, context(), DERATE)
    assert len(charges) == 2
    for charge in charges:
        assert set(charge.shares) == {1, 2}
        assert charge.shares[1] == pytest.approx(9 * charge.shares[2], rel=1e-6, abs=0)
        assert charge.shares[1] + charge.shares[2] <= 2 * PS * (1 + 1e-9)
    assert verify.cover(charges) == [1]


# shipping

@pytest.mark.parametrize("rounds", [1, 2, 3])
def test_rounds_are_capped_and_the_cleanup_set_ships_when_it_passes(monkeypatch, tmp_path, rounds):
    # the refill offers group 1 back every time, so every round fails on it
    coupling = {1: {"a": 2.0 * FF}, 2: {"far": 0.5 * FF}}
    cost = {1: {("setup", "r/D"): 2 * PS}}
    bench = Bench(monkeypatch, tmp_path, cost, coupling)
    outcome = bench.run([group(1), group(2)], config=config(rounds),
                        refill=lambda kept, removed, locked: kept + removed)

    assert bench.timed == [[1, 2]] * rounds + [[2]]
    assert [record.name for record in outcome.rounds] == [f"round{index}" for index in range(1, rounds + 1)] + [
        "cleanup"]
    assert [record.passed for record in outcome.rounds] == [False] * rounds + [True]
    assert outcome.shipped_from == "cleanup" and ids(outcome.groups) == [2] and outcome.timed
    assert bench.shipped_was_verified(outcome)


def test_a_failed_cleanup_ships_the_empty_set(monkeypatch, tmp_path):
    # group 3 takes 1.5 ps from r/D through metal that its own coupling does not show, so the clean-up set,
    # which keeps it, fails as well
    coupling = {1: {"a": 1.0 * FF}, 3: {"far": 0.5 * FF}}
    cost = {1: {("setup", "r/D"): 1 * PS}, 3: {("setup", "r/D"): 1.5 * PS}}
    bench = Bench(monkeypatch, tmp_path, cost, coupling)
    outcome = bench.run([group(1), group(3)], config=config(2), refill=lambda kept, removed, locked: kept + removed)

    assert bench.timed == [[1, 3], [1, 3], [3]]
    assert bench.passed == []
    names = [record.name for record in outcome.rounds]
    assert names[:2] == ["round1", "round2"] and names[-1] == "empty"
    assert not any(record.passed for record in outcome.rounds[:-1])
    assert outcome.shipped_from == "empty" and outcome.groups == [] and not outcome.timed
    assert bench.shipped_was_verified(outcome)


def test_a_passing_fallback_ships_when_no_later_round_passes(monkeypatch, tmp_path):
    coupling = {1: {"a": 2.0 * FF}, 2: {"far": 0.5 * FF}, 3: {"far": 0.5 * FF}}
    cost = {1: {("setup", "r/D"): 2 * PS}}
    bench = Bench(monkeypatch, tmp_path, cost, coupling)
    chosen = [group(1), group(2), group(3)]
    outcome = bench.run(chosen, config=config(2), refill=lambda kept, removed, locked: kept + removed,
                        fallback=[chosen[1]])

    assert [2] in bench.timed and bench.timed.count([1, 2, 3]) == 2
    assert "cleanup" not in [record.name for record in outcome.rounds]
    assert outcome.shipped_from == "fallback" and ids(outcome.groups) == [2] and outcome.timed
    assert bench.shipped_was_verified(outcome)


def test_a_failing_fallback_never_ships(monkeypatch, tmp_path):
    coupling = {1: {"a": 2.0 * FF}, 2: {"far": 0.5 * FF}, 3: {"far": 0.5 * FF}}
    cost = {1: {("setup", "r/D"): 2 * PS}}
    bench = Bench(monkeypatch, tmp_path, cost, coupling)
    chosen = [group(1), group(2), group(3)]
    outcome = bench.run(chosen, config=config(2), refill=lambda kept, removed, locked: kept + removed,
                        fallback=[chosen[0], chosen[1]])

    assert [1, 2] in bench.timed and [1, 2] not in bench.passed
    assert outcome.shipped_from == "cleanup" and ids(outcome.groups) == [2, 3]
    assert bench.shipped_was_verified(outcome)


def test_a_round_that_passes_after_a_back_out_ships(monkeypatch, tmp_path):
    coupling = {1: {"a": 2.0 * FF}, 2: {"far": 0.5 * FF}}
    cost = {1: {("setup", "r/D"): 2 * PS}}
    bench = Bench(monkeypatch, tmp_path, cost, coupling)
    outcome = bench.run([group(1), group(2)], refill=lambda kept, removed, locked: kept)

    assert bench.timed == [[1, 2], [2]]
    assert outcome.shipped_from == "round2" and ids(outcome.groups) == [2]
    assert bench.shipped_was_verified(outcome)


# clock nets on the failing path

def test_a_group_on_the_capture_branch_alone_is_charged_for_a_hold_fall(monkeypatch, tmp_path):
    # group 5 slows only the capture branch, which costs r/D 2 ps of hold. group 6 loads the data net, which
    # helps hold, and takes nothing.
    coupling = {5: {"clk_capture": 2.0 * FF}, 6: {"a": 2.0 * FF}}
    cost = {5: {("hold", "r/D"): 2 * PS}}
    bench = Bench(monkeypatch, tmp_path, cost, coupling)
    outcome = bench.run([group(5), group(6)], refill=lambda kept, removed, locked: kept)

    assert outcome.rounds[0].removed == [5]
    assert bench.timed == [[5, 6], [6]]
    assert outcome.shipped_from == "round2" and ids(outcome.groups) == [6]

    slacks = {**START, ("hold", "r/D"): 1 * PS}
    edited = bench.timing(slacks, bench.start_spef, thresholds=verify.thresholds_of(bench.start))
    fallen = verify.fallen_endpoints(bench.start, edited, verify.compare(bench.start, edited))
    charges = verify.path_charges(fallen, bench.start, {"clk_capture": 2.0 * FF, "a": 2.0 * FF}, coupling,
                                  context(), DERATE)
    assert charges and all(set(charge.shares) == {5} for charge in charges)
    assert verify.cover(charges) == [5]


def test_a_group_on_the_capture_branch_alone_is_charged_for_a_setup_fall(monkeypatch, tmp_path):
    # no data or launch net of the path gained, so the fall goes to the path's clock tree, where only the
    # capture branch gained
    coupling = {5: {"clk_capture": 2.0 * FF}, 7: {"far": 2.0 * FF}}
    cost = {5: {("setup", "r/D"): 2 * PS}}
    bench = Bench(monkeypatch, tmp_path, cost, coupling)
    outcome = bench.run([group(5), group(7)], refill=lambda kept, removed, locked: kept)

    assert outcome.rounds[0].removed == [5]
    assert outcome.shipped_from == "round2" and ids(outcome.groups) == [7]
