from pathlib import Path
from types import SimpleNamespace

import numpy as np
import pytest

from jessamine import verify
from jessamine.timing import TimingError, assemble
from jessamine.verify import SceneTiming

PS = 1e-12
SCENES = ["func/slow", "func/fast"]
NETS = ["clk", "a", "b", "c", "far"]


def context():
    rows = []
    for scene in SCENES:
        rows.append([["net", net, "inf", "inf", "1000", "1" if net == "clk" else "0"] for net in NETS]
                    + [["end", "setup", "r/D", repr(20 * PS), "c"], ["end", "hold", "r/D", repr(20 * PS), "c"],
                       ["figure", "setup", repr(20 * PS), "0.0"], ["figure", "hold", repr(20 * PS), "0.0"], ["done"]])
    return assemble(SCENES, rows)


def group(number, *nets, farads=1e-15):
    return SimpleNamespace(id=number, couplings=[(NETS.index(net), 1000, 24, "parallel", farads) for net in nets])


def timing_of(setup, hold=20 * PS, paths=None):
    found = {}
    for scene in SCENES:
        found[scene] = SceneTiming(scene, {"setup_wns": setup, "setup_tns": min(setup, 0.0), "hold_wns": hold,
                                           "hold_tns": min(hold, 0.0)},
                                   {"setup": {"r/D": setup}, "hold": {"r/D": hold}}, paths or {})
    return found


PATH = {"setup": {"r/D": {"data": ["a", "b", "c"], "launch": ["clk"], "capture": []}},
        "hold": {"r/D": {"data": ["a", "b", "c"], "launch": ["clk"], "capture": ["clk"]}}}


def config(rounds=3):
    return SimpleNamespace(rounds=rounds, guard_ps=2.0, derate=0.05, jobs=1)


class Bench:
    """Stands in for extraction and timing: each group costs the slack its hidden effect says."""

    def __init__(self, monkeypatch, effects):
        self.effects = effects
        self.timed = []
        monkeypatch.setattr(verify, "time_database", self.time_database)

    def write_copy(self, groups, folder):
        Path(folder).mkdir(parents=True, exist_ok=True)
        self.current = [item.id for item in groups]
        return Path(folder) / "edited.odb"

    def time_database(self, config, database, folder, thresholds=None):
        self.timed.append(list(self.current))
        setup = 20 * PS - sum(self.effects.get(number, 0.0) for number in self.current)
        return timing_of(setup, paths=PATH if setup < thresholds["func/slow"]["setup"] else {})


def test_compare_and_timing_tsv(tmp_path):
    rows = verify.compare(timing_of(20 * PS), timing_of(19 * PS))
    worse = {(row["scene"], row["figure"]) for row in rows if row["worse"]}
    assert worse == {("func/slow", "setup_wns"), ("func/fast", "setup_wns")}
    verify.write_timing_tsv(tmp_path / "timing.tsv", rows)
    lines = (tmp_path / "timing.tsv").read_text().splitlines()
    assert lines[0] == "scene\tcheck\twns_before_ps\twns_after_ps\ttns_before_ps\ttns_after_ps\tstatus"
    assert "func/slow\tsetup\t20.000\t19.000\t0.000\t0.000\tworse" in lines
    assert "func/fast\thold\t20.000\t20.000\t0.000\t0.000\theld" in lines
    assert len(lines) == 5


def test_a_fall_of_one_femtosecond_is_worse_and_less_is_equal():
    assert not any(row["worse"] for row in verify.compare(timing_of(20 * PS), timing_of(20 * PS)))
    rows = verify.compare(timing_of(20 * PS), timing_of(np.nextafter(20 * PS, 0)))
    assert not any(row["worse"] for row in rows)
    rows = verify.compare(timing_of(20 * PS), timing_of(20 * PS - 1.0001e-15))
    assert any(row["worse"] for row in rows)


def test_tns_growth_alone_is_worse():
    start, edited = timing_of(-5 * PS), timing_of(-5 * PS)
    edited["func/slow"].figures["setup_tns"] = -6 * PS
    rows = verify.compare(start, edited)
    assert [(row["scene"], row["figure"]) for row in rows if row["worse"]] == [("func/slow", "setup_tns")]


def test_removals_rank_by_effect_on_the_failing_path():
    start, edited = timing_of(20 * PS), timing_of(17 * PS, paths=PATH)
    rows = verify.compare(start, edited)
    fallen = verify.fallen_endpoints(start, edited, rows)
    assert {(entry.scene, entry.check) for entry in fallen} == {("func/slow", "setup"), ("func/fast", "setup")}
    groups = [group(1, "far"), group(2, "a", farads=3e-15), group(3, "b"), group(4, "clk", farads=0.1e-15)]
    removed = verify.removals(groups, context(), fallen, 0.05)
    assert [item.id for item in removed][:1] == [2]
    assert 1 not in [item.id for item in removed]
    assert verify.locked_nets(context(), fallen) == sorted(NETS.index(net) for net in ("clk", "a", "b", "c"))


def test_hold_failure_ranks_capture_clock_shapes():
    start, edited = timing_of(20 * PS, hold=20 * PS), timing_of(20 * PS, hold=10 * PS, paths=PATH)
    fallen = verify.fallen_endpoints(start, edited, verify.compare(start, edited))
    groups = [group(1, "a", farads=5e-15), group(2, "clk")]
    assert [item.id for item in verify.removals(groups, context(), fallen, 0.05)] == [2]


def test_first_round_that_passes_ships(monkeypatch, tmp_path):
    bench = Bench(monkeypatch, {})
    outcome = verify.verify_and_back_out(config(), context(), [group(1, "a")], bench.write_copy, tmp_path,
                                         start=timing_of(20 * PS))
    assert [item.id for item in outcome.groups] == [1] and outcome.timed
    assert bench.timed == [[1]]
    assert (tmp_path / "timing.tsv").exists() and (tmp_path / "rounds.tsv").exists()


def test_back_out_removes_the_shape_beside_the_failing_path(monkeypatch, tmp_path):
    bench = Bench(monkeypatch, {2: 3 * PS})
    groups = [group(1, "far"), group(2, "a", farads=2e-15), group(3, "far")]
    locked = []

    def refill(kept, removed, nets):
        locked.extend(nets)
        return kept

    outcome = verify.verify_and_back_out(config(), context(), groups, bench.write_copy, tmp_path, refill=refill,
                                         start=timing_of(20 * PS))
    assert [item.id for item in outcome.groups] == [1, 3]
    assert bench.timed == [[1, 2, 3], [1, 3]]
    assert NETS.index("a") in locked
    rounds = (tmp_path / "rounds.tsv").read_text().splitlines()
    assert rounds[1].split("\t")[:3] == ["round1", "3", "no"]
    assert rounds[2].split("\t")[:3] == ["round2", "2", "yes"]


def test_cleanup_drops_every_shape_on_a_failed_path(monkeypatch, tmp_path):
    # the refill keeps offering group 4 back, so every round fails until the clean-up
    bench = Bench(monkeypatch, {4: 1 * PS})
    groups = [group(1, "far"), group(4, "b", farads=1e-18)]

    def refill(kept, removed, nets):
        return kept + removed

    outcome = verify.verify_and_back_out(config(rounds=2), context(), groups, bench.write_copy, tmp_path,
                                         refill=refill, start=timing_of(20 * PS))
    assert [item.id for item in outcome.groups] == [1]
    assert bench.timed == [[1, 4], [1, 4], [1]]
    assert (tmp_path / "rounds.tsv").read_text().splitlines()[-1].startswith("cleanup\t1\tyes")


def test_ships_the_empty_set_only_after_a_non_empty_try(monkeypatch, tmp_path):
    bench = Bench(monkeypatch, {1: 1 * PS, 2: 1 * PS})
    groups = [group(1, "a"), group(2, "b")]
    outcome = verify.verify_and_back_out(config(rounds=3), context(), groups, bench.write_copy, tmp_path,
                                         refill=lambda kept, removed, nets: kept, start=timing_of(20 * PS))
    assert outcome.groups == [] and not outcome.timed
    assert all(bench.timed)
    assert not any(row["worse"] for row in outcome.rows)
    assert (tmp_path / "timing.tsv").read_text().count("\theld\n") == 4
    lines = (tmp_path / "rounds.tsv").read_text().splitlines()
    assert lines[-2].startswith("cleanup\t1\tno")
    assert lines[-1].startswith("empty\t0\tyes") and lines[-1].endswith("\tyes")
    assert outcome.shipped_from == "empty"


def test_scene_file_without_figures_fails(tmp_path):
    path = tmp_path / "scene.tsv"
    path.write_text("end\tsetup\tr/D\t1e-11\ndone\n")
    with pytest.raises(TimingError, match="no figure"):
        verify.parse_scene("func/slow", path)


def test_scene_file_is_read(tmp_path):
    path = tmp_path / "scene.tsv"
    path.write_text("end\tsetup\tr/D\t1e-11\nend\thold\tr/D\t2e-11\n"
                    "path\tsetup\tr/D\tdata\ta\tb\npath\tsetup\tr/D\tlaunch\tclk\npath\tsetup\tr/D\tcapture\n"
                    "figure\tsetup\t1e-11\t0.0\t1\nfigure\thold\t2e-11\t0.0\t1\ndone\n")
    result = verify.parse_scene("func/slow", path)
    assert result.figures == {"setup_wns": 1e-11, "setup_tns": 0.0, "hold_wns": 2e-11, "hold_tns": 0.0}
    assert result.paths["setup"]["r/D"] == {"data": ["a", "b"], "launch": ["clk"], "capture": []}


def test_thresholds_follow_the_start():
    found = verify.thresholds_of(timing_of(-3 * PS, hold=7 * PS))
    assert found["func/slow"]["setup"] == pytest.approx(0.0, abs=2e-15)
    assert found["func/slow"]["hold"] == pytest.approx(7 * PS + verify.NOISE_S, abs=1e-18)
    assert np.isfinite(found["func/fast"]["setup"])


def test_no_set_is_timed_after_the_deadline(monkeypatch, tmp_path):
    bench = Bench(monkeypatch, {})
    with pytest.raises(TimingError, match="time limit"):
        verify.verify_and_back_out(config(), context(), [group(1, "a")], bench.write_copy, tmp_path,
                                   start=timing_of(20 * PS), deadline=0.0)
    assert bench.timed == []
