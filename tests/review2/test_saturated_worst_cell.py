import numpy as np
import pytest

from jessamine import report
from jessamine.model import CellDrops, DropModel
from jessamine.selection import (REASONS, Selection, Settings, assign_reasons, holders, hotspots_of, saturation_solve,
                                 write_batches)

from drop_networks import Candidate, Row, net_graph, quiet_ground
from stop_networks import LIMIT, RULES, drops_mv, read_batches

NAMES = ["u_clk/w", "u_c/c1", "u_c/c2", "u_d/d", "u_e/e", "u_f/f"]


class NoLanding:
    """The legality gate as it finds no legal landing for the listed candidates."""

    def __init__(self, refused):
        self.refused = set(refused)

    def allows(self, candidate):
        return candidate.id not in self.refused

    def release(self, candidate):
        pass


def block(d_x=100000):
    """W (instance 0) at 84 mV, 12% of VDD, on an M1 rail 6 ohm below an M5 node 1 ohm from the feed. Cluster C
    (instances 1 and 2) at 49 mV, 7%, 50 um away, and D (instance 3) at 28 mV, 4%, at d_x, each on an M5 node
    1 ohm from the feed. E (instance 4) at 10 mV lies 150 um away, and F (instance 5) at 1 mV 200 um away.

    W's strap has no legal landing, and C's (0.5 S) takes C to 32.7 mV. D's strap (1 S), which takes D to 14 mV,
    is made once D is drawn: it is returned apart."""
    positions = [(0, 0, 6), (0, 0, 5), (0, 100, 1), (50000, 0, 5), (d_x, 0, 5), (150000, 0, 5), (200000, 0, 5)]
    resistors = [(0, 1, 1.0), (1, 2, 6.0), (0, 3, 1.0), (0, 4, 1.0), (0, 5, 1.0), (0, 6, 1.0)]
    loads = [(2, 0, 1.0), (3, 1, 1.0), (3, 2, 1.0), (4, 3, 1.0), (5, 4, 1.0), (6, 5, 1.0)]
    power = net_graph("power", positions, resistors, [0], loads)
    currents = np.array([0.012, 0.0245, 0.0245, 0.028, 0.010, 0.001])
    model = DropModel(power, quiet_ground(6), currents, np.zeros(6, np.int8), 0.7)
    candidates = [Candidate(1, "power", [(0, 1, 1.0)], hotspot=1, rows=[Row("wire", "M5", -9, 0, 9, 5000)]),
                  Candidate(2, "power", [(0, 3, 0.5)], hotspot=2, rows=[Row("wire", "M5", 49991, 0, 50009, 5000)])]
    late = Candidate(3, "power", [(0, 4, 1.0)], hotspot=None, rows=[Row("wire", "M5", d_x - 9, 0, d_x + 9, 5000)])
    return model, candidates, late


def places(model):
    graph = model.graphs["power"]
    x = np.bincount(graph.load_inst, weights=graph.node_x[graph.load_node]) / np.bincount(graph.load_inst)
    y = np.bincount(graph.load_inst, weights=graph.node_y[graph.load_node]) / np.bincount(graph.load_inst)
    return x, y


def run(target=None):
    """Selection on the block, with D's strap made for D once D is drawn outside every window made in."""
    model, candidates, late = block()
    settings = Settings(limit=LIMIT, rail_metal=3, rail_cut=2, target=target)
    hotspots = hotspots_of(model, *places(model), settings)

    def generate(drawn):
        made = []
        for hotspot in drawn:
            if 3 in hotspot.cells:
                late.hotspot = hotspot.id
                made.append(late)
        return made

    chooser = Selection(model, hotspots, candidates, settings, RULES, gates={"legality": NoLanding({1})},
                        generate=generate, positions=places(model))
    return model, candidates + [late], settings, hotspots, chooser.run()


def test_a_cell_above_the_limit_is_a_hot_spot_below_a_line_set_by_the_worst_cell():
    # 0.8 of W's 84 mV is 67.2 mV, above C's 49 mV, but every cell above the 35 mV limit belongs to a hot spot
    model, _, settings, hotspots, result = run()
    assert drops_mv(model) == pytest.approx([84.0, 49.0, 49.0, 28.0, 10.0, 1.0])
    assert [sorted(hotspot.cells.tolist()) for hotspot in hotspots] == [[0], [1, 2]]
    # C is treated in the first batch, beside W's refusal
    assert result.batches[0] == [2]
    assert np.all(drops_mv(result.model)[1:3] < LIMIT * 1e3)


def test_the_hot_spot_line_follows_the_worst_unsaturated_cell(tmp_path):
    # once W is saturated, the line is 0.8 of C's 32.7 mV, so D at 28 mV becomes a hot spot and is treated
    model, _, settings, _, result = run()
    state_of_w = result.states[0]
    assert state_of_w.status in ("saturated", "exhausted")
    assert [candidate.id for candidate in result.taken] == [2, 3]
    after = drops_mv(result.model)
    assert after[3] == pytest.approx(14.0)

    write_batches(tmp_path / "selection.tsv", result)
    _, rows = read_batches(tmp_path / "selection.tsv")
    lines = [float(row["line_mv"]) for row in rows]
    assert lines[0] == pytest.approx(35.0, abs=1e-3)
    assert lines[1] == pytest.approx(0.8 * 49.0 / 1.5, abs=1e-3)
    assert rows[1]["new"] == "1"


def test_w_is_listed_unfixable_with_a_lower_bound_and_every_cell_above_the_limit_has_a_reason():
    model, candidates, settings, _, result = run()
    states = assign_reasons(result, settings)
    after = result.model.instance_drops().combined
    over = [int(i) for i in result.start.cells if after[i] > settings.limit]
    assert over == [0]

    verdicts = saturation_solve(result, candidates, over, settings)
    verdict, = verdicts
    # holding every anchor at the supply leaves W's 12 mA through its 6 ohm rail, a bound of 72 mV
    assert verdict.unfixable and verdict.bound * 1e3 == pytest.approx(72.0)
    assert settings.limit < verdict.bound <= verdict.after + 1e-12

    held = holders(result, over)
    rows = report.over_rows(over, held, verdicts, NAMES, np.zeros(6), np.zeros(6), 1000, after)
    assert [(row["cell"], row["verdict"]) for row in rows] == [("u_clk/w", "unfixable")]
    assert rows[0]["hotspot"] != "-" and rows[0]["reason"] in REASONS
    unfixable = report.unfixable_rows([v for v in verdicts if v.unfixable], NAMES, np.zeros(6), np.zeros(6), 1000)
    assert [(row.cell, row.method, round(row.best_possible_mv, 2)) for row in unfixable] == [
        ("u_clk/w", "anchors-at-feed", 72.0)]

    text = report.report_text(report.Summary(design="block", volts=0.7, limit_pct=5.0, threshold_pct=4.0,
                                             before=report.DropFigures(0.084, 0.0, 0.084, 3, 4), over=rows,
                                             unfixable=unfixable))
    line = next(line for line in text.splitlines() if line.startswith("u_clk/w") and "unfixable" in line)
    assert rows[0]["reason"] in line and "72.00" in line
    assert {state.reason for state in states if state.status == "left"} <= set(REASONS)


def test_a_cell_lifted_above_the_limit_after_selection_gets_a_hot_spot_and_a_reason():
    # a back-out can leave a cell above the limit that no hot spot drawn during selection holds (F here, since
    # selection stops at a target of 15 mV before the line reaches E or F)
    model, candidates, settings, _, result = run(target=0.015)
    assert result.stop == "target"
    drops = result.model.instance_drops()
    lifted = CellDrops(drops.vdd.copy(), drops.vss.copy())
    assert all(5 not in state.hotspot.cells for state in result.states)
    lifted.vdd[5] = 0.040
    states = assign_reasons(result, settings, after=lifted)
    over = [int(i) for i in result.start.cells if lifted.combined[i] > settings.limit]
    assert over == [0, 5]
    held = holders(result, over)
    assert all(state is not None for state in held)
    assert all(state.status == "left" and state.reason in REASONS for state in held)
    rows = report.over_rows(over, held, [], NAMES, np.zeros(6), np.zeros(6), 1000, lifted.combined)
    assert all(row["hotspot"] != "-" and row["reason"] in REASONS for row in rows)
    assert len({state.id for state in states}) == len(states)


def test_a_late_hot_spot_inside_a_window_already_made_in_is_treated_by_the_candidates_made_there():
    # D lies 6 um from C, beyond the 5.4 um link and inside C's window, so the strap over D's rail is made for C
    model, candidates, late = block(d_x=56000)
    late.hotspot = 2
    settings = Settings(limit=LIMIT, rail_metal=3, rail_cut=2)
    hotspots = hotspots_of(model, *places(model), settings)
    result = Selection(model, hotspots, candidates + [late], settings, RULES, gates={"legality": NoLanding({1})},
                       positions=places(model)).run()
    drawn = next(state for state in result.states if 3 in state.hotspot.cells)
    assert drawn.drawn == 2
    assert sorted(candidate.id for candidate in result.taken) == [2, 3]
    assert drops_mv(result.model)[3] == pytest.approx(14.0)
