from collections import Counter

import numpy as np
import pytest

from jessamine.hotspots import find_hotspots
from jessamine.model import DropModel
from jessamine.selection import (Geometry, LayerRule, Result, Rules, Selection, SelectionError, Settings,
                                 assign_reasons, hotspots_of, leftover_reason, raises, saturation_solve)

from drop_networks import Candidate, Row, net_graph, quiet_ground, two_branch_model

NO_RULES = Rules(metals={"M5": LayerRule("V", 36, 18, 30)}, cuts={})


def settings(limit=0.035, **extra):
    return Settings(limit=limit, threshold=0.021, link=1500, **extra)


def positions_of(model):
    x = np.array([model.graphs["power"].node_x[n] for n in model.graphs["power"].load_node])
    y = np.array([model.graphs["power"].node_y[n] for n in model.graphs["power"].load_node])
    return x, y


def test_strap_that_lifts_a_saturated_cell_is_rejected():
    # node a 1 ohm to feed with 15 mA, cell m 22 mV below a at 37 mV; node c 2 ohm with 18 mA
    model = two_branch_model()
    x, y = positions_of(model)
    hotspots = hotspots_of(model, x, y, settings())
    assert [h.name for h in hotspots] == ["H1", "H2"]
    assert [int(h.worst_cell) for h in hotspots] == [1, 2]

    # the 1 ohm strap a-c lowers c to 25.5 mV but lifts m to 42.3 mV
    strap = Candidate(1, "power", [(1, 3, 1.0)], hotspot=2)
    result = Selection(model, hotspots, [strap], settings(), NO_RULES).run()
    assert result.taken == []
    assert result.rejected["limit"] == 1
    assert result.model.cell_drops().combined * 1e3 == pytest.approx([15.0, 37.0, 36.0])
    assert [state.status for state in result.states] == ["exhausted", "saturated"]


def test_joint_check_backs_out_a_candidate_that_lifts_a_cell():
    model = two_branch_model()
    x, y = positions_of(model)
    hotspots = hotspots_of(model, x, y, settings())
    strap = Candidate(1, "power", [(1, 3, 1.0)], hotspot=2)
    selection = Selection(model, hotspots, [strap], settings(), NO_RULES)
    settled, accepted = selection.settle(model, model.cell_drops().combined, [0])
    assert accepted == []
    assert selection.rejected["limit"] == 1
    assert settled.cell_drops().combined * 1e3 == pytest.approx([15.0, 37.0, 36.0])


def test_raise_rule():
    before = np.array([0.030, 0.036, 0.020])
    assert not raises(before, np.array([0.031, 0.035, 0.019]), 0.035, 1e-7)
    # lifts the worst
    assert raises(before, np.array([0.030, 0.0361, 0.020]), 0.035, 1e-7)
    # lifts a cell that ends above the limit while the worst falls
    assert raises(before, np.array([0.0355, 0.034, 0.020]), 0.035, 1e-7)


def held_and_movable():
    """Hot spot A held by its M1 rail, hot spot B with a free fix.

    Nodes: 0 feed, 1 a (1 ohm to feed), 2 cell A on an M1 rail 2.5 ohm below a, 3 b (2 ohm to feed)."""
    power = net_graph("power", [(0, 0, 6), (1000, 0, 5), (1000, 1000, 1), (9000, 0, 5)],
                      [(0, 1, 1.0), (1, 2, 2.5), (0, 3, 2.0)], [0], [(2, 0, 1.0), (3, 1, 1.0)])
    return DropModel(power, quiet_ground(2), np.array([0.012, 0.0196]), np.zeros(2, np.int8), 0.7)


def test_a_held_hot_spot_does_not_stop_the_movable_one():
    model = held_and_movable()
    x, y = positions_of(model)
    hotspots = hotspots_of(model, x, y, settings())
    assert [round(h.combined * 1e3, 3) for h in hotspots] == [42.0, 39.2]

    # A's only candidate ties it to b, which would lift it; B's gets a second 2 ohm path
    candidates = [Candidate(1, "power", [(1, 3, 1.0)], hotspot=1),
                  Candidate(2, "power", [(0, 3, 0.5)], hotspot=2)]
    s = settings(rail_metal=3, rail_cut=2)
    result = Selection(model, hotspots, candidates, s, NO_RULES).run()
    assert [c.id for c in result.taken] == [2]
    states = assign_reasons(result, s)
    assert [(state.status, state.reason) for state in states] == [("left", "below-tool-layers"), ("fixed", "-")]
    assert states[0].ending == "saturated"
    assert states[1].after * 1e3 == pytest.approx(19.6)


class RefusingGate:
    def __init__(self, refused):
        self.refused = set(refused)
        self.booked = set()

    def allows(self, candidate):
        if candidate.id in self.refused:
            return False
        self.booked.add(candidate.id)
        return True

    def release(self, candidate):
        self.booked.discard(candidate.id)


def test_gate_refusal_is_counted_and_becomes_the_reason():
    model = held_and_movable()
    x, y = positions_of(model)
    hotspots = hotspots_of(model, x, y, settings())
    candidates = [Candidate(2, "power", [(0, 3, 0.5)], hotspot=2)]
    gate = RefusingGate({2})
    s = settings(rail_metal=3, rail_cut=2)
    result = Selection(model, hotspots, candidates, s, NO_RULES, gates={"slack-budget": gate}).run()
    assert result.taken == []
    assert result.rejected["slack-budget"] == 1
    states = assign_reasons(result, s, barred={2: {"protection": 0}})
    assert states[1].reason == "slack-budget"


def test_unknown_gate_cause_is_an_error():
    model = held_and_movable()
    with pytest.raises(SelectionError, match="unknown cause"):
        Selection(model, [], [], settings(), NO_RULES, gates={"weather": RefusingGate(())})


def test_leftover_reasons():
    assert leftover_reason(0.040, 0.030, {"protection": 9}) == "below-tool-layers"
    assert leftover_reason(0.040, 0.010, {"protection": 9, "reserve": 3}) == "protected"
    assert leftover_reason(0.040, 0.010, {"reserve": 3, "macro": 3}) == "macro"
    assert leftover_reason(0.040, 0.010, {}) == "no-free-track"
    with pytest.raises(SelectionError):
        leftover_reason(0.040, 0.010, {"weather": 1})


def x_y_case():
    """Limit case: node a 1 ohm to feed, 15 mA, cell m 22 mV below a at 37 mV; node c 2 ohm, 15 mA."""
    model = two_branch_model(current_a_total=0.015, current_m=0.011, current_c=0.015)
    x_strap = Candidate(1, "power", [(0, 1, 0.25)], hotspot=1)
    y_strap = Candidate(2, "power", [(1, 3, 1.0)], hotspot=1)
    return model, [x_strap, y_strap]


def test_every_candidate_is_not_the_best_case():
    model, candidates = x_y_case()
    assert model.cell_drops().combined * 1e3 == pytest.approx([15.0, 37.0, 30.0])
    x_only = model.extended([model.reduce(candidates[0])]).cell_drops().combined[1]
    both = model.extended([model.reduce(c) for c in candidates]).cell_drops().combined[1]
    assert x_only * 1e3 == pytest.approx(34.0)
    assert both * 1e3 == pytest.approx(37.789, abs=1e-3)

    # m stays at 37 mV with nothing taken; X alone brings it under 35 mV, so it is not unfixable
    result = Result(model, model, [], [], [], Counter())
    verdict, = saturation_solve(result, candidates, [1], settings(limit=0.035))
    assert not verdict.unfixable
    assert verdict.best * 1e3 == pytest.approx(34.0)
    assert verdict.bound <= 0.035


def test_exhaustive_bound_shows_a_cell_unfixable():
    # with a 33 mV limit no subset of X and Y gets m below 34 mV, though anchors at feed would give 22 mV
    model, candidates = x_y_case()
    result = Result(model, model, [], [], [], Counter())
    verdict, = saturation_solve(result, candidates, [1], settings(limit=0.033))
    assert verdict.unfixable
    assert verdict.method == "near-exhaustive"
    assert verdict.bound * 1e3 == pytest.approx(34.0)


def test_rail_bound_shows_a_cell_unfixable():
    # 12 mA through a 3.5 ohm rail is 42 mV below the only anchor
    power = net_graph("power", [(0, 0, 6), (1000, 0, 5), (1000, 1000, 1)], [(0, 1, 1.0), (1, 2, 3.5)], [0],
                      [(2, 0, 1.0)])
    model = DropModel(power, quiet_ground(1), np.array([0.012]), np.zeros(1, np.int8), 0.7)
    strap = Candidate(1, "power", [(0, 1, 1.0)])
    result = Result(model, model.extended([model.reduce(strap)]), [strap], [], [], Counter())
    verdict, = saturation_solve(result, [strap], [0], settings())
    assert verdict.unfixable
    assert verdict.method == "anchors-at-feed"
    assert verdict.bound * 1e3 == pytest.approx(42.0)
    assert verdict.after * 1e3 == pytest.approx(48.0)


def wire(x0, y0, x1, y1):
    return Row("wire", "M5", x0, y0, x1, y1)


def test_geometry_conflicts_and_neighbours():
    candidates = [
        Candidate(1, "power", [], rows=[wire(982, 0, 1000, 5000)]),
        Candidate(2, "ground", [], rows=[wire(1018, 0, 1036, 5000)]),
        Candidate(3, "power", [], rows=[wire(982, 5020, 1000, 8000)]),
        Candidate(4, "power", [], rows=[wire(982, 5040, 1000, 9000)]),
        Candidate(5, "power", [], rows=[wire(1054, 0, 1072, 5000)]),
        Candidate(6, "power", [], rows=[wire(990, 100, 1008, 4000)]),
    ]
    geometry = Geometry(candidates, NO_RULES)
    first = geometry.index([0])
    relations = [geometry.against(first, index) for index in range(1, 6)]
    # adjacent track: neighbour; same track 20 nm apart: under the 30 nm line-end space; 40 nm apart is
    # legal and farther than one pitch; two tracks over: nothing; half a track over: overlap
    assert relations == ["neighbour", "conflict", None, None, "conflict"]
    assert geometry.against(geometry.index([1]), 4) == "neighbour"


def test_geometry_refuses_unknown_layers():
    with pytest.raises(SelectionError, match="unknown metal layer"):
        Geometry([Candidate(1, "power", [], rows=[Row("wire", "M7", 0, 0, 18, 100)])], NO_RULES)


def test_chosen_conflict_bars_for_good_and_neighbour_waits():
    model = held_and_movable()
    x, y = positions_of(model)
    hotspots = hotspots_of(model, x, y, settings())
    candidates = [Candidate(2, "power", [(0, 3, 0.1)], hotspot=2, rows=[wire(982, 0, 1000, 5000)]),
                  Candidate(3, "power", [(0, 3, 0.05)], hotspot=2, rows=[wire(1018, 0, 1036, 5000)]),
                  Candidate(4, "power", [(0, 3, 0.04)], hotspot=2, rows=[wire(982, 5020, 1000, 8000)])]
    selection = Selection(model, hotspots, candidates, settings(), NO_RULES)

    # the adjacent-track strap waits and the strap 20 nm beyond the end of the first is held too
    batch = []
    selection.pick([2, 1, 0], batch, selection.geometry.index())
    assert batch == [2]
    selection.chosen[2] = True
    selection.geometry.add(selection.placed, 2)

    # next batch: the neighbour is free, the line-end conflict with a chosen strap is barred for good
    batch = []
    selection.pick([1, 0], batch, selection.geometry.index())
    assert batch == [1]
    assert selection.unavailable[0] and selection.rejected["conflict"] == 1


def test_settings_from_the_block_configuration(block_folder):
    from jessamine.config import load

    config = load(block_folder / "block.toml")
    s = Settings.from_config(config, link=5400)
    assert s.limit == pytest.approx(config.volts * config.drop_limit_pct / 100)
    # the hot-spot line follows the worst unsaturated cell, and the link comes from the block's grid
    assert s.threshold is None and s.share == 0.8 and s.min_gain_share == 0.01 and s.link == 5400
    assert s.batch == config.batch and s.window == round(config.window_um * 1000)
    # straps on M4 and up and stacks from V2: M1 and M2 wires and V1 cuts are the rails
    assert (s.rail_metal, s.rail_cut) == (3, 2)


def test_hotspots_cluster_by_distance_worst_first():
    cells = np.arange(6)
    x = np.array([0, 1000, 2000, 50000, 51000, 90000])
    y = np.zeros(6, dtype=np.int64)
    vdd = np.array([0.022, 0.025, 0.010, 0.030, 0.024, 0.020])
    vss = np.zeros(6)
    hotspots = find_hotspots(cells, x, y, vdd, vss, threshold=0.021, link=1500)
    assert [h.name for h in hotspots] == ["H1", "H2"]
    assert list(hotspots[0].cells) == [3, 4] and hotspots[0].worst_cell == 3
    assert list(hotspots[1].cells) == [0, 1] and hotspots[1].box == (0, 0, 1000, 0)


class OneTrackLeft:
    """A reserve-like gate that sees the chosen candidates and leaves room for one."""

    def allows(self, candidate, chosen):
        others = [c for c in chosen if c is not candidate]
        return (False, ("M5", 0, 0)) if others else (True, None)


def test_gate_that_sees_the_chosen_candidates():
    model = held_and_movable()
    x, y = positions_of(model)
    hotspots = hotspots_of(model, x, y, settings())
    candidates = [Candidate(2, "power", [(0, 3, 0.5)], hotspot=2),
                  Candidate(3, "power", [(0, 3, 0.25)], hotspot=2)]
    result = Selection(model, hotspots, candidates, settings(), NO_RULES, gates={"reserve": OneTrackLeft()}).run()
    assert len(result.taken) == 1
    assert result.rejected["spare-reserve"] == 1


def test_cells_of_a_hot_spot_out_of_candidates_are_limits():
    # as the saturated case, but a fourth cell at 46 mV on its own feed is the block's worst, so only
    # the guard on the hot spot that has left the objective keeps m from rising to 42.25 mV
    positions = [(0, 0, 6), (1000, 0, 2), (1000, 1000, 1), (3000, 0, 2), (9000, 0, 6), (9000, 1000, 1)]
    resistors = [(0, 1, 1.0), (1, 2, 2.0), (0, 3, 2.0), (4, 5, 4.0)]
    loads = [(1, 0, 1.0), (2, 1, 1.0), (3, 2, 1.0), (5, 3, 1.0)]
    power = net_graph("power", positions, resistors, [0, 4], loads)
    currents = np.array([0.004, 0.011, 0.018, 0.0115])
    model = DropModel(power, quiet_ground(4), currents, np.zeros(4, dtype=np.int8), 0.7)
    assert model.cell_drops().combined * 1e3 == pytest.approx([15.0, 37.0, 36.0, 46.0])
    x, y = positions_of(model)
    hotspots = hotspots_of(model, x, y, settings())
    assert [int(h.worst_cell) for h in hotspots] == [3, 1, 2]
    strap = Candidate(1, "power", [(1, 3, 1.0)], hotspot=3)
    result = Selection(model, hotspots, [strap], settings(), NO_RULES).run()
    assert result.taken == []
    assert result.rejected["limit"] == 1
