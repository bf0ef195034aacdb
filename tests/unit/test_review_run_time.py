import threading
from pathlib import Path
from types import SimpleNamespace

import numpy as np
import pytest

from jessamine import critical, selection, verify
from jessamine.config import ConfigError, load
from jessamine.model import DropModel
from jessamine.pipeline import RunClock, pick
from jessamine.selection import LayerRule, Rules, Selection, Settings, assign_reasons, hotspots_of
from jessamine.timing import assemble
from jessamine.verify import SceneTiming

from networks import graph

PS = 1e-12
SCENES = ["func/slow", "func/fast"]
NETS = ["clk", "a", "b", "c", "far"]
PATH = {"setup": {"r/D": {"data": ["a", "b", "c"], "launch": ["clk"], "capture": []}},
        "hold": {"r/D": {"data": ["a", "b", "c"], "launch": ["clk"], "capture": ["clk"]}}}


def context():
    """One register path r/D through a, b and c at 20 ps of setup slack (under a tenth of the 500 ps period), and a
    net far from it with 400 ps."""
    tables = []
    for _ in SCENES:
        rows = [["net", "clk", "inf", "inf", "1000", "1"], ["net", "far", repr(400 * PS), repr(300 * PS), "1000", "0"]]
        rows += [["net", net, repr(20 * PS), repr(60 * PS), "1000", "0"] for net in ("a", "b", "c")]
        rows += [["arc", "a", "b"], ["arc", "b", "c"], ["check", "clk", "r/D"], ["clock", "clk"]]
        rows += [["end", "setup", "r/D", repr(20 * PS), "c"], ["end", "hold", "r/D", repr(60 * PS), "c"],
                 ["end", "setup", "q/D", repr(400 * PS), "far"], ["end", "hold", "q/D", repr(300 * PS), "far"],
                 ["figure", "setup", repr(20 * PS), "0.0"], ["figure", "hold", repr(60 * PS), "0.0"], ["done"]]
        tables.append(rows)
    return assemble(SCENES, tables, nets=NETS)


def group(number, *nets, farads=1e-15):
    return SimpleNamespace(id=number, couplings=[(NETS.index(net), 1000, 24, "parallel", farads) for net in nets])


def timing_of(setup, paths=None):
    return {scene: SceneTiming(scene, {"setup_wns": setup, "setup_tns": min(setup, 0.0), "hold_wns": 60 * PS,
                                       "hold_tns": 0.0},
                               {"setup": {"r/D": setup}, "hold": {"r/D": 60 * PS}}, paths or {})
            for scene in SCENES}


def no_extraction(*args, **kwargs):
    raise RuntimeError("no per-group extraction in this test")


class Clock:
    def __init__(self, now=0.0):
        self.now = now

    def monotonic(self):
        return self.now


class Bench:
    """Extraction and timing stand-in: each group costs the setup slack its hidden effect says, and each timed set
    moves the clock on by the seconds that its name is given."""

    def __init__(self, monkeypatch, effects, clock=None, seconds=None):
        self.effects = effects
        self.clock = clock
        self.seconds = seconds or {}
        self.written = {}
        self.timed = []
        self.lock = threading.Lock()
        monkeypatch.setattr(verify, "time_database", self.time_database)
        if clock is not None:
            monkeypatch.setattr(verify, "time", SimpleNamespace(monotonic=clock.monotonic))

    def write_copy(self, groups, folder):
        Path(folder).mkdir(parents=True, exist_ok=True)
        database = Path(folder) / "edited.odb"
        self.written[str(database)] = [item.id for item in groups]
        return database

    def time_database(self, config, database, folder, thresholds=None):
        ids = self.written[str(database)]
        name = Path(folder).name
        with self.lock:
            self.timed.append((name, ids))
            if self.clock is not None:
                self.clock.now += self.seconds.get(name, 0.0)
        setup = 20 * PS - sum(self.effects.get(number, 0.0) for number in ids)
        return timing_of(setup, paths=PATH if setup < thresholds["func/slow"]["setup"] else {})

    def names(self):
        return [name for name, _ in self.timed]


def config(rounds=3):
    return SimpleNamespace(rounds=rounds, guard_ps=2.0, derate=0.05, jobs=2)


def chosen_and_fallback():
    # group 2 lies beside a net of the WNS path and costs 3 ps; 1 and 3 lie beside far only
    chosen = [group(1, "far"), group(2, "a", farads=2e-15), group(3, "far")]
    guard = critical.SharedGuard(context(), config().guard_ps, config().derate)
    fallback = critical.fallback_set(chosen, guard, {1: 1e-4, 2: 3e-4, 3: 1e-4}).groups
    return chosen, fallback


def harmful_refill():
    """A refill that keeps what was kept and brings in another candidate beside the failing path each round."""
    fresh = iter([group(4, "b"), group(5, "c")])

    def refill(kept, removed, nets):
        return kept + [next(fresh)]
    return refill


# fallback set

def test_fallback_leaves_out_the_group_beside_the_near_wns_path():
    chosen, fallback = chosen_and_fallback()
    assert [item.id for item in fallback] == [1, 3]


def test_fallback_ships_when_no_round_passes(monkeypatch, tmp_path):
    chosen, fallback = chosen_and_fallback()
    bench = Bench(monkeypatch, {2: 3 * PS, 4: 3 * PS, 5: 3 * PS})
    outcome = verify.verify_and_back_out(config(), context(), chosen, bench.write_copy, tmp_path,
                                         refill=harmful_refill(), start=timing_of(20 * PS), fallback=fallback,
                                         couplings=no_extraction)
    assert outcome.shipped_from == "fallback"
    assert [item.id for item in outcome.groups] == [1, 3] and outcome.timed
    assert not any(row["worse"] for row in outcome.rows)
    assert ("fallback", [1, 3]) in bench.timed
    assert [name for name in bench.names() if name.startswith("round")] == ["round1", "round2", "round3"]

    lines = [line.split("\t") for line in (tmp_path / "rounds.tsv").read_text().splitlines()[1:]]
    assert [(line[0], line[1], line[2], line[-1]) for line in lines][:2] == [("round1", "3", "no", "no"),
                                                                           ("fallback", "2", "yes", "yes")]


def test_a_later_round_that_passes_ships_before_the_fallback(monkeypatch, tmp_path):
    chosen, fallback = chosen_and_fallback()
    bench = Bench(monkeypatch, {2: 3 * PS})
    outcome = verify.verify_and_back_out(config(), context(), chosen, bench.write_copy, tmp_path,
                                         refill=lambda kept, removed, nets: kept + [group(6, "far")],
                                         start=timing_of(20 * PS), fallback=fallback, couplings=no_extraction)
    assert outcome.shipped_from == "round2"
    assert sorted(item.id for item in outcome.groups) == [1, 3, 6]


def test_fallback_that_fails_is_not_shipped(monkeypatch, tmp_path):
    chosen, fallback = chosen_and_fallback()
    bench = Bench(monkeypatch, {1: 3 * PS, 2: 3 * PS, 3: 3 * PS, 4: 3 * PS, 5: 3 * PS})
    outcome = verify.verify_and_back_out(config(), context(), chosen, bench.write_copy, tmp_path,
                                         refill=harmful_refill(), start=timing_of(20 * PS), fallback=fallback,
                                         couplings=no_extraction)
    assert outcome.shipped_from in ("cleanup", "empty")
    assert not any(row["worse"] for row in outcome.rows)


# run clock

def run_config(time_limit_s=3600, round_s=300, finish_s=300):
    return SimpleNamespace(time_limit_s=time_limit_s, round_s=round_s, finish_s=finish_s)


def test_last_round_start_leaves_a_round_and_the_finish():
    clock = Clock(0.0)
    run = RunClock(run_config(), clock=clock.monotonic)
    assert run.last_round_start() == pytest.approx(3000.0)
    clock.now = 2999.0
    assert run.room_for_round()
    clock.now = 3001.0
    assert not run.room_for_round()


def test_selection_cap_is_its_own_limit_or_room_for_two_rounds_before_the_finish():
    clock = Clock(100.0)
    run = RunClock(run_config(), clock=clock.monotonic)
    assert run.selection_deadline(1800) == pytest.approx(1900.0)
    assert run.selection_deadline(3500) == pytest.approx(100.0 + 3600 - 300 - 300 - 300)


def test_refill_cap():
    clock = Clock(0.0)
    run = RunClock(run_config(), clock=clock.monotonic)
    clock.now = 2000.0
    assert run.refill_until(120) == pytest.approx(2120.0)
    assert run.refill_until(0) is None
    clock.now = 2950.0
    assert run.refill_until(120) == pytest.approx(3000.0)
    clock.now = 3050.0
    assert run.refill_until(120) is None


def test_refill_stops_picking_at_its_cap():
    clock = Clock(0.0)

    def admits(candidate):
        clock.now += 10.0
        return True

    picked, ran_out = pick(list(range(20)), 20, admits, clock.monotonic, 35.0)
    assert ran_out
    assert 1 <= len(picked) <= 5
    assert picked == list(range(len(picked)))

    clock.now = 0.0
    picked, ran_out = pick(list(range(20)), 3, admits, clock.monotonic, 1000.0)
    assert picked == [0, 1, 2] and not ran_out


@pytest.mark.parametrize("round_one_s, second_round", [(200.0, True), (550.0, False)])
def test_no_round_starts_that_cannot_finish_before_the_finish(monkeypatch, tmp_path, round_one_s, second_round):
    # selection ends at 2500 s of a 3600 s run; a round is estimated at 300 s and the finish needs 300 s, so a round
    # may start up to 3000 s, and a second round as long as the first must end by 3300 s
    clock = Clock(0.0)
    run = RunClock(run_config(), clock=clock.monotonic)
    clock.now = 2500.0
    deadline = run.verification_deadline()
    chosen, fallback = chosen_and_fallback()
    bench = Bench(monkeypatch, {2: 3 * PS}, clock=clock, seconds={"round1": round_one_s})
    outcome = verify.verify_and_back_out(config(), context(), chosen, bench.write_copy, tmp_path,
                                         refill=lambda kept, removed, nets: kept, start=timing_of(20 * PS),
                                         deadline=deadline, fallback=fallback, couplings=no_extraction)
    assert ("round2" in bench.names()) == second_round
    if not second_round:
        assert outcome.shipped_from == "fallback"
        assert [item.id for item in outcome.groups] == [1, 3]


def test_a_round_as_long_as_the_first_that_cannot_finish_is_not_started(monkeypatch, tmp_path):
    # round 1 runs 2400 to 2900 s, 500 s against the 300 s estimate; another 500 s would end at 3400 s, past the
    # 3300 s that the finish leaves
    clock = Clock(0.0)
    run = RunClock(run_config(), clock=clock.monotonic)
    clock.now = 2400.0
    deadline = run.verification_deadline()
    chosen, fallback = chosen_and_fallback()
    bench = Bench(monkeypatch, {2: 3 * PS}, clock=clock, seconds={"round1": 500.0, "round2": 500.0})
    verify.verify_and_back_out(config(), context(), chosen, bench.write_copy, tmp_path,
                               refill=lambda kept, removed, nets: kept, start=timing_of(20 * PS),
                               deadline=deadline, fallback=fallback, couplings=no_extraction)
    assert "round2" not in bench.names()


def test_no_verification_when_round_one_cannot_end_before_the_limit():
    clock = Clock(0.0)
    run = RunClock(run_config(), clock=clock.monotonic)
    clock.now = 3400.0
    assert run.verification_deadline() is None


# selection cap

def two_step():
    """A cell of 20 mA 2 ohm from the held node (40 mV); two 2 ohm paths beside it, each a batch of one, take it
    to 20 mV and then 13.3 mV."""
    power = graph("power", [(0.0, 0.0, 6), (1.0, 0.0, 2)], [(0, 1, 2.0)], [0], [(1, 0, 1.0)])
    ground = graph("ground", [(0.0, 0.0, 6), (1.0, 0.0, 6)], [(0, 1, 1.0)], [0], [(0, 0, 1.0)])
    model = DropModel(power, ground, np.array([0.020]), np.zeros(1, np.int8), 0.7)
    pool = [SimpleNamespace(id=number, net="power", edges=[(0, 1, 0.5)], hotspot=1, kind="strap", rows=[],
                            anchors=[0, 1], new_nodes=[], track_use={0: 1000}, couplings=[], layer="M5")
            for number in (1, 2)]
    return model, pool


class TickingGate:
    def __init__(self, clock, step):
        self.clock, self.step = clock, step

    def allows(self, candidate):
        self.clock.now += self.step
        return True


def select(model, pool, deadline, gates=None):
    s = Settings(limit=0.035, threshold=0.015, link=5400, batch=1, deadline=deadline)
    x = np.array([model.graphs["power"].node_x[1]])
    y = np.array([model.graphs["power"].node_y[1]])
    result = Selection(model, hotspots_of(model, x, y, s), pool, s,
                       Rules(metals={"M5": LayerRule("V", 48, 24)}, cuts={}), gates=gates).run()
    return result, assign_reasons(result, s)


def test_selection_without_its_cap_takes_both_steps():
    model, pool = two_step()
    result, states = select(model, pool, None)
    assert sorted(item.id for item in result.taken) == [1, 2]
    assert [(state.status, state.reason) for state in states] == [("fixed", "-")]


def test_selection_stops_at_its_cap_with_the_reason(monkeypatch):
    model, pool = two_step()
    clock = Clock(0.0)
    run = RunClock(run_config(), clock=clock.monotonic)
    deadline = run.selection_deadline(60)
    monkeypatch.setattr(selection, "time", SimpleNamespace(monotonic=clock.monotonic))

    # the gate's check of the first batch takes the run past its 60 s
    result, states = select(model, pool, deadline, gates={"slack-budget": TickingGate(clock, 45.0)})
    assert clock.now > deadline
    assert len(result.taken) == 1
    assert [(state.status, state.reason) for state in states] == [("left", "time-limit")]
    assert states[0].after * 1e3 == pytest.approx(20.0)


# configuration

def set_run_key(folder, line):
    path = folder / "block.toml"
    text = path.read_text()
    assert "[run]\n" in text
    path.write_text(text.replace("[run]\n", f"[run]\n{line}\n", 1))
    return path


def test_run_time_keys_are_read(block_folder):
    lines = "\n".join(["time_limit_s = 1800", "selection_s = 600", "refill_s = 60", "round_s = 240",
                       "finish_s = 360", "overlap_rule_check = false"])
    loaded = load(set_run_key(block_folder, lines))
    assert (loaded.time_limit_s, loaded.selection_s, loaded.refill_s, loaded.round_s, loaded.finish_s) == (
        1800, 600, 60, 240, 360)
    assert loaded.overlap_rule_check is False


def test_rule_check_runs_beside_timing_by_default(block_folder):
    assert load(block_folder / "block.toml").overlap_rule_check is True


@pytest.mark.parametrize("line", ["round_s = 0", "finish_s = -1", "refill_s = -1", 'overlap_rule_check = "yes"',
                                  "time_limit_s = 500\nround_s = 300\nfinish_s = 300"])
def test_bad_run_time_keys_are_input_errors(block_folder, line):
    with pytest.raises(ConfigError):
        load(set_run_key(block_folder, line))
