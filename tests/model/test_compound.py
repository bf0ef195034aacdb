import tomllib
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np
import pytest

from jessamine.candidates import closure
from jessamine.model import DropModel
from jessamine.report import move_counts
from jessamine.selection import LayerRule, Rules, Selection, Settings, hotspots_of

from drop_networks import net_graph, quiet_ground

CASES = Path(__file__).resolve().parents[1] / "cases" / "compound"
NO_RULES = Rules(metals={"M5": LayerRule("V", 36, 18, 30)}, cuts={})


@dataclass
class Move:
    """A candidate as the generator makes it: new nodes numbered from base, edges in ohms turned to siemens."""
    id: int
    net: str
    edges: list
    new_nodes: list
    base: int
    hotspot: int = 1
    kind: str = "strap"
    stacks: int = 0
    joins: tuple = ()
    family: tuple = None
    rows: list = field(default_factory=list)
    track_use: dict = field(default_factory=dict)
    couplings: list = field(default_factory=list)

    @property
    def compound(self):
        return self.stacks > 0


def case(name):
    return tomllib.loads((CASES / f"{name}.toml").read_text())


def network(data):
    power = net_graph("power", data["nodes"], data["resistors"], data["feeds"], [(data["cell"], 0, 1.0)])
    return DropModel(power, quiet_ground(1), np.array([data["current_a"]]), np.zeros(1, np.int8), 0.7)


def move(entry, base, stacks=0, ids=None):
    ids = ids or {}

    def node(value):
        if isinstance(value, str):
            owner, offset = value.split("+")
            return ids[owner] + int(offset)
        return int(value)

    edges = [(node(a), node(b), 1.0 / ohms) for a, b, ohms in entry["edges"]]
    return Move(entry["id"], "power", edges, [tuple(point) for point in entry["new_nodes"]], base, stacks=stacks)


def dense_drop(data, extra):
    """Drop at the cell by a dense solve, with extra (a, b, ohms) resistors among numbered nodes."""
    resistors = list(data["resistors"]) + list(extra)
    count = max(max(a, b) for a, b, _ in resistors) + 1
    matrix = np.zeros((count, count))
    for a, b, ohms in resistors:
        matrix[[a, b], [a, b]] += 1 / ohms
        matrix[a, b] -= 1 / ohms
        matrix[b, a] -= 1 / ohms
    free = [node for node in range(count) if node not in data["feeds"]]
    current = np.zeros(count)
    current[data["cell"]] = data["current_a"]
    volts = np.zeros(count)
    volts[free] = np.linalg.solve(matrix[np.ix_(free, free)], current[free])
    return volts[data["cell"]]


def settings(**extra):
    return Settings(limit=0.035, threshold=0.001, link=1500, **extra)


def hotspots(model):
    graph = model.graphs["power"]
    return hotspots_of(model, graph.node_x[graph.load_node], graph.node_y[graph.load_node], settings())


# the clock buffer between two stock stacks

@pytest.fixture
def rail():
    data = case("rail_midpoint")
    model = network(data)
    count = model.graphs["power"].node_count
    moves = {entry["name"]: move(entry, count, stacks=len(entry["new_nodes"])) for entry in data["candidate"]}
    return data, model, moves


def test_start_figures(rail):
    data, model, _ = rail
    drop = model.cell_drops().combined[0]
    assert drop * 1e3 == pytest.approx(data["start_mv"], abs=5e-4)
    assert drop / data["current_a"] == pytest.approx(data["start_ohms"], abs=0.01)


def test_strap_over_the_stock_pads_alone_scores_zero(rail):
    _, model, moves = rail
    update = model.reduce(moves["strap"])
    weight = np.ones(1)
    assert model.first_order(update, model.adjoint(weight)) == pytest.approx(0.0, abs=1e-15)
    assert model.exact_cell_deltas([update])[0][0] == pytest.approx(0.0, abs=1e-12)


def test_strap_with_its_stack_is_one_update_that_cuts_the_drop(rail):
    data, model, moves = rail
    compound = moves["compound"]
    update = model.reduce(compound)
    # the new node is eliminated: one update over the pads and the rail node at the buffer
    assert sorted(update.nodes.tolist()) == [3, 5, 6]
    delta = model.exact_cell_deltas([update])[0][0]
    after = model.cell_drops().combined[0] + delta
    expected = next(entry["after_mv"] for entry in data["candidate"] if entry["name"] == "compound")
    assert after * 1e3 == pytest.approx(expected, abs=5e-4)
    assert after == pytest.approx(dense_drop(data, [(5, 7, 54.7875), (7, 6, 54.7875), (3, 7, 34.4)]), rel=1e-9)
    assert 1 - after / model.cell_drops().combined[0] == pytest.approx(0.425, abs=0.005)


def test_selection_takes_the_compound_candidate(rail):
    data, model, moves = rail
    result = Selection(model, hotspots(model), [moves["strap"], moves["compound"]], settings(), NO_RULES).run()
    assert [c.id for c in result.taken] == [2]
    assert [c.id for c in result.compound_taken()] == [2]
    assert result.model.cell_drops().combined[0] * 1e3 == pytest.approx(1.503, abs=5e-4)
    assert move_counts(result.taken, result.taken)["taken"] == (1, 1, 0)


def test_without_compound_joins_the_hot_spot_saturates(rail):
    _, model, moves = rail
    result = Selection(model, hotspots(model), [moves["strap"]], settings(), NO_RULES).run()
    assert result.taken == []
    assert [state.status for state in result.states] == ["saturated"]
    assert result.model.cell_drops().combined[0] * 1e3 == pytest.approx(2.613, abs=5e-4)


# a second-batch strap that lands on a first-batch strap

@pytest.fixture
def batches():
    data = case("second_batch")
    model = network(data)
    count = model.graphs["power"].node_count
    first = move(data["first"], count, stacks=1)
    twin = move(data["twin"], count, stacks=1)
    made = []

    def regenerate(batch, focus):
        # the selection has numbered the chosen straps' nodes by now; the second lands on the first's
        if first not in batch:
            return []
        assert focus == {1: (3000, 0)}
        base = max(c.base + len(c.new_nodes) for c in batch)
        second = move(data["second"], base, stacks=1, ids={"first": first.base, "own": base})
        second.joins = (first.id,)
        made.append(second)
        return [second]

    return data, model, first, twin, made, regenerate


def test_second_batch_strap_lands_on_the_first(batches):
    data, model, first, twin, made, regenerate = batches
    assert model.cell_drops().combined[0] * 1e3 == pytest.approx(data["start_mv"])
    result = Selection(model, hotspots(model), [first, twin], settings(batch=2), NO_RULES,
                       regenerate=regenerate).run()
    assert sorted(result.batches[0]) == [10, 12] and result.batches[1:] == [[11]]
    assert [c.id for c in result.joining_taken()] == [11]
    assert result.regenerated == [11]

    # the two straps of batch one hold nodes 4 and 5 in the order taken, the second strap node 6
    assert sorted([first.base, twin.base]) == [4, 5] and made[0].base == 6
    own = {first.id: first.base, twin.id: twin.base}
    expected = dense_drop(data, [(0, own[10], 4.0), (own[10], 3, 6.0), (0, own[12], 8.0), (own[12], 3, 12.0),
                                 (own[10], 6, 3.0), (6, 2, 6.0)])
    assert result.model.cell_drops().combined[0] == pytest.approx(expected, rel=1e-9)
    assert model.with_candidates(result.taken).cell_drops().combined[0] == pytest.approx(expected, rel=1e-9)
    assert move_counts(result.taken, result.taken)["taken"] == (3, 3, 1)


def test_without_the_hook_only_the_first_batch_is_taken(batches):
    data, model, first, twin, made, _ = batches
    result = Selection(model, hotspots(model), [first, twin], settings(batch=2), NO_RULES).run()
    assert [sorted(batch) for batch in result.batches] == [[10, 12]]
    expected = dense_drop(data, [(0, 4, 4.0), (4, 3, 6.0), (0, 5, 8.0), (5, 3, 12.0)])
    assert result.model.cell_drops().combined[0] == pytest.approx(expected, rel=1e-9)


def test_a_strap_without_the_metal_it_lands_on_is_dropped(batches):
    data, model, first, twin, made, regenerate = batches
    Selection(model, hotspots(model), [first, twin], settings(batch=2), NO_RULES, regenerate=regenerate).run()
    second = made[0]
    assert [c.id for c in closure([second, twin])] == [12]
    assert [c.id for c in closure([second, first])] == [11, 10]


def test_a_candidate_taken_after_selection_keeps_its_own_nodes(batches):
    data, model, first, twin, made, regenerate = batches
    Selection(model, hotspots(model), [first, twin], settings(batch=2), NO_RULES, regenerate=regenerate).run()
    second = made[0]

    # made against the start and taken by a refill, its new node carries the number of the first strap's
    late = move(data["twin"], first.base)
    late.id = 13
    expected = dense_drop(data, [(0, 4, 4.0), (4, 3, 6.0), (4, 5, 3.0), (5, 2, 6.0), (0, 6, 8.0), (6, 3, 12.0)])
    assert model.with_candidates([first, second, late]).cell_drops().combined[0] == pytest.approx(expected, rel=1e-9)
    with pytest.raises(Exception, match="lands on candidate 10"):
        model.with_candidates([second, late])


# variants of one strap

@pytest.fixture
def family():
    data = case("variants")
    power = net_graph("power", data["nodes"], data["resistors"], data["feeds"],
                      [(node, index, 1.0) for index, node in enumerate(data["cells"])])
    model = DropModel(power, quiet_ground(2), np.array(data["currents_a"]), np.zeros(2, np.int8), 0.7)
    count = power.node_count
    variants = {name: move(data[name], count, stacks=data[name]["stacks"]) for name in ("near", "full")}
    for variant in variants.values():
        variant.family = ("power", "M5", (500, 0, 524, 3000))
    chosen = Settings(limit=data["limit_mv"] * 1e-3, threshold=data["threshold_mv"] * 1e-3, link=1500, batch=1,
                      max_batches=1)
    return model, variants, chosen


def test_near_variant_is_better_for_the_worst_cell_alone(family):
    model, variants, _ = family
    deltas = model.exact_cell_deltas([model.reduce(variants[name]) for name in ("near", "full")])
    near, full = (delta for delta in deltas)
    assert near[0] < full[0] < 0
    assert full.sum() < near.sum()


def test_selection_takes_the_variant_of_largest_overall_gain(family):
    model, variants, chosen = family
    graph = model.graphs["power"]
    spots = hotspots_of(model, graph.node_x[graph.load_node], graph.node_y[graph.load_node], chosen)
    result = Selection(model, spots, [variants["near"], variants["full"]], chosen, NO_RULES).run()
    assert [c.id for c in result.taken] == [2]


class Refuse:
    def __init__(self, refused):
        self.refused = refused

    def allows(self, candidate):
        return candidate.id != self.refused


def test_a_refused_variant_falls_back_on_its_sibling(family):
    model, variants, chosen = family
    graph = model.graphs["power"]
    spots = hotspots_of(model, graph.node_x[graph.load_node], graph.node_y[graph.load_node], chosen)
    result = Selection(model, spots, [variants["near"], variants["full"]], chosen, NO_RULES,
                       gates={"slack-budget": Refuse(2)}).run()
    assert [c.id for c in result.taken] == [1]


def test_report_lists_the_compound_and_joining_counts():
    from jessamine.report import DropFigures, Summary, report_text

    summary = Summary(design="block", volts=0.7, limit_pct=5.0, threshold_pct=3.0,
                      before=DropFigures(0.05, 0.01, 0.06, 10, 20))
    summary.moves = {"taken": (286, 120, 35), "shipped": (250, 100, 30), "made again": 2044}
    lines = report_text(summary).splitlines()
    header = lines.index("candidates  all  compound  on earlier batches")
    assert lines[header + 2].split() == ["taken", "286", "120", "35"]
    assert lines[header + 3].split() == ["shipped", "250", "100", "30"]
    assert "Candidates made again against chosen metal during selection: 2044." in lines
