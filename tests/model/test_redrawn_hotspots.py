import numpy as np
import pytest

from jessamine import report
from jessamine.model import DropModel
from jessamine.selection import (LayerRule, Rules, Selection, Settings, assign_reasons, holders, hotspots_of,
                                 saturation_solve)

from drop_networks import Candidate, Row, net_graph, quiet_ground

NO_RULES = Rules(metals={"M5": LayerRule("V", 36, 18, 30)}, cuts={})
LIMIT = 0.035


def places(model):
    graph = model.graphs["power"]
    return graph.node_x[graph.load_node], graph.node_y[graph.load_node]


def strap(number, conductance, hotspot, a=0, b=1, x=None, track=0):
    rows = [Row("wire", "M5", x, 0, x + 18, 5000)] if x is not None else []
    return Candidate(number, "power", [(a, b, conductance)], hotspot=hotspot, rows=rows,
                     track_use={"M5": track} if track else {})


def drops_mv(model):
    return model.cell_drops().combined * 1e3


class RefusingGate:
    """Refuses the listed candidates, as the legality gate refuses a strap with no legal landing."""

    def __init__(self, refused):
        self.refused = set(refused)

    def allows(self, candidate):
        return candidate.id not in self.refused

    def release(self, candidate):
        pass


# near-tie: the stop needs two batches in a row below the minimum gain

def near_tie():
    """Cell A at 14.00 mV and cell B 4 um away at 13.95 mV, each 1 ohm from the feed.

    A's strap (track t, 8.33 ohm across A's 1 ohm) takes A to 12.50 mV and B's on the adjacent track t + 1
    takes B to 12.455 mV. The minimum gain is 1% of the start's worst, 0.14 mV."""
    power = net_graph("power", [(0, 0, 6), (0, 0, 5), (4000, 0, 5)], [(0, 1, 1.0), (0, 2, 1.0)], [0],
                      [(1, 0, 1.0), (2, 1, 1.0)])
    model = DropModel(power, quiet_ground(2), np.array([0.014, 0.01395]), np.zeros(2, np.int8), 0.7)
    candidates = [strap(1, 0.12, 1, 0, 1, x=982), strap(2, 0.12, 1, 0, 2, x=1018)]
    return model, candidates


@pytest.mark.parametrize("link", [5400, 1500])
def test_a_near_tie_barred_for_one_batch_is_treated_in_the_next(link):
    model, candidates = near_tie()
    assert drops_mv(model) == pytest.approx([14.00, 13.95])
    s = Settings(limit=LIMIT, link=link)
    hotspots = hotspots_of(model, *places(model), s)
    # one hot spot at the stock grid's 5.4 um, two at 1.5 um
    assert len(hotspots) == (1 if link == 5400 else 2)
    for candidate in candidates:
        candidate.hotspot = hotspots[-1].id if candidate.id == 2 else hotspots[0].id

    chooser = Selection(model, hotspots, candidates, s, NO_RULES)
    assert chooser.min_gain * 1e3 == pytest.approx(0.14)
    result = chooser.run()

    # batch 1 takes A's strap and holds B's neighbour, so the worst unsaturated cell falls only 0.05 mV
    assert result.batches == [[1], [2]]
    (first, before_1, after_1, _), (_, before_2, after_2, _) = result.gains
    assert first == 1 and (before_1 - after_1) * 1e3 == pytest.approx(0.05)
    # with two hot spots A's is out of candidates in batch 2, so only B counts: 1.49 mV, else 1.45 mV
    assert (before_2 - after_2) * 1e3 == pytest.approx(1.45 if link == 5400 else 13.95 - 13.95 / 1.12)
    assert drops_mv(result.model) == pytest.approx([12.5, 13.95 / 1.12])
    assert result.stop == "saturated"


# a saturated worst cell does not set the line

def blocked_and_open():
    """W (instance 0) at 84 mV, 12% of VDD, behind a 6 ohm M1 rail under a 1 ohm strap; C (instances 1 and 2)
    at 49 mV, 7%, on one node 1 ohm from the feed, 50 um away.

    W's only strap has no legal landing. C's strap (2 ohm across its 1 ohm) takes C to 32.7 mV."""
    positions = [(0, 0, 6), (0, 0, 5), (0, 100, 1), (50000, 0, 5)]
    power = net_graph("power", positions, [(0, 1, 1.0), (1, 2, 6.0), (0, 3, 1.0)], [0],
                      [(2, 0, 1.0), (3, 1, 1.0), (3, 2, 1.0)])
    model = DropModel(power, quiet_ground(3), np.array([0.012, 0.0245, 0.0245]), np.zeros(3, np.int8), 0.7)
    candidates = [strap(1, 1.0, 1, 0, 1), strap(2, 0.5, 2, 0, 3)]
    return model, candidates


def test_a_saturated_worst_cell_leaves_a_fixable_cluster_above_the_limit_treated():
    model, candidates = blocked_and_open()
    assert drops_mv(model) == pytest.approx([84.0, 49.0, 49.0])
    s = Settings(limit=LIMIT, rail_metal=3, rail_cut=2)

    # 0.8 of W's 84 mV is 67.2 mV, but C is above the 35 mV limit, so it is a hot spot from the start
    hotspots = hotspots_of(model, *places(model), s)
    assert [list(hotspot.cells) for hotspot in hotspots] == [[0], [1, 2]]

    result = Selection(model, hotspots, candidates, s, NO_RULES, gates={"legality": RefusingGate({1})}).run()
    assert [candidate.id for candidate in result.taken] == [2]
    after = drops_mv(result.model)
    assert after[1:] == pytest.approx([49.0 / 1.5] * 2)
    assert np.all(after[1:] < LIMIT * 1e3)

    states = assign_reasons(result, s)
    assert [(state.hotspot.name, state.ending, state.status, state.reason) for state in states] == [
        ("H1", "saturated", "left", "below-tool-layers"), ("H2", "exhausted", "fixed", "-")]

    # W is listed with a bound: every anchor held at the supply still leaves 12 mA through its 6 ohm rail
    verdict, = saturation_solve(result, candidates, [0], s)
    assert verdict.unfixable and verdict.method == "anchors-at-feed"
    assert verdict.bound * 1e3 == pytest.approx(72.0)
    rows = report.over_rows([0], holders(result, [0]), [verdict], ["u_clk/w", "u_c/c1", "u_c/c2"],
                            np.zeros(3), np.zeros(3), 1000, result.model.instance_drops().combined)
    assert [(row["cell"], row["hotspot"], row["reason"], row["verdict"], row["bound_mv"]) for row in rows] == [
        ("u_clk/w", "H1", "below-tool-layers", "unfixable", "72.00")]


# hot spots drawn again after a batch

def late_hot_spot():
    """A (instance 0) at 14 mV and D (instance 1) at 10 mV, 50 um apart, each 1 ohm from the feed.

    D lies below 0.8 of A, so it is not a hot spot at the start. A's strap takes A to 9 mV, and the line
    then falls to 0.8 of D's 10 mV."""
    power = net_graph("power", [(0, 0, 6), (0, 0, 5), (50000, 0, 5)], [(0, 1, 1.0), (0, 2, 1.0)], [0],
                      [(1, 0, 1.0), (2, 1, 1.0)])
    return DropModel(power, quiet_ground(2), np.array([0.014, 0.010]), np.zeros(2, np.int8), 0.7)


def test_a_hot_spot_that_appears_after_a_batch_gets_candidates_and_is_treated():
    model = late_hot_spot()
    s = Settings(limit=LIMIT)
    hotspots = hotspots_of(model, *places(model), s)
    assert [list(hotspot.cells) for hotspot in hotspots] == [[0]]
    drawn = []

    def generate(new):
        drawn.append([(hotspot.id, list(hotspot.cells)) for hotspot in new])
        return [strap(10 + hotspot.id, 0.25, hotspot.id, 0, 2) for hotspot in new if 1 in hotspot.cells]

    result = Selection(model, hotspots, [strap(1, 1 / 1.8, 1, 0, 1)], s, NO_RULES, generate=generate).run()
    assert drawn == [[(2, [1])]]
    assert result.made == [12]
    assert [candidate.id for candidate in result.taken] == [1, 12]
    assert drops_mv(result.model) == pytest.approx([9.0, 8.0])
    assert [(state.id, state.drawn) for state in result.states] == [(1, 0), (2, 2)]
    assert [(number, active, new) for number, _, active, new in result.drawn][:2] == [(1, 1, 0), (2, 2, 1)]


def test_a_late_hot_spot_takes_pool_candidates_in_its_window():
    # D's strap was made for no hot spot; its wire lies within D's window, so D takes it once drawn
    model = late_hot_spot()
    s = Settings(limit=LIMIT)
    hotspots = hotspots_of(model, *places(model), s)
    for_d = Candidate(2, "power", [(0, 2, 0.25)], hotspot=None, rows=[Row("wire", "M5", 49982, 0, 50000, 5000)])
    result = Selection(model, hotspots, [strap(1, 1 / 1.8, 1, 0, 1), for_d], s, NO_RULES).run()
    assert [candidate.id for candidate in result.taken] == [1, 2]
    assert drops_mv(result.model) == pytest.approx([9.0, 8.0])


def test_a_late_hot_spot_inside_a_window_already_made_takes_its_candidates_from_the_pool():
    # D 4 um from A lies a quarter window inside A's 20 um window, so nothing is made again for it
    power = net_graph("power", [(0, 0, 6), (0, 0, 5), (4000, 0, 5)], [(0, 1, 1.0), (0, 2, 1.0)], [0],
                      [(1, 0, 1.0), (2, 1, 1.0)])
    model = DropModel(power, quiet_ground(2), np.array([0.014, 0.010]), np.zeros(2, np.int8), 0.7)
    s = Settings(limit=LIMIT, link=1500)
    hotspots = hotspots_of(model, *places(model), s)
    for_d = Candidate(2, "power", [(0, 2, 0.25)], hotspot=None, rows=[Row("wire", "M5", 3982, 0, 4000, 5000)])
    calls = []
    result = Selection(model, hotspots, [strap(1, 1 / 1.8, 1, 0, 1, x=-1000), for_d], s, NO_RULES,
                       generate=lambda new: calls.append(new) or []).run()
    assert calls == []
    assert [(state.id, state.drawn) for state in result.states] == [(1, 0), (2, 2)]
    assert [candidate.id for candidate in result.taken] == [1, 2]
    assert drops_mv(result.model) == pytest.approx([9.0, 8.0])


# replayed rows are batch zero

def one_rail():
    """Cell A at 14 mV, 1 ohm from the feed, and straps across that ohm (conductance in S):

    P, replayed, 0.0036: 14.00 to 13.95 mV. X 0.0073, short: 0.10 mV. Y 0.7, long: the main fix.
    Z1 to Z3 0.006 each, long: about 0.03 mV each after Y."""
    power = net_graph("power", [(0, 0, 6), (0, 0, 5)], [(0, 1, 1.0)], [0], [(1, 0, 1.0)])
    model = DropModel(power, quiet_ground(1), np.array([0.014]), np.zeros(1, np.int8), 0.7)
    candidates = [strap(1, 0.0036, 1), strap(2, 0.0073, 1), strap(3, 0.7, 1, track=100000)]
    candidates += [strap(number, 0.006, 1, track=20000) for number in (4, 5, 6)]
    return model, candidates


def test_replayed_rows_are_batch_zero_and_not_counted_by_the_stop_test():
    model, candidates = one_rail()
    s = Settings(limit=LIMIT, batch=1)
    hotspots = hotspots_of(model, *places(model), s)
    result = Selection(model, hotspots, candidates, s, NO_RULES, preselected=[1]).run()

    # batch 1 starts from the replayed rows' 13.95 mV, and its 0.10 mV is the first batch below 0.14 mV
    assert result.gains[0][0] == 1 and result.gains[0][1] * 1e3 == pytest.approx(13.95, abs=1e-3)
    gains = [(before - after) * 1e3 for _, before, after, _ in result.gains]
    assert gains[0] < 0.14 and gains[1] > 0.14 and max(gains[2:]) < 0.14
    assert result.batches == [[2], [3], [4], [5]]
    assert result.stop == "min-gain"
    assert sorted(candidate.id for candidate in result.taken) == [1, 2, 3, 4, 5]
