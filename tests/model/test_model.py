import numpy as np
import pytest

import jessamine.model as model_module

from jessamine.model import DropModel, ModelError, Objective, reduce_edges

from drop_networks import Candidate, net_graph, quiet_ground, two_branch_model


def chain_model():
    # feed 0 -1 ohm- 1 -2 ohm- 2 -4 ohm- 3 on VDD; cells 0..2 at nodes 1..3 drawing 10, 20, 5 mA
    power = net_graph("power", [(0, 0, 6), (1000, 0, 1), (2000, 0, 1), (3000, 0, 1)],
                      [(0, 1, 1.0), (1, 2, 2.0), (2, 3, 4.0)], [0],
                      [(1, 0, 1.0), (2, 1, 1.0), (3, 2, 1.0)])
    # VSS: feed 0 -3 ohm- 1, every cell on node 1
    ground = net_graph("ground", [(0, 0, 6), (3000, 0, 1)], [(0, 1, 3.0)], [0],
                       [(1, 0, 1.0), (1, 1, 1.0), (1, 2, 1.0)])
    return DropModel(power, ground, np.array([0.010, 0.020, 0.005]), np.zeros(3, np.int8), 0.7)


def test_resistor_chain_by_hand():
    drops = chain_model().cell_drops()
    # VDD: 35 mA through 1 ohm, 25 mA through 2 ohm, 5 mA through 4 ohm
    assert drops.vdd == pytest.approx([0.035, 0.085, 0.105])
    # VSS: all 35 mA through 3 ohm
    assert drops.vss == pytest.approx([0.105] * 3)
    assert drops.combined == pytest.approx([0.140, 0.190, 0.210])


def test_load_shares_are_averaged():
    power = net_graph("power", [(0, 0, 6), (1000, 0, 1), (2000, 0, 1)], [(0, 1, 1.0), (1, 2, 1.0)], [0],
                      [(1, 0, 0.5), (2, 0, 0.5)])
    model = DropModel(power, quiet_ground(1), np.array([0.010]), np.zeros(1, np.int8), 0.7)
    # 10 mA through the first ohm, 5 mA through the second: nodes at 10 and 15 mV
    assert model.cell_drops().vdd == pytest.approx([0.0125])


def test_strap_through_new_nodes_reduces_to_series_conductance():
    update = reduce_edges("power", [(1, 10, 1.0), (10, 11, 0.5), (11, 3, 1.0)], node_count=4)
    assert list(update.nodes) == [1, 3]
    # 1 + 2 + 1 ohm in series
    assert update.matrix == pytest.approx(np.array([[0.25, -0.25], [-0.25, 0.25]]))


def test_star_of_new_node_reduces_to_delta():
    # three 1 S arms to one new centre give 1/3 S between each pair
    update = reduce_edges("power", [(0, 9, 1.0), (1, 9, 1.0), (2, 9, 1.0)], node_count=3)
    a, b, g = update.edges()
    assert sorted(zip(a.tolist(), b.tolist())) == [(0, 1), (0, 2), (1, 2)]
    assert g == pytest.approx([1 / 3] * 3)


def test_dangling_new_nodes_are_dropped():
    update = reduce_edges("power", [(1, 10, 1.0), (10, 11, 1.0)], node_count=4)
    assert update.empty


def test_woodbury_matches_refactor():
    model = chain_model()
    update = model.reduce(Candidate(1, "power", [(0, 10, 2.0), (10, 3, 2.0)]))
    delta = model.exact_cell_deltas([update])[0]
    refactored = model.extended([update]).cell_drops().combined
    assert model.cell_drops().combined + delta == pytest.approx(refactored, abs=1e-12)


def test_adjoint_gradient_matches_finite_difference():
    model = chain_model()
    objective = Objective(cells=np.arange(3), limit=0.150, temperature=0.005, excess_weight=0.5)
    combined = model.cell_drops().combined
    adjoint = model.adjoint(objective.gradient(combined))
    for edges in ([(0, 2, 1.0)], [(1, 3, 1.0)], [(0, 3, 1.0)]):
        unit = model.reduce(Candidate(1, "power", edges))
        small = model.reduce(Candidate(2, "power", [(a, b, 1e-6) for a, b, _ in edges]))
        predicted = model.first_order(unit, adjoint) * 1e-6
        moved = combined + model.exact_cell_deltas([small])[0]
        assert objective.value(moved) - objective.value(combined) == pytest.approx(predicted, rel=1e-4)


def test_two_branch_strap_lifts_the_saturated_cell():
    # the case of a strap that helps one branch and drags the other
    model = two_branch_model()
    assert model.cell_drops().combined * 1e3 == pytest.approx([15.0, 37.0, 36.0])
    update = model.reduce(Candidate(1, "power", [(1, 3, 1.0)]))
    after = model.cell_drops().combined + model.exact_cell_deltas([update])[0]
    assert after * 1e3 == pytest.approx([20.25, 42.25, 25.5])


def test_loaded_island_is_an_error():
    power = net_graph("power", [(0, 0, 6), (1, 0, 1), (2, 0, 1), (3, 0, 1)], [(0, 1, 1.0), (2, 3, 1.0)], [0],
                      [(1, 0, 1.0), (3, 1, 1.0)])
    with pytest.raises(ModelError, match="no path to a feed"):
        DropModel(power, quiet_ground(2), np.array([0.01, 0.01]), np.zeros(2, np.int8), 0.7)


def test_net_without_feed_is_an_error():
    power = net_graph("power", [(0, 0, 6), (1, 0, 1)], [(0, 1, 1.0)], [], [(1, 0, 1.0)])
    with pytest.raises(ModelError, match="no feed"):
        DropModel(power, quiet_ground(1), np.array([0.01]), np.zeros(1, np.int8), 0.7)


def test_standard_cell_without_load_node_is_an_error():
    power = net_graph("power", [(0, 0, 6), (1, 0, 1)], [(0, 1, 1.0)], [0], [(1, 0, 1.0)])
    with pytest.raises(ModelError, match="no load node"):
        DropModel(power, quiet_ground(2), np.array([0.01, 0.01]), np.zeros(2, np.int8), 0.7)


def test_macro_current_loads_the_grid_but_is_not_a_cell():
    power = net_graph("power", [(0, 0, 6), (1, 0, 4), (2, 0, 1)], [(0, 1, 1.0), (1, 2, 1.0)], [0],
                      [(1, 0, 1.0), (2, 1, 1.0)])
    model = DropModel(power, quiet_ground(2), np.array([0.004, 0.001]), np.array([1, 0], np.int8), 0.7)
    assert list(model.cells) == [1]
    # 5 mA through the first ohm, 1 mA through the second
    assert model.cell_drops().vdd == pytest.approx([0.006])


def test_drop_breakdown_splits_rail_and_grid():
    # feed -1 ohm M5- node 1 -via V1 0.5 ohm- M1 rail node 2 -2 ohm M1- node 3 (cell)
    power = net_graph("power", [(0, 0, 5), (0, 0, 5), (0, 0, 1), (2000, 0, 1)],
                      [(0, 1, 1.0), (2, 3, 2.0)], [0], [(3, 0, 1.0)], vias=[(1, 2, 0.5, 1)])
    model = DropModel(power, quiet_ground(1), np.array([0.010]), np.zeros(1, np.int8), 0.7)
    total, below = model.drop_breakdown(0, below_metal=3, below_cut=2)
    assert total == pytest.approx(0.035)
    # 20 mV across the M1 rail and 5 mV across V1
    assert below == pytest.approx(0.025)


def test_refined_graph_splits_an_edge_and_keeps_the_drops():
    model = chain_model()
    graph, ids = model.graphs["power"].refined([(1500, 0, 1), (1250, 0, 1), (2000, 0, 1), (2500, 5, 1)])
    assert ids[2] == 2 and ids[3] == -1
    assert list(ids[:2]) == [5, 4]
    refined = DropModel(graph, model.graphs["ground"], model.inst_current, model.inst_kind, 0.7)
    assert refined.cell_drops().combined == pytest.approx(model.cell_drops().combined)
    # 25 mA across a quarter and a half of the 2 ohm edge
    assert refined.node_drop("power")[ids[:2]] == pytest.approx([0.035 + 0.025, 0.035 + 0.0125])


def test_long_strap_reduces_the_same_either_way(monkeypatch):
    # 60 new nodes in a chain with a via to an existing node every sixth one, and a dangling end
    chain = [(100 + i, 101 + i, 2.0) for i in range(59)]
    taps = [(100 + i, i % 5, 0.5) for i in range(0, 50, 6)]
    monkeypatch.setattr(model_module, "SMALL_REDUCTION", 1000)
    eliminated = reduce_edges("power", chain + taps, node_count=5)
    monkeypatch.setattr(model_module, "SMALL_REDUCTION", 0)
    factored = reduce_edges("power", chain + taps, node_count=5)
    assert list(eliminated.nodes) == list(factored.nodes) == [0, 1, 2, 3, 4]
    assert eliminated.matrix == pytest.approx(factored.matrix, rel=1e-12, abs=1e-15)
    assert eliminated.matrix.sum(axis=1) == pytest.approx(np.zeros(5), abs=1e-12)
