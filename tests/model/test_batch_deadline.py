import re
from types import SimpleNamespace

import numpy as np
import pytest

from jessamine import selection
from jessamine.model import DropModel
from jessamine.selection import LayerRule, Rules, Selection, Settings, assign_reasons, hotspots_of, write_batches

from drop_networks import Candidate, net_graph, quiet_ground

NO_RULES = Rules(metals={"M5": LayerRule("V", 36, 18, 30)}, cuts={})
CHUNK = selection.SCORE_CHUNK
# seconds that the stand-in clock moves on every call that scores candidates exactly
SCORING_S = 10.0


def settings(**extra):
    values = dict(limit=0.05, threshold=0.021, link=1500, rail_metal=3, rail_cut=2, shortlist=0, batch=1)
    values.update(extra)
    return Settings(**values)


def two_branches(current_x=0.021, current_y=0.015):
    """Cells X (42 mV by default) and Y (30 mV by default), each 2 ohm from the feed on a branch of its own.

    Nodes: 0 feed, 1 x, 2 y, 3 q, a node without load 1 Mohm from the feed. A 1 S path from the feed to x brings X
    to 14 mV, and one to y brings Y to 10 mV, both under the 21 mV threshold. A 10 S tie from y to q has a
    first-order estimate at Y of 0.6 V but lowers Y by less than 0.1 uV, so it is scored and found of no use."""
    power = net_graph("power", [(0, 0, 6), (1000, 0, 5), (9000, 0, 5), (9000, 3000, 5)],
                      [(0, 1, 2.0), (0, 2, 2.0), (0, 3, 1e6)], [0], [(1, 0, 1.0), (2, 1, 1.0)])
    return DropModel(power, quiet_ground(2), np.array([current_x, current_y]), np.zeros(2, np.int8), 0.7)


def paths_to_x(count, first=100):
    """Paths from the feed to x, strongest first (1 S down by 10 mS), so their first-order order is their id order."""
    return [Candidate(first + number, "power", [(0, 1, 1.0 - 0.01 * number)], hotspot=1) for number in range(count)]


def path_to_y(number, hotspot=2):
    return Candidate(number, "power", [(0, 2, 1.0)], hotspot=hotspot)


def tie_to_q(number, hotspot=2):
    return Candidate(number, "power", [(2, 3, 10.0)], hotspot=hotspot)


class ScoringClock:
    """A stand-in for time.monotonic that moves only while candidates are scored exactly, and the ids of each set
    of candidates scored together."""

    def __init__(self, monkeypatch):
        self.now = 0.0
        self.calls = []
        monkeypatch.setattr(selection, "time", SimpleNamespace(monotonic=self.monotonic))
        exact = DropModel.exact_cell_deltas

        def timed(model, updates):
            self.calls.append([update.key for update in updates])
            self.now += SCORING_S
            return exact(model, updates)
        monkeypatch.setattr(DropModel, "exact_cell_deltas", timed)

    def monotonic(self):
        return self.now


class ShortlistClock:
    """A gate whose every check takes a second of the stand-in clock, so the deadline passes while the shortlist is
    drawn, before anything is scored."""

    def __init__(self, clock):
        self.clock = clock

    def allows(self, candidate):
        self.clock.now += 1.0
        return True


def run(model, candidates, s, gates=None):
    graph = model.graphs["power"]
    x, y = graph.node_x[graph.load_node], graph.node_y[graph.load_node]
    hotspots = hotspots_of(model, x, y, s)
    result = Selection(model, hotspots, candidates, s, NO_RULES, gates=gates).run()
    return result, assign_reasons(result, s)


def ids(candidates):
    return [candidate.id for candidate in candidates]


# chunks

def test_a_batch_is_scored_in_chunks_in_the_order_of_its_shortlist(monkeypatch):
    clock = ScoringClock(monkeypatch)
    candidates = paths_to_x(2 * CHUNK + 6)
    order = ids(candidates)
    result, _ = run(two_branches(current_y=0.005), candidates,
                    settings(per_hotspot=4, shortlist=len(candidates), max_batches=1))
    assert clock.calls == [order[:CHUNK], order[CHUNK:2 * CHUNK], order[2 * CHUNK:]]
    assert ids(result.taken) == [order[0]]


def test_a_deadline_passed_in_the_first_chunk_leaves_the_rest_unscored_and_the_batch_takes_what_was_scored(
        monkeypatch):
    clock = ScoringClock(monkeypatch)
    candidates = paths_to_x(CHUNK + 8)
    order = ids(candidates)
    s = settings(per_hotspot=4, shortlist=len(candidates), batch=len(candidates), deadline=5.0)
    result, states = run(two_branches(current_y=0.005), candidates, s)

    assert clock.calls == [order[:CHUNK]]
    assert sorted(ids(result.taken)) == order[:CHUNK]
    assert len(result.batches) == 1 and result.stop == "time-limit"
    # one chunk past the deadline, not the two chunks of the whole shortlist
    assert clock.now == SCORING_S
    assert [(state.status, state.reason) for state in states] == [("fixed", "-")]


def test_the_first_chunk_is_scored_where_the_deadline_passed_while_the_shortlist_was_drawn(monkeypatch):
    clock = ScoringClock(monkeypatch)
    candidates = paths_to_x(CHUNK + 8)
    order = ids(candidates)
    s = settings(per_hotspot=4, shortlist=len(candidates), deadline=0.5)
    result, _ = run(two_branches(current_y=0.005), candidates, s, gates={"slack-budget": ShortlistClock(clock)})

    assert clock.calls == [order[:CHUNK]]
    assert ids(result.taken) == [order[0]]
    assert result.stop == "time-limit"


# saturation probe

def test_without_a_deadline_the_probe_finds_the_path_to_y():
    candidates = paths_to_x(1) + [tie_to_q(2), path_to_y(3)]
    result, states = run(two_branches(), candidates, settings(per_hotspot=1))
    assert result.batches == [[100], [3]]
    assert [(state.status, state.reason) for state in states] == [("fixed", "-"), ("fixed", "-")]


def test_a_probe_cut_short_by_the_deadline_leaves_its_hot_spot_open_for_the_time_limit(monkeypatch):
    # the tie is scored beside X's path, and the path to y is still open and unscored when the deadline has passed
    clock = ScoringClock(monkeypatch)
    candidates = paths_to_x(1) + [tie_to_q(2), path_to_y(3)]
    result, states = run(two_branches(), candidates, settings(per_hotspot=1, deadline=5.0))

    assert clock.calls == [[100, 2]]
    assert ids(result.taken) == [100] and result.stop == "time-limit"
    assert [state.ending for state in states] == ["stopped", "stopped"]
    assert [(state.status, state.reason) for state in states] == [("fixed", "-"), ("left", "time-limit")]
    assert states[1].after * 1e3 == pytest.approx(30.0, abs=1e-3)


def test_a_probe_cut_short_by_the_deadline_in_a_batch_that_takes_nothing_leaves_its_hot_spot_open(monkeypatch):
    # Y is the one hot spot, the tie the one candidate scored, and the batch finds nothing to take
    clock = ScoringClock(monkeypatch)
    candidates = [tie_to_q(2, hotspot=1), path_to_y(3, hotspot=1)]
    result, states = run(two_branches(current_x=0.005), candidates, settings(per_hotspot=1, deadline=5.0))

    assert clock.calls == [[2]]
    assert result.taken == [] and result.stop == "time-limit"
    assert [state.ending for state in states] == ["stopped"]
    assert [(state.status, state.reason) for state in states] == [("left", "time-limit")]


def test_a_probe_that_runs_out_of_candidates_before_the_deadline_still_saturates(monkeypatch):
    clock = ScoringClock(monkeypatch)
    candidates = paths_to_x(1) + [tie_to_q(2)]
    result, states = run(two_branches(), candidates, settings(per_hotspot=1, deadline=5.0))

    assert clock.calls == [[100, 2]]
    assert ids(result.taken) == [100]
    assert [state.ending for state in states] == ["stopped", "saturated"]
    assert states[1].status == "left" and states[1].reason != "time-limit"


# step times

STEPS = {"draw", "first-order", "shortlist", "scoring", "probing", "pick", "settle"}


def test_step_times_of_each_batch_are_kept(monkeypatch):
    clock = ScoringClock(monkeypatch)
    candidates = paths_to_x(1) + [tie_to_q(2), path_to_y(3)]
    result, _ = run(two_branches(), candidates, settings(per_hotspot=1))

    # batch 1 scores X's path and the tie, then probes the path to y; batch 2 scores the tie and probes the path
    assert clock.calls == [[100, 2], [3], [2], [3]]
    assert sorted(result.phases) == [1, 2, 3]
    for number in (1, 2):
        steps = result.phases[number]
        assert STEPS <= set(steps)
        assert (steps["scoring"], steps["probing"]) == (SCORING_S, SCORING_S)
        assert sum(steps.values()) == 2 * SCORING_S
    # batch 3 finds no hot spot open
    assert set(result.phases[3]) == {"draw"}


def read_batches(path):
    lines = path.read_text().splitlines()
    assert lines[0].startswith("#stopped: ")
    header = lines[1].split("\t")
    return [dict(zip(header, line.split("\t"))) for line in lines[2:]]


def parsed_steps(text):
    found = {}
    for item in text.split(","):
        name, seconds = re.fullmatch(r"([a-z-]+)=([0-9.]+)", item).groups()
        found[name] = float(seconds)
    return found


def test_selection_tsv_gives_the_seconds_and_steps_of_each_batch(monkeypatch, tmp_path):
    ScoringClock(monkeypatch)
    candidates = paths_to_x(1) + [tie_to_q(2), path_to_y(3)]
    result, _ = run(two_branches(), candidates, settings(per_hotspot=1))
    write_batches(tmp_path / "selection.tsv", result)
    rows = read_batches(tmp_path / "selection.tsv")

    assert [row["batch"] for row in rows] == ["1", "2", "3"]
    assert [row["taken"] for row in rows] == ["1", "1", "0"]
    for row in rows[:2]:
        steps = parsed_steps(row["steps"])
        assert STEPS <= set(steps)
        assert (steps["scoring"], steps["probing"]) == (SCORING_S, SCORING_S)
        assert float(row["seconds"]) == pytest.approx(sum(steps.values())) == 2 * SCORING_S
    assert (rows[2]["seconds"], parsed_steps(rows[2]["steps"])) == ("0.0", {"draw": 0.0})

