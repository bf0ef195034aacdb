import numpy as np
import pytest

import jessamine.model as model_module
from jessamine import remodel
from jessamine.model import DropModel, signed_update
from jessamine.odb import discretize

from drop_networks import net_graph, quiet_ground


def ladder_model(count=40):
    # two rails of count nodes joined rung by rung, fed at both ends of the upper one, a cell on every lower node
    positions = [(100 * k, 0, 1) for k in range(count)] + [(100 * k, 50, 2) for k in range(count)]
    resistors = [(k, k + 1, 2.0) for k in range(count - 1)]
    resistors += [(count + k, count + k + 1, 1.0) for k in range(count - 1)]
    resistors += [(k, count + k, 5.0) for k in range(count)]
    power = net_graph("power", positions, resistors, [count, 2 * count - 1], [(k, k, 1.0) for k in range(count)])
    currents = np.linspace(1e-4, 4e-4, count)
    return DropModel(power, quiet_ground(count), currents, np.zeros(count, np.int8), 0.7)


def rungs_moved(count=40):
    """Every rung moved one node to the right on the upper rail, as where a rail's nodes are placed again: the
    old rungs taken away and the new ones added."""
    old = [(k, count + k, -0.2) for k in range(count - 1)]
    new = [(k, count + k + 1, 0.2) for k in range(count - 1)]
    a, b, g = zip(*(old + new))
    return signed_update("power", a, b, g, node_count=2 * count)


def moved_model(count=40):
    positions = [(100 * k, 0, 1) for k in range(count)] + [(100 * k, 50, 2) for k in range(count)]
    resistors = [(k, k + 1, 2.0) for k in range(count - 1)]
    resistors += [(count + k, count + k + 1, 1.0) for k in range(count - 1)]
    resistors += [(k, count + k + 1, 5.0) for k in range(count - 1)] + [(count - 1, 2 * count - 1, 5.0)]
    power = net_graph("power", positions, resistors, [count, 2 * count - 1], [(k, k, 1.0) for k in range(count)])
    currents = np.linspace(1e-4, 4e-4, count)
    return DropModel(power, quiet_ground(count), currents, np.zeros(count, np.int8), 0.7)


def test_update_that_takes_conductance_away_gives_the_changed_grid():
    model = ladder_model()
    update = rungs_moved()
    assert (update.edges()[2] < 0).any()
    expected = moved_model().cell_drops().combined
    assert model.extended([update]).cell_drops().combined == pytest.approx(expected, rel=1e-12, abs=0)


@pytest.mark.parametrize("dense_limit", [1000, 8])
def test_large_update_is_scored_as_the_refactored_grid(monkeypatch, dense_limit):
    # the update holds 79 nodes, so it is scored by conjugate gradients, kept dense or sparse
    monkeypatch.setattr(model_module, "DENSE_LIMIT", dense_limit)
    model = ladder_model()
    update = rungs_moved()
    assert len(update.nodes) > model_module.ITERATED_ABOVE
    assert isinstance(update.matrix, np.ndarray) == (dense_limit == 1000)
    expected = moved_model().cell_drops().combined - model.cell_drops().combined
    delta, = model.exact_cell_deltas([update])
    scale = model.cell_drops().combined.max()
    assert np.abs(delta - expected).max() <= 1e-10 * scale

    # the Woodbury identity gives the same, and stands in where the iteration does not settle
    monkeypatch.setattr(model_module, "ITERATED_ABOVE", 10_000)
    woodbury, = model.exact_cell_deltas([update])
    assert np.abs(woodbury - expected).max() <= 1e-10 * scale
    monkeypatch.setattr(model_module, "ITERATED_ABOVE", 12)
    monkeypatch.setattr(model_module, "CG_ITERATIONS", 1)
    fallback, = model.exact_cell_deltas([update])
    assert np.abs(fallback - expected).max() <= 1e-10 * scale


def test_conductance_that_cancels_leaves_no_node():
    update = signed_update("power", [1, 2, 2], [2, 3, 1], [0.5, 0.25, -0.5], node_count=10)
    assert list(update.nodes) == [2, 3]
    assert update.matrix == pytest.approx(np.array([[0.25, -0.25], [-0.25, 0.25]]))


def test_new_nodes_of_a_signed_update_are_eliminated():
    # 1 ohm into new node 20 and 1 ohm out of it to node 3, with a 2 ohm piece between 1 and 3 taken away
    update = signed_update("power", [1, 20, 1], [20, 3, 3], [1.0, 1.0, -0.5], node_count=10)
    assert list(update.nodes) == [1, 3]
    assert update.matrix == pytest.approx(np.zeros((2, 2)), abs=1e-15)


def sweep_parents(along, shared, centre, radius):
    """Parents of points on one line as the sign-off analysis folds them, by discretize's own merge."""
    ids = np.arange(len(along))
    parent = ids.copy()
    discretize._greedy_merge((ids, np.asarray(along), np.zeros(len(along), dtype=np.int64)), shared, centre, radius,
                             parent)
    return parent


@pytest.mark.parametrize("seed", range(40))
def test_pass_from_the_last_keeper_is_the_analysis_own_merge(seed):
    # a rail of V1 cuts every 36 nm with a few stock stacks off that step, and new points dropped onto it
    rng = np.random.default_rng(seed)
    old = np.unique(np.r_[np.arange(18, 20000, 36), rng.integers(0, 20000, 12)])
    new = np.setdiff1d(rng.integers(0, 20000, rng.integers(1, 4)), old)
    radius = 180
    before = sweep_parents(old, np.zeros(len(old), bool), np.ones(len(old), bool), radius)

    merged = np.unique(np.r_[old, new])
    known = np.isin(merged, old)
    local = np.searchsorted(merged, old)
    old_parent = np.full(len(merged), -1)
    old_parent[local] = local[before]
    found = remodel._resweep(np.arange(len(merged)), merged, known, old_parent, radius)
    expected = sweep_parents(merged, np.zeros(len(merged), bool), np.ones(len(merged), bool), radius)
    assert np.array_equal(found, expected)
