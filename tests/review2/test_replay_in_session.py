import re
from pathlib import Path
from types import SimpleNamespace

import numpy as np
import pytest

from jessamine import candidates, changes, cli, pipeline, timing
from jessamine.changes import ChangeList

from replay_block import SIZE, Floating, context, first_list, snapshot
from synthetic import Builder

PLACE = re.compile(r"^[MV]\d+ (-?\d+\.\d{3},-?\d+\.\d{3}|gcell \d+,\d+)$")
LEGALITY = {"short", "spacing", "end-spacing", "corner-spacing", "min-area", "pin-access", "cut-spacing"}


@pytest.fixture(scope="module")
def rows():
    return first_list()


def judge(builder, rows, barred=()):
    layout = candidates.Layout(builder.meta(), builder.arrays())
    protection = candidates.Protection(layout, candidates.protected_nets(layout, ["clk*"]), 0.5)
    reserve = pipeline.Reserve(layout, {"M4": 0.25, "M5": 0.25, "M6": 0.25})
    guard = timing.TimingGuard(context(builder, barred), 0.0, 0.05)
    fits, _ = changes.replay(rows, layout, guard, reserve, protection)
    return {fit.id: fit for fit in fits}


def blocked(row):
    """The block of the new placement, with a wire of signal net d across the middle of the row's metal."""
    builder = Builder(size=SIZE)
    x, y = (row.box[0] + row.box[2]) // 2, (row.box[1] + row.box[3]) // 2
    level = int(row.layer[1:])
    builder.shape(level, (x - 20, y - 20, x + 20, y + 20), "d")
    return builder


def chain_end(fits, key):
    seen = set()
    while fits[key].rule == "depends":
        assert key not in seen, f"the reasons of row {key} run in a loop"
        seen.add(key)
        key = int(fits[key].net.split()[1])
    return key


def test_the_list_fits_the_unchanged_placement_and_nothing_floats(rows):
    builder = Builder(size=SIZE)
    fits = judge(builder, rows)
    assert {fit.status for fit in fits.values()} == {"fits"}
    assert Floating(builder, rows, fits).problems() == []


def test_a_row_lost_to_new_routing_takes_every_row_that_reached_its_net_through_it(rows):
    # new routing of net d through the middle of each wire of the list in turn, as a netlist drop would route it
    swept = 0
    for hit in (row for row in rows if row.kind == "wire"):
        builder = blocked(hit)
        fits = judge(builder, rows)
        assert fits[hit.id].status == "skipped", hit

        for fit in fits.values():
            if fit.status == "fits":
                assert (fit.rule, fit.place, fit.net) == ("-", "-", "-")
                continue
            assert fit.rule != "-" and PLACE.match(fit.place), (hit.id, fit)
            if fit.rule in LEGALITY:
                assert fit.net == "d", (hit.id, fit)
            end = chain_end(fits, fit.id)
            assert fits[end].status == "skipped" and fits[end].rule != "depends", (hit.id, fit)

        assert Floating(builder, rows, fits).problems() == [], hit.id
        swept += 1
    assert swept == sum(1 for row in rows if row.kind == "wire") >= 12


def test_a_path_without_budget_skips_the_coupled_wires_with_the_net_named(rows):
    strap = next(row for row in rows if row.kind == "wire" and row.layer == "M5")
    builder = Builder(size=SIZE)
    # a new M4 wire of net b that the M5 strap crosses, on a path with no slack left
    builder.shape(4, (strap.box[0] - 500, 3012, strap.box[2] + 500, 3036), "b")
    fits = judge(builder, rows, barred=("b",))
    assert (fits[strap.id].status, fits[strap.id].rule, fits[strap.id].net) == ("skipped", "slack-budget", "b")
    assert PLACE.match(fits[strap.id].place)
    assert [key for key, fit in fits.items() if fit.rule == "slack-budget"] == [strap.id]
    assert Floating(builder, rows, fits).problems() == []
    assert any(fit.rule == "depends" for fit in fits.values())


# augment judges the rows in its own session

class Stop(Exception):
    pass


def session(monkeypatch, tmp_path, rows, builder):
    """Augment with a replay, stood in for from the snapshot to candidate generation, where it is stopped."""
    calls = SimpleNamespace(snapshots=[], contexts=[], replays=[])
    taken = snapshot(builder)
    built = context(builder)
    clock = SimpleNamespace(now=100.0)

    def take_snapshot(config, out):
        clock.now += 90.0
        calls.snapshots.append(out)
        return taken

    def build_context(config, folder, nets=None, serve=False):
        clock.now += 120.0
        calls.contexts.append(folder)
        return built, None

    real_replay = changes.replay

    def replay(listed, database, guard, reserve, protection):
        clock.now += 30.0
        calls.replays.append((database, guard.context))
        return real_replay(listed, database, guard, reserve, protection)

    def generator(*args, **kwargs):
        raise Stop()

    class Model:
        @classmethod
        def from_snapshot(cls, found):
            return cls()

        def cell_drops(self):
            return SimpleNamespace(combined=np.zeros(1))

    monkeypatch.setattr(pipeline, "take_snapshot", take_snapshot)
    monkeypatch.setattr(pipeline.timing, "build_context", build_context)
    monkeypatch.setattr(pipeline.changes, "replay", replay)
    monkeypatch.setattr(pipeline.build, "Generator", generator)
    monkeypatch.setattr(pipeline, "DropModel", Model)
    monkeypatch.setattr(pipeline, "settings_of", lambda config, found: SimpleNamespace(
        line=lambda combined: 0.001, link=5400))
    monkeypatch.setattr(pipeline.selection, "hotspots_of", lambda *args: [])
    monkeypatch.setattr(pipeline, "write_drop_map", lambda *args: None)
    config = SimpleNamespace(time_limit_s=1800, round_s=300, finish_s=420, protect_nets=["clk*"],
                             crossing_cap_ff=0.5, reserve={"M4": 0.25, "M5": 0.25, "M6": 0.25}, guard_ps=0.0,
                             derate=0.05, window_um=20.0, jobs=1, strap_layers=("M4", "M5", "M6"),
                             stack_layers=("V2", "V3", "V4", "V5"))
    # the command began 12 s before the run was set up, reading its configuration and the list
    run = pipeline.Augment(config, tmp_path, replayed=rows, clock=lambda: clock.now, started=88.0)
    with pytest.raises(Stop):
        run.run()
    return run, calls, taken, built


def test_augment_judges_the_rows_on_its_own_snapshot_and_timing_context(monkeypatch, tmp_path, rows):
    builder = blocked(next(row for row in rows if row.kind == "wire" and row.layer == "M4"))
    run, calls, taken, built = session(monkeypatch, tmp_path, rows, builder)

    assert len(calls.snapshots) == 1 and len(calls.contexts) == 1
    (database, judged_on), = calls.replays
    assert database is taken and judged_on is built

    # the fit report is the judgement of the rows on that database
    expected = judge(builder, rows)
    written = (tmp_path / "fit.tsv").read_text().splitlines()
    assert written[0] == "id\tstatus\trule\tplace\tnet"
    assert [tuple(line.split("\t")) for line in written[1:]] == [
        (str(fit.id), fit.status, fit.rule, fit.place, fit.net) for fit in expected.values()]
    assert any(fit.status == "skipped" for fit in expected.values())


def test_the_stage_table_runs_from_the_start_of_the_command_through_the_replay(monkeypatch, tmp_path, rows):
    run, _, _, _ = session(monkeypatch, tmp_path, rows, Builder(size=SIZE))
    stages = [(entry.name, entry.began_s, entry.seconds) for entry in run.clock.ordered()]
    assert [name for name, _, _ in stages] == ["input checks", "snapshot and power", "timing context", "replay",
                                               "candidates"]
    assert stages[0] == ("input checks", 0.0, 12.0)
    assert stages[1][1] == pytest.approx(12.0) and stages[1][2] == pytest.approx(90.0)
    assert stages[3][1] == pytest.approx(222.0) and stages[3][2] == pytest.approx(30.0)
    assert run.clock.elapsed() == pytest.approx(252.0)


def test_the_command_hands_augment_its_own_start_time_and_the_rows(monkeypatch, tmp_path, rows):
    seen = {}
    config = SimpleNamespace(database=tmp_path / "start" / "6_final.odb")
    listed = ChangeList("synthetic", "0" * 64, 1000, rows)
    monkeypatch.setattr(cli, "time", SimpleNamespace(monotonic=lambda: 1234.5))
    monkeypatch.setattr(cli.configuration, "load", lambda path, jobs=None: config)
    monkeypatch.setattr(changes, "read", lambda path: listed)
    monkeypatch.setattr(pipeline, "feed_points", lambda config, check=False: "pins")
    monkeypatch.setattr(pipeline, "check_design", lambda config, change_list: None)

    def augment(config, out, replayed=(), started=None):
        seen.update(config=config, out=out, replayed=list(replayed), started=started)
        figures = SimpleNamespace(worst_combined=0.0)
        return SimpleNamespace(before=figures, after=figures, replay=None)

    monkeypatch.setattr(pipeline, "augment", augment)
    status = cli.main(["augment", "block.toml", "--replay", "old/changes.tsv", "--out", str(tmp_path / "out")])
    assert status == 0
    assert seen["started"] == 1234.5 and seen["replayed"] == rows and seen["config"] is config


# apply keeps the judgement alone

def test_apply_judges_as_augment_does_and_runs_no_power_model_or_timing(monkeypatch, tmp_path, rows):
    builder = blocked(next(row for row in rows if row.kind == "wire" and row.layer == "M3"))
    written = {}

    def refuse(*args, **kwargs):
        raise AssertionError("apply needs no instance power, drop model, extraction or timing")

    def write(database, out, shape_rows, meta, log):
        written["rows"] = list(shape_rows)
        Path(out).write_text("edited")
        return Path(out)

    monkeypatch.setattr(pipeline.read_snapshot, "run", lambda *args, **kwargs: snapshot(builder))
    monkeypatch.setattr(pipeline.timing, "build_context", lambda *args, **kwargs: (context(builder), None))
    monkeypatch.setattr(pipeline.write_shapes, "write", write)
    monkeypatch.setattr(pipeline.connectivity, "check", lambda *args: [])
    for name in ("instance_power", "take_snapshot"):
        monkeypatch.setattr(pipeline, name, refuse)
    monkeypatch.setattr(pipeline.DropModel, "from_snapshot", refuse)
    monkeypatch.setattr(pipeline.verify, "time_database", refuse)
    monkeypatch.setattr(pipeline.timing, "extract", refuse)
    config = SimpleNamespace(time_limit_s=1800, round_s=300, finish_s=420, protect_nets=["clk*"],
                             crossing_cap_ff=0.5, reserve={"M4": 0.25, "M5": 0.25, "M6": 0.25}, guard_ps=0.0,
                             derate=0.05, database=tmp_path / "6_final.odb", power_net="VDD", ground_net="VSS",
                             volts=0.7, resistance={}, feed_source="pins")
    fitted, skipped = pipeline.apply(config, ChangeList("synthetic", "0" * 64, 1000, rows), tmp_path / "apply")

    expected = judge(builder, rows)
    lines = (tmp_path / "apply" / "fit.tsv").read_text().splitlines()[1:]
    assert [tuple(line.split("\t")) for line in lines] == [
        (str(fit.id), fit.status, fit.rule, fit.place, fit.net) for fit in expected.values()]
    assert (fitted, skipped) == (sum(1 for fit in expected.values() if fit.status == "fits"),
                                 sum(1 for fit in expected.values() if fit.status == "skipped"))
    assert skipped > 0

    # the copy and the change list hold exactly the rows that fit
    def shape(row):
        return row.group, row.net, row.kind, row.layer, row.box, row.cuts, row.anchors

    kept = sorted(shape(row) for row in rows if expected[row.id].status == "fits")
    assert sorted(map(shape, written["rows"])) == kept
    assert sorted(map(shape, changes.read(tmp_path / "apply" / "changes.tsv").rows)) == kept
    stages = [line.split("\t")[0] for line in (tmp_path / "apply" / "stages.tsv").read_text().splitlines()[1:]]
    assert stages == ["snapshot", "timing context", "replay", "output"]
