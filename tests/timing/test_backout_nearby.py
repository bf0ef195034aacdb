from types import SimpleNamespace

import numpy as np

from jessamine import pipeline, verify
from test_verify_rounds import NETS, PS, Bench, config, context, timing_of

DBU = 1000
REACH_UM = 1.0
REACH = round(REACH_UM * DBU)
VDD, VSS = -1, -2

# signal wires and supply rails, in dbu
WIRES = {
    "a": (0, 0, 20000, 100),
    "b": (0, 10000, 20000, 10100),
    "c": (0, 20000, 20000, 20100),
    "clk": (60000, 0, 60100, 20100),
    "far": (0, -8000, 20000, -7900),
}
RAILS = {VDD: (0, -4000, 20000, -3900), VSS: (40000, 0, 40100, 20100)}


def snapshot():
    owners = [NETS.index(net) for net in WIRES] + list(RAILS)
    boxes = np.array(list(WIRES.values()) + list(RAILS.values()), dtype=np.int64)
    arrays = {name: boxes[:, column] for column, name in enumerate(["shape_x0", "shape_y0", "shape_x1", "shape_y1"])}
    arrays["shape_net"] = np.array(owners, dtype=np.int64)
    return SimpleNamespace(arrays=arrays)


def nearby():
    return pipeline.near_groups(snapshot(), REACH)


def ids(groups):
    return [group.id for group in groups]


def nets(*names):
    return [NETS.index(name) for name in names]


def above(net, gap, x0=2000, length=6000, width=72):
    top = WIRES[net][3]
    return (x0, top + gap, x0 + length, top + gap + width)


def below(net, gap, x0=2000, length=6000, width=72):
    bottom = WIRES[net][1]
    return (x0, bottom - gap - width, x0 + length, bottom - gap)


def strap(number, *boxes, couples=("far",), farads=1e-15):
    """A chosen group whose estimated coupling falls only on the named nets."""
    return SimpleNamespace(id=number, couplings=[(NETS.index(net), 1000, 24, "parallel", farads) for net in couples],
                           rows=[SimpleNamespace(box=box) for box in boxes])


class PathBench(Bench):
    """Timing in which each costly group pulls r/D down and puts its victim net on the reported path."""

    def __init__(self, monkeypatch, victims):
        super().__init__(monkeypatch, {number: cost for number, (cost, _) in victims.items()})
        self.victims = victims

    def time_database(self, config, database, folder, thresholds=None):
        self.timed.append(list(self.current))
        setup = 20 * PS - sum(self.effects.get(number, 0.0) for number in self.current)
        data = sorted({self.victims[number][1] for number in self.current if number in self.victims})
        paths = {"setup": {"r/D": {"data": data, "launch": [], "capture": []}}}
        return timing_of(setup, paths=paths if setup < thresholds["func/slow"]["setup"] else {})


# nearby

def test_reach_is_the_specified_micron():
    assert pipeline.NEAR_UM == REACH_UM


def test_groups_within_reach_come_nearest_first():
    crossing = strap(3, (9000, -500, 9072, 600))
    groups = [
        strap(1, above("a", 800)),
        strap(2, above("b", 200)),
        crossing,
        strap(4, above("a", REACH + 1)),
        strap(5, above("c", 6000), below("b", 500)),
        strap(6, above("c", 300)),
    ]
    assert ids(nearby()(groups, nets("a", "b"))) == [3, 2, 5, 1]


def test_a_group_just_beyond_reach_is_not_near():
    right = WIRES["a"][2]
    groups = [
        strap(1, (right + REACH - 1, 0, right + REACH + 5000, 72)),
        strap(2, (right + REACH + 1, 0, right + REACH + 5000, 72)),
        strap(3, above("a", REACH - 1)),
        strap(4, above("a", REACH + 1)),
    ]
    assert sorted(ids(nearby()(groups, nets("a")))) == [1, 3]


def test_at_least_adds_the_nearest_whatever_their_distance():
    beyond = [strap(1, above("c", 3000)), strap(2, above("c", 2000)), strap(3, above("c", 5000)),
              strap(4, above("c", 4000))]
    find = nearby()
    assert find(beyond, nets("c")) == []
    assert ids(find(beyond, nets("c"), at_least=2)) == [2, 1]
    assert ids(find(beyond, nets("c"), at_least=10)) == [2, 1, 4, 3]

    within = [strap(5, above("c", 500)), strap(6, above("c", 700))]
    assert ids(find(beyond + within, nets("c"), at_least=1)) == [5, 6]
    assert ids(find(beyond + within, nets("c"), at_least=3)) == [5, 6, 2]


def test_nets_without_shapes_give_nothing():
    groups = [strap(1, above("a", 0)), strap(2, above("b", 5000))]
    find = nearby()
    unrouted = len(NETS) + 3
    assert find(groups, []) == []
    assert find(groups, [unrouted]) == []
    assert find(groups, [unrouted], at_least=2) == []
    assert find([], nets("a"), at_least=2) == []


def test_supply_shapes_never_count():
    on_rail = strap(1, (5000, -4000, 5072, -3900))
    beside_rail = strap(2, (40200, 5000, 40272, 12000))
    near_a = strap(3, above("a", 2500))
    find = nearby()
    assert find([on_rail, beside_rail], [VDD, VSS]) == []
    assert find([on_rail, beside_rail], [VDD, VSS], at_least=2) == []
    assert find([on_rail, beside_rail, near_a], nets("a") + [VDD, VSS]) == []
    assert ids(find([on_rail, beside_rail, near_a], nets("a") + [VDD, VSS], at_least=1)) == [3]


# back-out rounds

def test_groups_near_an_uncoupled_failing_path_are_removed(monkeypatch, tmp_path):
    bench = Bench(monkeypatch, {1: 3 * PS})
    groups = [
        strap(1, above("a", 500)),
        strap(2, (WIRES["clk"][2] + 900, 5000, WIRES["clk"][2] + 972, 12000)),
        strap(3, above("c", 5000)),
        strap(4, (5000, -4000, 5072, -3900)),
        strap(5, above("far", 100)),
    ]
    outcome = verify.verify_and_back_out(config(), context(), groups, bench.write_copy, tmp_path,
                                         start=timing_of(20 * PS), nearby=nearby())
    assert sorted(outcome.rounds[0].removed) == [1, 2]
    assert bench.timed == [[1, 2, 3, 4, 5], [3, 4, 5]]
    assert ids(outcome.groups) == [3, 4, 5] and outcome.timed
    rounds = (tmp_path / "rounds.tsv").read_text().splitlines()
    assert rounds[1].split("\t")[:3] == ["round1", "5", "no"]
    assert rounds[2].split("\t")[:3] == ["round2", "3", "yes"]


def test_estimated_effect_comes_before_nearness(monkeypatch, tmp_path):
    bench = Bench(monkeypatch, {2: 3 * PS})
    groups = [strap(1, above("b", 300)), strap(2, above("c", 5000), couples=("a",), farads=2e-15),
              strap(3, above("c", 6000))]
    outcome = verify.verify_and_back_out(config(), context(), groups, bench.write_copy, tmp_path,
                                         start=timing_of(20 * PS), nearby=nearby())
    assert outcome.rounds[0].removed == [2]
    assert bench.timed == [[1, 2, 3], [1, 3]]


def test_the_nearest_tenth_goes_when_nothing_is_within_reach(monkeypatch, tmp_path):
    bench = Bench(monkeypatch, {1: 3 * PS})
    groups = [strap(number, above("c", 1000 + 400 * number)) for number in range(20, 0, -1)]
    outcome = verify.verify_and_back_out(config(), context(), groups, bench.write_copy, tmp_path,
                                         start=timing_of(20 * PS), nearby=nearby())
    assert sorted(outcome.rounds[0].removed) == [1, 2]
    assert bench.timed[1] == list(range(20, 2, -1))
    assert ids(outcome.groups) == list(range(20, 2, -1)) and outcome.timed


def test_a_small_set_loses_at_least_its_nearest_group(monkeypatch, tmp_path):
    bench = Bench(monkeypatch, {3: 3 * PS})
    gaps = {1: 4000, 2: 3000, 3: 1500, 4: 2500, 5: 6000}
    groups = [strap(number, above("c", gap)) for number, gap in gaps.items()]
    outcome = verify.verify_and_back_out(config(), context(), groups, bench.write_copy, tmp_path,
                                         start=timing_of(20 * PS), nearby=nearby())
    assert outcome.rounds[0].removed == [3]
    assert bench.timed == [[1, 2, 3, 4, 5], [1, 2, 4, 5]]
    assert ids(outcome.groups) == [1, 2, 4, 5]


def test_without_nearby_nothing_is_removed(monkeypatch, tmp_path):
    bench = Bench(monkeypatch, {3: 3 * PS})
    gaps = {1: 4000, 2: 3000, 3: 1500, 4: 2500, 5: 6000}
    groups = [strap(number, above("c", gap)) for number, gap in gaps.items()]
    outcome = verify.verify_and_back_out(config(rounds=2), context(), groups, bench.write_copy, tmp_path,
                                         start=timing_of(20 * PS))
    assert outcome.rounds[0].removed == []
    assert bench.timed == [[1, 2, 3, 4, 5]] * 3
    assert outcome.groups == [] and not outcome.timed


# clean-up

def test_cleanup_leaves_out_groups_near_any_failed_path(monkeypatch, tmp_path):
    # round 1 fails on a through the estimated coupling of group 2, and round 2 on b through group 5, which the
    # refill brings in. groups 4 and 5 carry no estimated effect, so only their distance to those wires removes them.
    bench = PathBench(monkeypatch, {2: (3 * PS, "a"), 5: (2 * PS, "b")})
    groups = [strap(2, above("c", 5000), couples=("a",), farads=2e-15), strap(4, above("a", 600)),
              strap(3, above("c", 6000)), strap(6, above("far", 100), (5000, -4000, 5072, -3900))]
    late = strap(5, below("b", 400))
    offered = []

    def refill(kept, removed, locked):
        offered.append(list(locked))
        return kept + [late]

    outcome = verify.verify_and_back_out(config(rounds=2), context(), groups, bench.write_copy, tmp_path,
                                         refill=refill, start=timing_of(20 * PS), nearby=nearby())
    assert offered == [nets("a")]
    assert bench.timed == [[2, 4, 3, 6], [4, 3, 6, 5], [3, 6]]
    assert ids(outcome.groups) == [3, 6] and outcome.timed
    assert sorted(outcome.rounds[-2].removed) == [4, 5]
    assert (tmp_path / "rounds.tsv").read_text().splitlines()[-1].startswith("cleanup\t2\tyes")
