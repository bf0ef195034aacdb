import time
from types import SimpleNamespace

import numpy as np
import pytest

from jessamine import report, selection
from jessamine.config import ConfigError, load
from jessamine.model import DropModel
from jessamine.selection import LayerRule, Rules, Selection, Settings, assign_reasons, hotspots_of

from drop_networks import Candidate, net_graph, quiet_ground

NO_RULES = Rules(metals={"M5": LayerRule("V", 36, 18, 30)}, cuts={})


def settings(**extra):
    return Settings(limit=0.035, threshold=0.021, link=1500, rail_metal=3, rail_cut=2, **extra)


def positions_of(model):
    graph = model.graphs["power"]
    return graph.node_x[graph.load_node], graph.node_y[graph.load_node]


def held_and_two_step():
    """Hot spot A (42 mV) held by its M1 rail, and hot spot B (39.2 mV) that needs two 4 ohm paths to its feed.

    Nodes: 0 feed, 1 a (1 ohm to feed), 2 cell A on an M1 rail 2.5 ohm below a, 3 b (2 ohm to feed). A's only
    candidate ties a to b, which would lift A. One 4 ohm path (0.25 S) brings B to 26.1 mV, still above the 21 mV
    threshold, and two bring it to 19.6 mV."""
    power = net_graph("power", [(0, 0, 6), (1000, 0, 5), (1000, 1000, 1), (9000, 0, 5)],
                      [(0, 1, 1.0), (1, 2, 2.5), (0, 3, 2.0)], [0], [(2, 0, 1.0), (3, 1, 1.0)])
    model = DropModel(power, quiet_ground(2), np.array([0.012, 0.0196]), np.zeros(2, np.int8), 0.7)
    candidates = [Candidate(1, "power", [(1, 3, 1.0)], hotspot=1),
                  Candidate(2, "power", [(0, 3, 0.25)], hotspot=2),
                  Candidate(3, "power", [(0, 3, 0.25)], hotspot=2)]
    return model, candidates


class Clock:
    """A stand-in for time.monotonic that jumps forward whenever a gate is asked about a candidate."""

    def __init__(self, start=0.0, step=100.0):
        self.now = start
        self.step = step

    def monotonic(self):
        return self.now

    def allows(self, candidate):
        self.now += self.step
        return True


def run(model, candidates, s, gates=None):
    x, y = positions_of(model)
    hotspots = hotspots_of(model, x, y, s)
    assert [hotspot.name for hotspot in hotspots] == ["H1", "H2"]
    result = Selection(model, hotspots, candidates, s, NO_RULES, gates=gates).run()
    return result, assign_reasons(result, s)


# configuration

def set_run_key(folder, line):
    path = folder / "block.toml"
    text = path.read_text()
    assert "[run]\n" in text
    path.write_text(text.replace("[run]\n", f"[run]\n{line}\n", 1))
    return path


def test_selection_limit_defaults_to_ten_minutes_of_a_half_hour_run(block_folder):
    config = load(block_folder / "block.toml")
    assert (config.selection_s, config.time_limit_s) == (600, 1800)


def test_selection_limit_is_read(block_folder):
    config = load(set_run_key(block_folder, "selection_s = 240"))
    assert config.selection_s == 240


@pytest.mark.parametrize("value", ["0", "-5"])
def test_selection_limit_that_is_not_positive_is_an_input_error(block_folder, value):
    with pytest.raises(ConfigError, match="selection_s"):
        load(set_run_key(block_folder, f"selection_s = {value}"))


def test_selection_limit_of_the_wrong_type_is_an_input_error(block_folder):
    with pytest.raises(ConfigError, match="selection_s"):
        load(set_run_key(block_folder, 'selection_s = "600"'))


# selection

def test_settings_have_no_deadline_unless_given():
    assert Settings(limit=0.035, threshold=0.021).deadline is None


def test_without_a_deadline_both_steps_are_taken():
    model, candidates = held_and_two_step()
    result, states = run(model, candidates, settings(batch=1))
    assert sorted(candidate.id for candidate in result.taken) == [2, 3]
    assert len(result.batches) == 2
    assert [(state.status, state.reason) for state in states] == [("left", "below-tool-layers"), ("fixed", "-")]
    assert states[1].after * 1e3 == pytest.approx(19.6)


def test_a_deadline_ahead_changes_nothing():
    model, candidates = held_and_two_step()
    result, states = run(model, candidates, settings(batch=1, deadline=time.monotonic() + 3600))
    assert sorted(candidate.id for candidate in result.taken) == [2, 3]
    assert [(state.status, state.reason) for state in states] == [("left", "below-tool-layers"), ("fixed", "-")]


def test_a_passed_deadline_stops_before_the_first_batch():
    model, candidates = held_and_two_step()
    result, states = run(model, candidates, settings(batch=1, deadline=time.monotonic() - 1))
    assert result.taken == [] and result.batches == []
    assert [state.ending for state in states] == ["stopped", "stopped"]
    assert [(state.status, state.reason) for state in states] == [("left", "time-limit"), ("left", "time-limit")]
    assert [round(state.after * 1e3, 3) for state in states] == [42.0, 39.2]


def test_deadline_that_passes_during_a_batch_stops_before_the_next(monkeypatch):
    model, candidates = held_and_two_step()
    clock = Clock()
    monkeypatch.setattr(selection, "time", SimpleNamespace(monotonic=clock.monotonic))
    result, states = run(model, candidates, settings(batch=1, deadline=50.0), gates={"slack-budget": clock})
    assert clock.now > 50.0
    assert len(result.batches) == 1 and len(result.taken) == 1
    assert result.taken[0].id in (2, 3)

    # A left the objective in the first batch and keeps its own reason, B was still open
    assert [state.ending for state in states] == ["saturated", "stopped"]
    assert [(state.status, state.reason) for state in states] == [("left", "below-tool-layers"),
                                                                  ("left", "time-limit")]
    assert states[1].after * 1e3 == pytest.approx(19.6 * 4 / 3)


def test_hot_spot_fixed_before_the_deadline_is_reported_fixed(monkeypatch):
    # B needs one batch of two: both 4 ohm paths are taken in the first batch, so nothing is open at the deadline
    model, candidates = held_and_two_step()
    clock = Clock()
    monkeypatch.setattr(selection, "time", SimpleNamespace(monotonic=clock.monotonic))
    result, states = run(model, candidates, settings(batch=2, deadline=50.0), gates={"slack-budget": clock})
    assert sorted(candidate.id for candidate in result.taken) == [2, 3]
    assert [(state.status, state.reason) for state in states] == [("left", "below-tool-layers"), ("fixed", "-")]


# report

def test_time_limit_rows_are_written_and_read_back(tmp_path):
    model, candidates = held_and_two_step()
    result, states = run(model, candidates, settings(batch=1, deadline=time.monotonic() - 1))
    rows = report.hotspot_rows(states, ["u_rail/cell_a", "u_core/cell_b"], 1000, model.instance_drops(),
                               result.model.instance_drops())
    assert [(row.status, row.reason) for row in rows] == [("left", "time-limit"), ("left", "time-limit")]
    report.write_hotspots(tmp_path / "hotspots.tsv", rows)
    read = report.read_hotspots(tmp_path / "hotspots.tsv")
    assert [(row["id"], row["status"], row["reason"]) for row in read] == [("H1", "left", "time-limit"),
                                                                          ("H2", "left", "time-limit")]


def test_a_misspelt_time_limit_reason_is_refused(tmp_path):
    row = report.HotspotRow("H1", (1.0, 1.0, 2.0, 2.0), 3, "u_core/cell_b", 39.2, 0.0, 39.2, 39.2, [], "left",
                            "time_limit")
    with pytest.raises(report.ReportError, match="time_limit"):
        report.write_hotspots(tmp_path / "hotspots.tsv", [row])
    assert not (tmp_path / "hotspots.tsv").exists()


class FirstBatchClock:
    """A stand-in for time.monotonic whose first gate check takes the given seconds, and every later one none."""

    def __init__(self, seconds):
        self.now = 0.0
        self.seconds = seconds

    def monotonic(self):
        return self.now

    def allows(self, candidate):
        self.now += self.seconds
        self.seconds = 0.0
        return True


@pytest.mark.parametrize("deadline, batches", [(600.0, 1), (900.0, 2)])
def test_a_batch_is_begun_only_where_one_as_long_as_the_last_ends_by_the_deadline(monkeypatch, deadline, batches):
    clock = FirstBatchClock(400.0)
    monkeypatch.setattr(selection, "time", SimpleNamespace(monotonic=clock.monotonic))
    model, candidates = held_and_two_step()
    result, _ = run(model, candidates, settings(batch=1, deadline=deadline), gates={"slack-budget": clock})
    assert len(result.batches) == batches
    assert (result.stop == "time-limit") == (batches == 1)
