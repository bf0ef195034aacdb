import tomllib
from pathlib import Path

import numpy as np
import pytest

from jessamine.candidates import Candidate
from jessamine.model import DropModel
from jessamine.selection import LayerRule, Rules, Selection, Settings, assign_reasons, hotspots_of

from drop_networks import net_graph, quiet_ground

CASE = tomllib.loads((Path(__file__).resolve().parents[1] / "cases" / "compound" / "review_rail.toml").read_text())
RULES = Rules(metals={"M4": LayerRule("H", 48, 24), "M5": LayerRule("V", 48, 24)}, cuts={})
STACKS = ["kit", "single_cut"]


def rail(stacks):
    """The buffer's VDD rail between two stock stacks, and its own drop as the VSS net adds none."""
    figures = CASE[stacks]
    below, v4 = figures["below_pad_ohms"], figures["v4_ohms"]
    wires = [(2, 3, CASE["rail_ohms"]), (3, 4, CASE["rail_ohms"])]
    vias = [(2, 5, below, 2), (5, 0, v4, 4), (4, 6, below, 2), (6, 1, v4, 4)]
    power = net_graph("power", CASE["nodes"], wires, CASE["feeds"], [(CASE["buffer"], 0, 1.0)], vias=vias)
    return DropModel(power, quiet_ground(1), np.array([CASE["current_a"]]), np.zeros(1, np.int8), 0.7)


def strap(number, stacks, compound, family=("power", "M4", 0), hotspot=1):
    """The M4 strap from pad to pad, alone or with a V2-V3 stack from its middle down to the buffer's rail."""
    base = len(CASE["nodes"])
    half = 2.0 / CASE["strap_ohms"]
    if compound:
        edges = [(5, base, half), (base, 6, half), (CASE["buffer"], base, 1.0 / CASE[stacks]["new_stack_ohms"])]
        new_nodes = [tuple(CASE["middle"])]
    else:
        edges, new_nodes = [(5, 6, 1.0 / CASE["strap_ohms"])], []
    return Candidate(id=number, net="power", kind="strap", rows=[], anchors=[5, 6] + ([CASE["buffer"]] * compound),
                     edges=edges, new_nodes=new_nodes, track_use={0: 5400}, couplings=[], hotspot=hotspot,
                     layer="M4", base=base, stacks=int(compound), family=family)


def settings(**extra):
    return Settings(limit=0.035, threshold=0.0012, link=5400, **extra)


def buffer_drop(model):
    return float(model.cell_drops().combined[0])


def selection_of(model, pool):
    graph = model.graphs["power"]
    x, y = graph.node_x[graph.load_node], graph.node_y[graph.load_node]
    hotspots = hotspots_of(model, x, y, settings())
    assert [hotspot.name for hotspot in hotspots] == ["H1"]
    return Selection(model, hotspots, pool, settings(batch=4), RULES).run()


@pytest.mark.parametrize("stacks", STACKS)
def test_start_drop_of_the_buffer_is_its_own_path(stacks):
    drop = buffer_drop(rail(stacks))
    assert drop / CASE["current_a"] == pytest.approx(CASE[stacks]["own_ohms"], abs=0.01)
    assert drop * 1e3 == pytest.approx(CASE[stacks]["own_mv"], abs=1e-3)


@pytest.mark.parametrize("stacks", STACKS)
def test_strap_on_the_stock_pads_alone_scores_zero(stacks):
    model = rail(stacks)
    update = model.reduce(strap(1, stacks, compound=False))
    adjoint = model.adjoint(np.array([1.0]))
    assert abs(model.first_order(update, adjoint)) < 1e-15

    exact, = model.exact_cell_deltas([update])
    assert abs(float(np.ravel(exact)[0])) < 1e-12
    assert buffer_drop(model.extended([update])) == pytest.approx(buffer_drop(model), abs=1e-12)


@pytest.mark.parametrize("stacks", STACKS)
def test_strap_with_its_stack_at_the_middle_cuts_the_buffer_drop(stacks):
    model = rail(stacks)
    start = buffer_drop(model)
    update = model.reduce(strap(2, stacks, compound=True))
    after = buffer_drop(model.extended([update]))
    assert after / CASE["current_a"] == pytest.approx(CASE[stacks]["compound_ohms"], abs=0.01)
    assert after * 1e3 == pytest.approx(CASE[stacks]["compound_mv"], abs=1e-3)

    # the first-order score and the exact update see the same gain
    exact, = model.exact_cell_deltas([update])
    assert float(np.ravel(exact)[0]) == pytest.approx(after - start, rel=1e-6)
    assert model.first_order(update, model.adjoint(np.array([1.0]))) < -1e-4


def test_kit_stacks_give_about_half_the_drop_back():
    model = rail("kit")
    after = buffer_drop(model.extended([model.reduce(strap(2, "kit", compound=True))]))
    assert 1 - after / buffer_drop(model) == pytest.approx(0.486, abs=0.001)


@pytest.mark.parametrize("stacks", STACKS)
@pytest.mark.parametrize("family", [("power", "M4", 0), None], ids=["variants", "separate"])
def test_selection_takes_the_compound_strap(stacks, family):
    model = rail(stacks)
    pool = [strap(1, stacks, compound=False, family=family), strap(2, stacks, compound=True, family=family)]
    result = selection_of(model, pool)
    assert [candidate.id for candidate in result.taken] == [2]
    assert [candidate.id for candidate in result.compound_taken()] == [2]
    assert buffer_drop(result.model) * 1e3 == pytest.approx(CASE[stacks]["compound_mv"], abs=1e-3)


@pytest.mark.parametrize("stacks", STACKS)
def test_without_compound_joins_the_hot_spot_saturates(stacks):
    # no M4 metal exists over the rail's middle, so no stack can land there until a strap is taken
    model = rail(stacks)
    result = selection_of(model, [strap(1, stacks, compound=False)])
    assert result.taken == []
    assert [state.status for state in result.states] == ["saturated"]
    state, = assign_reasons(result, settings())
    assert (state.status, state.ending) == ("left", "saturated")
    assert buffer_drop(result.model) == pytest.approx(buffer_drop(model), abs=1e-12)


# a second batch that lands on the first batch's metal

def stub():
    """A cell of 0.5 mA at the far end of a 40 ohm rail stub whose stack (20 ohm) meets an M5 node 4 ohm from
    the held M6 node: 64 ohm and 32 mV.

    Nodes: 0 held M6, 1 M5 above the stack, 2 rail at the stack, 3 rail at the cell."""
    power = net_graph("power", [(0, 0, 6), (0, 0, 5), (0, 0, 2), (4000, 0, 2)],
                      [(2, 3, 40.0)], [0], [(3, 0, 1.0)], vias=[(1, 0, 4.0, 5), (2, 1, 20.0, 2)])
    return DropModel(power, quiet_ground(1), np.array([0.5e-3]), np.zeros(1, np.int8), 0.7)


def first_strap():
    """M5 strap from the held M6 node (10 ohm) to a new node, with a 30 ohm stack down to the rail at the stack.
    Alone it puts 40 ohm beside the 24 ohm path: 15 + 40 = 55 ohm, 27.5 mV at the cell."""
    return Candidate(id=21, net="power", kind="strap", rows=[], anchors=[0, 2], edges=[(0, 4, 0.1), (4, 2, 1 / 30)],
                     new_nodes=[(4000, 2000, 5)], track_use={0: 4000}, couplings=[], hotspot=1, layer="M5", base=4,
                     stacks=1)


def landing_strap(first):
    """M4 strap made after the first is chosen: from the first strap's new node (6 ohm) to a new node above the
    cell, with a 14 ohm stack down to it. Its own node is numbered after the first strap's."""
    landing = first.base
    own = first.base + len(first.new_nodes)
    return Candidate(id=22, net="power", kind="strap", rows=[], anchors=[landing, 3],
                     edges=[(landing, own, 1 / 6), (own, 3, 1 / 14)], new_nodes=[(4000, 0, 4)],
                     track_use={0: 2000}, couplings=[], hotspot=1, layer="M4", base=own, joins=(first.id,), stacks=1)


def landing_drop():
    """Cell drop with both straps, from a hand solve of the five-node network."""
    conductance = np.zeros((5, 5))
    for a, b, ohms in [(0, 1, 4.0), (1, 2, 20.0), (2, 3, 40.0), (0, 4, 10.0), (4, 2, 30.0), (4, 5, 6.0),
                       (5, 3, 14.0)]:
        a, b = a - 1, b - 1
        for i, j, sign in ((a, a, 1), (b, b, 1), (a, b, -1), (b, a, -1)):
            if i >= 0 and j >= 0:
                conductance[i, j] += sign / ohms
    load = np.zeros(5)
    load[2] = 0.5e-3
    return float(np.linalg.solve(conductance, load)[2])


def test_second_batch_lands_on_the_first_batch_strap():
    model = stub()
    assert buffer_drop(model) * 1e3 == pytest.approx(32.0)
    first = first_strap()
    calls = []

    def regenerate(batch, focus):
        calls.append(([candidate.id for candidate in batch], dict(focus)))
        if [candidate.id for candidate in batch] == [21]:
            return [landing_strap(batch[0])]
        return []

    graph = model.graphs["power"]
    x, y = graph.node_x[graph.load_node], graph.node_y[graph.load_node]
    s = Settings(limit=0.035, threshold=0.010, link=5400, batch=1)
    hotspots = hotspots_of(model, x, y, s)
    result = Selection(model, hotspots, [first], s, RULES, regenerate=regenerate).run()

    assert calls and calls[0][0] == [21]
    assert [candidate.id for candidate in result.taken] == [21, 22]
    assert len(result.batches) >= 2
    assert 22 in result.regenerated
    assert [candidate.id for candidate in result.joining_taken()] == [22]
    assert buffer_drop(result.model) == pytest.approx(landing_drop(), rel=1e-9)
    assert landing_drop() * 1e3 < 27.5


def test_landing_strap_scores_on_the_grown_model():
    first = first_strap()
    grown = stub().with_candidates([first])
    assert buffer_drop(grown) * 1e3 == pytest.approx(27.5)
    both = stub().with_candidates([first, landing_strap(first)])
    assert buffer_drop(both) == pytest.approx(landing_drop(), rel=1e-9)
