import json
import threading
from pathlib import Path
from types import SimpleNamespace

import pytest

from jessamine import verify
from jessamine.group_extraction import ExtractionError, GroupCoupling
from jessamine.timing import TimingGuard, assemble
from jessamine.verify import Fallen
from test_verify_rounds import NETS, PATH, PS, SCENES, config, context, timing_of

FF = 1e-15
BASE_FF = 1.0


def group(number, *nets, farads=1e-15):
    """A chosen group whose estimated coupling falls on the named nets."""
    return SimpleNamespace(id=number, couplings=[(NETS.index(net), 1000, 24, "parallel", farads) for net in nets])


def spef(path, gains):
    lines = ["*SPEF \"ieee 1481-1999\"", "*C_UNIT 1 FF", ""]
    lines += [f"*D_NET {net} {BASE_FF + gains.get(net, 0.0) / FF:.9g}\n*END\n" for net in NETS]
    Path(path).write_text("\n".join(lines))
    return str(path)


class Bench:
    """Extraction and timing stood in for by what each group truly does: a slack fall, a capacitance gain on some
    nets, and its own coupling to them. Sets are passed through the written copy, so that sets timed side by side
    stay apart."""

    def __init__(self, monkeypatch, tmp_path, truth, barrier=None):
        self.truth = truth
        self.timed = []
        self.barrier = barrier
        self.lock = threading.Lock()
        self.start = timing_of(20 * PS)
        path = spef(tmp_path / "start.spef", {})
        for result in self.start.values():
            result.spef = path
        monkeypatch.setattr(verify, "time_database", self.time_database)

    def write_copy(self, groups, folder):
        Path(folder).mkdir(parents=True, exist_ok=True)
        database = Path(folder) / "edited.odb"
        database.write_text(json.dumps([item.id for item in groups]))
        return database

    def time_database(self, config, database, folder, thresholds=None):
        current = json.loads(Path(database).read_text())
        with self.lock:
            self.timed.append((Path(folder).name, current))
        if self.barrier is not None and Path(folder).name in ("round1", "fallback"):
            self.barrier.wait(timeout=10)
        setup = 20 * PS - sum(self.truth.get(number, {}).get("fall", 0.0) for number in current)
        gains = {}
        for number in current:
            for net, farads in self.truth.get(number, {}).get("gain", {}).items():
                gains[net] = gains.get(net, 0.0) + farads
        found = timing_of(setup, paths=PATH if setup < thresholds["func/slow"]["setup"] else {})
        path = spef(Path(folder) / "parasitics.spef", gains)
        for result in found.values():
            result.spef = path
        return found

    def couplings(self, groups, database, folder, cancel=None):
        return GroupCoupling({item.id: dict(self.truth.get(item.id, {}).get("coupling", {})) for item in groups})

    def names(self):
        return [name for name, _ in self.timed]

    def sets(self, name):
        return [current for timed, current in self.timed if timed == name]


def fallen(check="setup", start=20 * PS, edited=17 * PS, scene="func/slow"):
    return Fallen(scene, check, "r/D", start, edited, {role: list(PATH[check]["r/D"][role]) for role in verify.ROLES})


def rounds_of(path):
    lines = (path / "rounds.tsv").read_text().splitlines()
    header = lines[0].split("\t")
    return [dict(zip(header, line.split("\t"))) for line in lines[1:]]


# the split of a net's gain

def test_a_net_gain_is_shared_by_coupling():
    charges = verify.net_charges({"a": 0.4 * FF, "b": 0.1 * FF}, {1: {"a": 3 * FF}, 2: {"a": 1 * FF, "far": 2 * FF},
                                                                   3: {"b": 0.0}})
    assert charges["a"] == pytest.approx({1: 0.3 * FF, 2: 0.1 * FF}, abs=1e-24)
    assert set(charges) == {"a"}


def test_moved_nets_are_those_that_gained(tmp_path):
    before = spef(tmp_path / "before.spef", {})
    after = spef(tmp_path / "after.spef", {"a": 0.2 * FF, "b": -0.1 * FF, "c": 1e-22})
    assert verify.moved_nets(before, after) == pytest.approx({"a": 0.2 * FF}, abs=1e-24)


def test_the_fall_is_shared_by_the_charged_delay_on_the_path():
    start = timing_of(20 * PS)
    coupling = {1: {"a": 3 * FF}, 2: {"a": 1 * FF}, 3: {"far": 5 * FF}}
    moved = {"a": 0.4 * FF, "far": 2 * FF}
    [charge] = verify.path_charges([fallen()], start, moved, coupling, context(), 0.05)
    assert charge.through == "path" and charge.explained and charge.failing
    assert charge.shares == pytest.approx({1: 2.25 * PS, 2: 0.75 * PS}, abs=1e-18)
    assert charge.nets == {"a": 0.4 * FF}
    # an endpoint at the start WNS must win back its whole fall
    assert charge.need == pytest.approx(3 * PS, abs=1e-18)
    assert verify.cover([charge]) == [1, 2]


def test_the_need_is_the_shortfall_with_its_margin():
    start = timing_of(20 * PS)
    # started 5 ps above the WNS and fell 6 ps: 1 ps short, 1.5 ps and 1 fs to win back
    entry = fallen(start=25 * PS, edited=19 * PS)
    [charge] = verify.path_charges([entry], start, {"a": 0.4 * FF}, {1: {"a": 3 * FF}, 2: {"a": 1 * FF}},
                                   context(), 0.05)
    assert charge.shortfall == pytest.approx(1 * PS, abs=1e-18)
    assert charge.need == pytest.approx(1.5 * PS + 1e-15, abs=1e-18)
    assert verify.cover([charge]) == [1]


def test_an_endpoint_still_above_its_target_needs_nothing():
    start = timing_of(20 * PS)
    [charge] = verify.path_charges([fallen(start=30 * PS, edited=21 * PS)], start, {"a": 0.4 * FF},
                                   {1: {"a": 3 * FF}}, context(), 0.05)
    assert not charge.failing and charge.need == 0.0
    assert verify.cover([charge]) == []


def test_cover_takes_the_largest_share_of_the_open_need_first():
    start = timing_of(20 * PS)
    moved = {"a": 0.3 * FF, "b": 0.3 * FF}
    coupling = {1: {"a": 1 * FF}, 2: {"a": 1 * FF, "b": 1 * FF}, 3: {"b": 1 * FF}}
    charges = verify.path_charges([fallen(start=25 * PS, edited=19.5 * PS)], start, moved, coupling, context(), 0.05)
    # shares 1/4, 1/2 and 1/4 of 5.5 ps; the need is 0.75 ps and 1 fs
    assert charges[0].shares == pytest.approx({1: 1.375 * PS, 2: 2.75 * PS, 3: 1.375 * PS}, abs=1e-18)
    assert verify.cover(charges) == [2]


def test_hold_is_charged_on_the_capture_clock_only():
    start = timing_of(20 * PS)
    entry = fallen(check="hold", start=20 * PS, edited=19 * PS)
    [charge] = verify.path_charges([entry], start, {"a": 1 * FF, "clk": 0.1 * FF},
                                   {1: {"a": 5 * FF}, 2: {"clk": 1 * FF}}, context(), 0.05)
    assert charge.through == "path" and set(charge.shares) == {2}


def clock_context():
    nets = ["root", "leaf", "other", "a"]
    rows = []
    for scene in SCENES:
        rows.append([["net", net, "inf", "inf", "1000", "0" if net == "a" else "1"] for net in nets]
                    + [["arc", "root", "leaf"], ["end", "setup", "r/D", repr(20 * PS), "a"],
                       ["end", "hold", "r/D", repr(20 * PS), "a"], ["figure", "setup", repr(20 * PS), "0.0"],
                       ["figure", "hold", repr(20 * PS), "0.0"], ["done"]])
    return assemble(SCENES, rows)


def test_the_clock_tree_is_charged_when_no_path_net_moved():
    # an input path: its budget follows the capture clock's arrival, which the root's load moves
    start = timing_of(20 * PS)
    entry = Fallen("func/slow", "setup", "r/D", 20 * PS, 19 * PS, {"data": ["a"], "launch": [], "capture": ["leaf"]})
    moved = {"root": 0.1 * FF, "other": 1 * FF}
    [charge] = verify.path_charges([entry], start, moved, {1: {"root": 1 * FF}, 2: {"other": 1 * FF}},
                                   clock_context(), 0.05)
    assert charge.through == "clock tree" and set(charge.shares) == {1}
    assert verify.clock_tree(clock_context(), ["leaf"]) == {"root", "leaf"}


def test_what_the_path_cannot_explain_goes_to_its_clock_tree():
    start = timing_of(20 * PS)
    entry = Fallen("func/slow", "setup", "r/D", 20 * PS, 19 * PS, {"data": ["a"], "launch": [], "capture": ["leaf"]})
    # a's own gain explains 0.21 ps of the 1 ps fall, and the root takes the rest
    moved = {"a": 0.2 * FF, "root": 0.1 * FF}
    [charge] = verify.path_charges([entry], start, moved, {1: {"a": 1 * FF}, 2: {"root": 1 * FF}}, clock_context(),
                                   0.05)
    assert charge.through == "path and clock tree"
    assert charge.shares == pytest.approx({1: 0.21 * PS, 2: 0.79 * PS}, abs=1e-18)
    # a path whose gains explain the whole fall leaves its clock tree alone
    moved = {"a": 2 * FF, "root": 0.1 * FF}
    [charge] = verify.path_charges([entry], start, moved, {1: {"a": 1 * FF}, 2: {"root": 1 * FF}}, clock_context(),
                                   0.05)
    assert charge.through == "path" and charge.shares == pytest.approx({1: 1 * PS}, abs=1e-18)


def test_a_sub_femtosecond_fall_that_crosses_a_step_is_found():
    start, edited = timing_of(20 * PS), timing_of(20 * PS - 0.6e-15, paths=PATH)
    for result in start.values():
        result.endpoints["setup"]["r/D"] = 20 * PS - 0.2e-15
    rows = verify.compare(start, edited)
    assert any(row["worse"] for row in rows)
    assert {entry.scene for entry in verify.fallen_endpoints(start, edited, rows)} == set(SCENES)


def test_an_uncoupled_gain_goes_to_the_groups_near_it_or_stays_unattributed():
    start = timing_of(20 * PS)
    moved = {"a": 0.2 * FF, "b": 0.2 * FF}
    coupling = {1: {"a": 1 * FF}, 2: {"far": 1 * FF}, 3: {"far": 1 * FF}}
    [alone] = verify.path_charges([fallen()], start, moved, coupling, context(), 0.05)
    assert alone.shares == pytest.approx({1: 1.5 * PS}, abs=1e-18)
    assert alone.unattributed == pytest.approx(1.5 * PS, abs=1e-18)
    assert not alone.covered({1})
    [near] = verify.path_charges([fallen()], start, moved, coupling, context(), 0.05,
                                 near=lambda net: [2, 3] if net == "b" else [])
    assert near.shares == pytest.approx({1: 1.5 * PS, 2: 0.75 * PS, 3: 0.75 * PS}, abs=1e-18)
    assert near.nearness == ["b"] and near.unattributed == 0.0
    assert verify.cover([near]) == [1, 2, 3] and near.covered({1, 2, 3})


def test_a_fall_without_a_charged_net_is_unexplained():
    start = timing_of(20 * PS)
    [charge] = verify.path_charges([fallen()], start, {"a": 0.1 * FF}, {1: {"far": 1 * FF}}, context(), 0.05)
    assert not charge.explained and charge.failing and charge.through == ""
    assert verify.cover([charge]) == []


# rounds

def test_the_extraction_names_the_culprit_that_the_estimate_misses(monkeypatch, tmp_path):
    # group 1's estimate lies on the path; group 2 is estimated far away, but its metal couples to b
    truth = {2: {"fall": 3 * PS, "gain": {"b": 0.3 * FF}, "coupling": {"b": 0.5 * FF}},
             1: {"coupling": {"far": 0.2 * FF}}}
    bench = Bench(monkeypatch, tmp_path, truth)
    groups = [group(1, "a", farads=3e-15), group(2, "far"), group(3, "far")]
    outcome = verify.verify_and_back_out(config(), context(), groups, bench.write_copy, tmp_path,
                                         start=bench.start, couplings=bench.couplings)
    assert outcome.rounds[0].removed == [2]
    assert bench.sets("round2") == [[1, 3]]
    assert outcome.shipped_from == "round2" and [item.id for item in outcome.groups] == [1, 3]
    rows = rounds_of(tmp_path)
    assert rows[0]["cause"].startswith("extraction: 2 endpoints (2 by their path alone)")
    assert rows[1]["shipped"] == "yes" and rows[0]["shipped"] == "no"
    assert all(rows[0][key] != "-" for key in ("write_s", "timing_s", "groups_s", "backout_s", "refill_s"))
    charges = (tmp_path / "round1" / "charges.tsv").read_text()
    assert "\tb\t0.30000\t2\t0.50000\t" in charges


def test_the_guard_takes_the_measured_gain_of_the_kept_groups(monkeypatch, tmp_path):
    truth = {1: {"fall": 3 * PS, "gain": {"b": 0.3 * FF}, "coupling": {"b": 0.3 * FF}},
             2: {"gain": {"b": 0.1 * FF}, "coupling": {"b": 0.1 * FF}}}
    bench = Bench(monkeypatch, tmp_path, truth)
    calls = []
    guard = SimpleNamespace(lock=lambda nets: calls.append(("lock", sorted(nets))),
                            release=lambda item: calls.append(("release", item.id)),
                            measured=lambda caps: calls.append(("measured", caps)))
    groups = [group(1, "far"), group(2, "far")]
    verify.verify_and_back_out(config(), context(), groups, bench.write_copy, tmp_path, start=bench.start,
                               guard=guard, couplings=bench.couplings)
    # the endpoint sits at the start WNS, so every group charged on its path goes and b keeps none of its gain
    assert calls[:4] == [("lock", [NETS.index(net) for net in ("clk", "a", "b", "c")]), ("release", 1),
                         ("release", 2), ("measured", {NETS.index("b"): 0.0})]


def test_measured_caps_keep_the_share_of_the_kept_groups():
    charges = verify.path_charges([fallen(start=25 * PS, edited=19 * PS)], timing_of(20 * PS), {"b": 0.4 * FF},
                                  {1: {"b": 0.3 * FF}, 2: {"b": 0.1 * FF}}, context(), 0.05)
    assert verify.cover(charges) == [1]
    caps = verify.measured_caps(charges, {1: {"b": 0.3 * FF}, 2: {"b": 0.1 * FF}}, {1}, context())
    assert caps == pytest.approx({NETS.index("b"): 0.1 * FF}, abs=1e-24)


def test_a_failed_extraction_falls_back_on_the_estimate_and_says_so(monkeypatch, tmp_path):
    bench = Bench(monkeypatch, tmp_path, {1: {"fall": 3 * PS}})

    def broken(groups, database, folder, cancel=None):
        raise ExtractionError("no SPEF")

    groups = [group(1, "a", farads=3e-15), group(2, "far")]
    outcome = verify.verify_and_back_out(config(), context(), groups, bench.write_copy, tmp_path,
                                         start=bench.start, couplings=broken)
    assert outcome.rounds[0].removed == [1] and outcome.shipped_from == "round2"
    assert rounds_of(tmp_path)[0]["cause"] == "estimate: per-group extraction failed (ExtractionError: no SPEF)"


def test_cleanup_takes_out_every_group_charged_on_a_failing_path(monkeypatch, tmp_path):
    # every round's refill brings group 4 back in; the estimate would keep it (no coupling on the path)
    truth = {4: {"fall": 1 * PS, "gain": {"c": 0.1 * FF}, "coupling": {"c": 0.1 * FF}},
             5: {"coupling": {"far": 1 * FF}}}
    bench = Bench(monkeypatch, tmp_path, truth)
    groups = [group(4, "far"), group(5, "far")]
    outcome = verify.verify_and_back_out(config(rounds=2), context(), groups, bench.write_copy, tmp_path,
                                         start=bench.start, couplings=bench.couplings,
                                         refill=lambda kept, removed, nets: kept + removed)
    assert bench.names() == ["round1", "round2", "cleanup"]
    assert bench.sets("cleanup") == [[5]]
    assert outcome.shipped_from == "cleanup" and [item.id for item in outcome.groups] == [5]


# shipping

def test_the_fallback_ships_when_round_one_fails_and_no_round_after_it_passes(monkeypatch, tmp_path):
    truth = {1: {"fall": 3 * PS, "gain": {"a": 0.1 * FF}, "coupling": {"a": 0.1 * FF}}}
    bench = Bench(monkeypatch, tmp_path, truth)
    groups = [group(1, "far"), group(2, "far"), group(3, "far")]
    outcome = verify.verify_and_back_out(config(rounds=2), context(), groups, bench.write_copy, tmp_path,
                                         start=bench.start, couplings=bench.couplings, fallback=groups[1:],
                                         refill=lambda kept, removed, nets: kept + removed)
    assert outcome.shipped_from == "fallback" and outcome.timed
    assert [item.id for item in outcome.groups] == [2, 3]
    assert sorted(bench.names()) == ["fallback", "round1", "round2"]
    rows = rounds_of(tmp_path)
    assert [row["round"] for row in rows] == ["round1", "fallback", "round2"]
    assert [row["shipped"] for row in rows] == ["no", "yes", "no"]
    assert not any(row["worse"] for row in outcome.rows)


def test_a_later_round_that_passes_ships_before_the_fallback(monkeypatch, tmp_path):
    truth = {1: {"fall": 3 * PS, "gain": {"a": 0.1 * FF}, "coupling": {"a": 0.1 * FF}}}
    bench = Bench(monkeypatch, tmp_path, truth)
    groups = [group(1, "far"), group(2, "far"), group(3, "far")]
    outcome = verify.verify_and_back_out(config(), context(), groups, bench.write_copy, tmp_path,
                                         start=bench.start, couplings=bench.couplings, fallback=groups[2:])
    assert outcome.shipped_from == "round2" and [item.id for item in outcome.groups] == [2, 3]


def test_round_one_ships_when_it_passes(monkeypatch, tmp_path):
    bench = Bench(monkeypatch, tmp_path, {})
    groups = [group(1, "far"), group(2, "far")]
    outcome = verify.verify_and_back_out(config(), context(), groups, bench.write_copy, tmp_path,
                                         start=bench.start, couplings=bench.couplings, fallback=groups[:1])
    assert outcome.shipped_from == "round1" and [item.id for item in outcome.groups] == [1, 2]
    assert [row["shipped"] for row in rounds_of(tmp_path) if row["round"] == "round1"] == ["yes"]


def test_a_failed_fallback_leaves_the_clean_up_and_then_the_empty_set(monkeypatch, tmp_path):
    truth = {number: {"fall": 3 * PS, "gain": {"a": 0.1 * FF}, "coupling": {"a": 0.1 * FF}} for number in (1, 2)}
    bench = Bench(monkeypatch, tmp_path, truth)
    groups = [group(1, "far"), group(2, "far")]
    outcome = verify.verify_and_back_out(config(rounds=2), context(), groups, bench.write_copy, tmp_path,
                                         start=bench.start, couplings=bench.couplings, fallback=groups[1:],
                                         refill=lambda kept, removed, nets: kept + removed)
    assert sorted(bench.names()) == ["cleanup", "fallback", "round1", "round2"]
    assert outcome.shipped_from == "empty" and outcome.groups == [] and not outcome.timed
    rows = rounds_of(tmp_path)
    assert rows[-1]["round"] == "empty" and rows[-1]["shipped"] == "yes"
    assert next(row for row in rows if row["round"] == "fallback")["passed"] == "no"


def test_the_time_limit_after_round_one_ships_the_fallback(monkeypatch, tmp_path):
    truth = {1: {"fall": 3 * PS, "gain": {"a": 0.1 * FF}, "coupling": {"a": 0.1 * FF}}}
    bench = Bench(monkeypatch, tmp_path, truth)
    groups = [group(1, "far"), group(2, "far")]
    clock = iter([0.0, 0.0] + [100.0] * 1000)
    monkeypatch.setattr(verify.time, "monotonic", lambda: next(clock))
    outcome = verify.verify_and_back_out(config(), context(), groups, bench.write_copy, tmp_path,
                                         start=bench.start, couplings=bench.couplings, fallback=groups[1:],
                                         deadline=50.0)
    assert outcome.shipped_from == "fallback" and "time limit" in outcome.reason
    assert "round2" not in bench.names()


def test_the_time_limit_without_a_fallback_ships_the_empty_set(monkeypatch, tmp_path):
    truth = {1: {"fall": 3 * PS, "gain": {"a": 0.1 * FF}, "coupling": {"a": 0.1 * FF}}}
    bench = Bench(monkeypatch, tmp_path, truth)
    clock = iter([0.0, 0.0] + [100.0] * 1000)
    monkeypatch.setattr(verify.time, "monotonic", lambda: next(clock))
    outcome = verify.verify_and_back_out(config(), context(), [group(1, "far")], bench.write_copy, tmp_path,
                                         start=bench.start, couplings=bench.couplings, deadline=50.0)
    assert outcome.shipped_from == "empty" and bench.names() == ["round1"]


def test_the_fallback_is_timed_beside_round_one(monkeypatch, tmp_path):
    # each waits at the barrier for the other, so timing them one after the other would time out
    bench = Bench(monkeypatch, tmp_path, {}, barrier=threading.Barrier(2))
    groups = [group(1, "far"), group(2, "far")]
    outcome = verify.verify_and_back_out(config(), context(), groups, bench.write_copy, tmp_path,
                                         start=bench.start, couplings=bench.couplings, fallback=groups[:1])
    assert outcome.shipped_from == "round1"
    assert sorted(bench.names()) == ["fallback", "round1"]


# guard

def test_the_guard_replaces_the_estimate_with_the_measured_gain():
    guard = TimingGuard(context(), 2.0, 0.05)
    c = NETS.index("c")
    first = group(1, "c", farads=1e-15)
    guard.take(first)
    assert guard.setup_charge[0, 0] == pytest.approx(1.05 * PS, abs=1e-18)
    guard.measured({c: 0.2 * FF})
    assert guard.added_cap[c] == pytest.approx(0.2 * FF, abs=1e-24)
    assert guard.setup_charge[0, 0] == pytest.approx(0.21 * PS, abs=1e-18)
    guard.release(first)
    assert guard.setup_charge[0, 0] == pytest.approx(0.21 * PS, abs=1e-18)
    guard.take(group(2, "c", farads=0.5e-15))
    assert guard.added_cap[c] == pytest.approx(0.7 * FF, abs=1e-24)
    assert guard.setup_charge[0, 0] == pytest.approx(0.735 * PS, abs=1e-18)
