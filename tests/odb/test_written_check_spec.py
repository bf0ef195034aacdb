import re
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path
from types import SimpleNamespace

import numpy as np
import pytest

from jessamine import pipeline, verify
from jessamine.candidates import Candidate, closure, number_rows
from jessamine.changes import ChangeRow
from jessamine.model import CellDrops, DropModel
from jessamine.odb import read_snapshot, write_shapes
from jessamine.snapshot import GROUND_NET, POWER_NET, Snapshot
from jessamine.timing import TimingError

from test_gcd_fixture import FEEDS, FIXTURE, OHMS, SUPPLY

if not FIXTURE.is_file():
    pytest.fail(f"fixture database {FIXTURE} is not built (make fixtures)", pytrace=False)

PADS = {"VDD": (25.0, 25.0), "VSS": (50.0, 50.0)}
NETS = {"power": "VDD", "ground": "VSS"}

# the hot cell, with a heavy cell in the next rail span on its right and another on its left
HOT, RIGHT, LEFT = "_280_", r"dpath.b_reg.out\[8\]$_DFFE_PP_", "_454_"
LOADS_W = {HOT: 4.0e-4, RIGHT: 5.8e-4, LEFT: 4.6e-4}
HOT_BOX = (31050, 32400, 31212, 32670)

START_TIMING = {
    "func/slow": {"setup_wns": 22.420e-12, "setup_tns": -3.000e-12, "hold_wns": 6.000e-12, "hold_tns": -2.000e-12},
    "func/fast": {"setup_wns": 61.000e-12, "setup_tns": 0.0, "hold_wns": 2.500e-12, "hold_tns": -1.000e-12},
}


# groups

def group(number, net, shapes, joins=(), edges=()):
    rows = [ChangeRow(index + 1, number, NETS[net], kind, layer, tuple(int(v) for v in box),
                      (1, 1) if kind == "via" else None, (), 1)
            for index, (kind, layer, box) in enumerate(shapes)]
    # edges join existing grid nodes only, so a base past the grid keeps every node of an update
    return Candidate(number, net, "strap", rows, [], list(edges), [], {}, [], 1, "M4", base=None if edges else 0,
                     joins=tuple(joins))


def v2(x, y):
    return ("via", "V2", (x - 14, y - 14, x + 14, y + 14))


def strap_shapes(rail, stubs, below):
    """An M4 strap one track inside the row, with an M3, V2 and V3 stack down to the rail at each stub."""
    low, high = min(stubs) - 120, max(stubs) + 120
    if below:
        shapes = [("wire", "M4", (low, rail - 30, high, rail - 6))]
        for x in stubs:
            shapes += [("wire", "M3", (x - 9, rail - 35, x + 9, rail + 14)), v2(x, rail),
                       ("via", "V3", (x - 20, rail - 35, x + 20, rail - 1))]
    else:
        shapes = [("wire", "M4", (low, rail + 30, high, rail + 54))]
        for x in stubs:
            shapes += [("wire", "M3", (x - 9, rail - 14, x + 9, rail + 59)), v2(x, rail),
                       ("via", "V3", (x - 20, rail + 25, x + 20, rail + 59))]
    return shapes


def ids(groups):
    return [candidate.id for candidate in groups]


# drops

class FixedDrops:
    """Stands in for a drop model: every instance reads the given drops."""

    def __init__(self, cells, vdd, vss):
        self.cells = np.asarray(cells)
        self.vdd = np.asarray(vdd, dtype=float)
        self.vss = np.asarray(vss, dtype=float)

    def instance_drops(self):
        return CellDrops(self.vdd.copy(), self.vss.copy())

    def cell_drops(self):
        return CellDrops(self.vdd[self.cells].copy(), self.vss[self.cells].copy())


def worst(drops, cells):
    combined = (drops.vdd + drops.vss)[cells]
    return float(combined.max()), int(cells[int(np.argmax(combined))])


def gap(box, other):
    dx = max(other[0] - box[2], box[0] - other[2], 0)
    dy = max(other[1] - box[3], box[1] - other[3], 0)
    return float(np.hypot(dx, dy))


def near(groups, box, reach):
    return [candidate for candidate in groups if min(gap(row.box, box) for row in candidate.rows) <= reach]


# reading the run's outputs

def named_groups(notes):
    found = set()
    for note in notes:
        for match in re.finditer(r"\bgroups?\s+(\d+(?:\s*(?:,|and)\s*\d+)*)", note):
            found |= {int(number) for number in re.findall(r"\d+", match[1])}
    return found


def printed(text, value, unit):
    """Where in text a figure followed by unit gives value to the digits printed, or None."""
    for match in re.finditer(r"(\d+(?:\.\d+)?)\s*" + re.escape(unit), text):
        figure = match[1]
        digits = len(figure.split(".")[1]) if "." in figure else 0
        if abs(float(figure) - value) <= 0.5 * 10.0 ** -digits + 1e-9:
            return match.start()
    return None


def named(text, instance):
    for name in (instance, instance.replace("\\", "")):
        if re.search(r"(?<![\w.\[\]\\/$])" + re.escape(name) + r"(?![\w\[\]\\/$])", text):
            return True
    return False


def table(path):
    lines = Path(path).read_text().splitlines()
    header = lines[0].split("\t")
    return [dict(zip(header, line.split("\t"))) for line in lines[1:]]


def stage_rows(augment, folder):
    path = folder / "stages.tsv"
    augment.clock.write(path)
    return [row for row in table(path) if row["stage"] == "written-copy check"]


# fixture

@pytest.fixture(scope="module")
def start(tmp_path_factory):
    folder = tmp_path_factory.mktemp("start")
    snapshot = read_snapshot.run(FIXTURE, folder / "snapshot", SUPPLY, OHMS, FEEDS, None, folder / "snapshot.log")
    names = snapshot.meta["instances"]
    kinds = snapshot.arrays["inst_kind"]
    index = {name: names.index(name) for name in LOADS_W}

    # the workload's power: a spread over every cell, with the three heavy cells above it
    watts = np.where(kinds == read_snapshot.KIND_PHYSICAL, 0.0,
                     np.random.default_rng(11).uniform(1.5e-6, 2.5e-5, len(kinds)))
    for name, load in LOADS_W.items():
        watts[index[name]] = load
    power = folder / "power.tsv"
    lines = ["instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"]
    lines += [f"{name}\t{master}\t0\t0\t0\t{value:.6e}"
              for name, master, value in zip(names, snapshot.meta["masters"], watts)]
    power.write_text("\n".join(lines) + "\n")
    snapshot.arrays["inst_current"] = watts / SUPPLY["volts"]
    model = DropModel.from_snapshot(snapshot)

    hot = index[HOT]
    box = tuple(int(snapshot.arrays[key][hot]) for key in ("inst_x0", "inst_y0", "inst_x1", "inst_y1"))
    assert box == HOT_BOX
    assert worst(model.instance_drops(), model.cells)[1] == hot

    # the hot cell's own rails lie on its box edges: VSS below, VDD above
    arrays = snapshot.arrays
    lines = (arrays["shape_y0"] + arrays["shape_y1"]) // 2
    for edge, net in ((box[1], GROUND_NET), (box[3], POWER_NET)):
        on_edge = (arrays["shape_layer"] == 2) & (lines == edge) & (arrays["shape_net"] < 0)
        assert set(arrays["shape_net"][on_edge].tolist()) == {net}

    # the feed file of the run, the same points as FEEDS
    feed_file = folder / "feeds.tsv"
    lines = ["net\tbump_x_um\tbump_y_um\tlayer\tx_um\ty_um"]
    lines += [f"{net}\t{PADS[net][0]}\t{PADS[net][1]}\t{layer}\t{x}\t{y}" for net, layer, x, y in FEEDS]
    feed_file.write_text("\n".join(lines) + "\n")
    return SimpleNamespace(snapshot=snapshot, model=model, power=power, feeds=feed_file, hot=hot, box=box,
                           folder=folder, solved={})


def run_config(start, **changes):
    values = dict(
        database=FIXTURE, power_net=SUPPLY["power"], ground_net=SUPPLY["ground"], volts=SUPPLY["volts"],
        resistance=OHMS, feed_source="points", feeds=start.feeds, strap_layers=["M4", "M5", "M6"],
        stack_layers=["V2", "V3", "V4", "V5"], drop_limit_pct=5.0, hotspot_pct=3.0, hotspot_share=None,
        jobs=3, rounds=3, batch=40, batches=200, window_um=20.0, selection_s=1800, time_limit_s=3600,
        refill_s=120, round_s=300, finish_s=300, overlap_rule_check=True, written_check_groups=4,
        derate=0.05, corners=["slow", "fast"], modes=[])
    values.update(changes)
    return SimpleNamespace(**values)


def new_run(start, folder, clock=None, **changes):
    out = folder / "out"
    (out / "power").mkdir(parents=True)
    (out / "power" / "power.tsv").write_text(start.power.read_text())
    config = run_config(start, **changes)
    if clock is None:
        return pipeline.Augment(config, out)
    return pipeline.Augment(config, out, clock=clock)


def start_timing():
    return {scene: verify.SceneTiming(scene, dict(figures), {"setup": {}, "hold": {}})
            for scene, figures in START_TIMING.items()}


def shipped_outcome(augment, shipped):
    """The outcome of verification as it stands when the check begins: round 1 passed and shipped, with its
    timing.tsv and rounds.tsv written."""
    timing = start_timing()
    rows = verify.compare(timing, start_timing())
    record = verify.Round("round1", ids(shipped), [], passed=True, shipped=True, seconds={"write": 1.0, "timing": 9.0})
    folder = augment.out / "verify"
    folder.mkdir(parents=True, exist_ok=True)
    verify.write_timing_tsv(folder / "timing.tsv", rows)
    verify.write_rounds(folder / "rounds.tsv", [record])
    return timing, verify.Outcome(list(shipped), rows, [record], True, "round1", "round1 passed")


def written_check(augment, start, shipped, written, final):
    timing, outcome = shipped_outcome(augment, shipped)
    before = len(augment.notes)
    kept, folder = augment.written_check(start.snapshot, start.model, list(shipped), final, written, timing, outcome)
    return ids(kept), folder, augment.notes[before:]


def copies_made(augment):
    folder = augment.out / "written_check"
    return folder.is_dir() and any(path.is_file() for path in folder.rglob("*"))


class Timer:
    """Stands in for the extraction and timing of a verification round: the start's figures with the given
    changes, or the given error."""

    def __init__(self, changes=None, error=None):
        self.changes = changes or {}
        self.error = error
        self.calls = []

    def __call__(self, config, database, folder, thresholds=None):
        folder = Path(folder)
        folder.mkdir(parents=True, exist_ok=True)
        self.calls.append((Path(database), folder))
        if self.error is not None:
            raise self.error
        timed = start_timing()
        for scene, figures in self.changes.items():
            timed[scene].figures.update(figures)
        verify.save_timing(folder / "timing.json", timed)
        return timed


# one way through a round at 1 fs: a fall of 0.4 fs rounds to the start's slack, one of 0.6 fs does not
HELD = {"func/slow": {"setup_wns": 22.4196e-12, "hold_tns": -1.000e-12}}
FALLEN = {"func/slow": {"setup_wns": 22.4194e-12, "hold_tns": -1.000e-12}}


@pytest.fixture
def no_openroad(monkeypatch, tmp_path):
    """Every leave-out copy fails to be written, so that the notes name each group tried."""
    monkeypatch.setenv("OPENROAD_EXE", str(tmp_path / "absent" / "openroad"))


# stand-in drops around the hot cell

def hot_drops(start, vdd_mv, vss_mv):
    """The start's drops with the hot cell raised to the given figures, so that it is the worst cell."""
    drops = start.model.instance_drops()
    vdd, vss = drops.vdd.copy(), drops.vss.copy()
    vdd[start.hot], vss[start.hot] = vdd_mv * 1e-3, vss_mv * 1e-3
    assert worst(CellDrops(vdd, vss), start.model.cells)[1] == start.hot
    return FixedDrops(start.model.cells, vdd, vss)


def scaled(drops, factor):
    return FixedDrops(drops.cells, drops.vdd * factor, drops.vss * factor)


def order_groups(box):
    """Groups around the hot cell: the shipped list, and the ids of each tier nearest first."""
    x0, y0, x1, y1 = box
    power_rail, ground_rail = y1, y0
    shapes = {
        # V2 on the cell's own VDD rail
        31: ("power", [v2(x1 + 1783 + 14, power_rail),
                       ("wire", "M3", (x1 + 1788, power_rail - 14, x1 + 1806, power_rail + 80))]),
        12: ("power", [v2(x0 - 1627 - 14, power_rail)]),
        27: ("power", [v2(x1 + 4483 + 14, power_rail)]),
        # V2 on the cell's own VSS rail; 18 and 45 lie at the same distance, 18 shipped first
        45: ("ground", [v2(x1 + 883 + 14, ground_rail)]),
        18: ("ground", [v2(x0 - 883 - 14, ground_rail)]),
        9: ("ground", [v2(x0 - 4027 - 14, ground_rail)]),
        # others: a V2 on the VDD rail of the next row, an M4 strap across the cell, a V2 on the own VDD rail
        # beyond window_um along it, and a VDD group with a V2 on the VSS rail
        50: ("power", [v2(x0 + 81, y0 - 270)]),
        6: ("ground", [("wire", "M4", (x0 - 1050, y0 + 100, x1 + 788, y0 + 124))]),
        38: ("power", [v2(x1 + 22000, power_rail),
                       ("wire", "M4", (x1 + 88, power_rail - 30, x1 + 22000, power_rail - 6))]),
        21: ("power", [v2(x0 - 1027 - 14, ground_rail)]),
        # out of reach
        60: ("power", [v2(x1 + 21000, power_rail)]),
    }
    shipped_order = [60, 6, 31, 18, 50, 27, 12, 45, 38, 9, 21]
    shipped = [group(number, *shapes[number]) for number in shipped_order]
    tiers = {"power": [12, 31, 27], "ground": [18, 45, 9], "other": [6, 38, 50, 21]}
    return shipped, tiers


def test_order_groups_lie_at_their_stated_distances(start):
    shipped, tiers = order_groups(start.box)
    distance = {candidate.id: min(gap(row.box, start.box) for row in candidate.rows) for candidate in shipped}
    assert distance == {31: 1783, 12: 1627, 27: 4483, 45: 883, 18: 883, 9: 4027, 50: 256, 6: 0, 38: 88,
                        21: 1027, 60: 20986}
    assert {candidate.id for candidate in near(shipped, start.box, 20000)} == set(sum(tiers.values(), []))


# when the check runs

def test_nothing_shipped_makes_no_copy(start, tmp_path, no_openroad):
    augment = new_run(start, tmp_path)
    kept, folder, notes = written_check(augment, start, [], start.model, start.model)
    assert kept == [] and folder is None
    assert not copies_made(augment)
    assert notes and not named_groups(notes)
    rows = stage_rows(augment, tmp_path)
    assert len(rows) == 1 and rows[0]["note"] not in ("", "-")


def test_key_zero_turns_the_check_off(start, tmp_path, no_openroad):
    shipped, _ = order_groups(start.box)
    written = hot_drops(start, 80.0, 120.0)
    augment = new_run(start, tmp_path, written_check_groups=0)
    kept, folder, notes = written_check(augment, start, shipped, written, scaled(written, 0.5))
    assert kept == ids(shipped) and folder is None
    assert not copies_made(augment)
    assert notes and not named_groups(notes)
    assert any("written_check_groups" in note for note in notes), notes
    rows = stage_rows(augment, tmp_path)
    assert len(rows) == 1 and rows[0]["note"] not in ("", "-")


@pytest.mark.parametrize("ratio, runs", [(1.0, False), (1.009, False), (1.012, True), (1.5, True)])
def test_check_runs_only_where_the_written_worst_cell_reads_more_than_one_percent_high(start, tmp_path, no_openroad,
                                                                                      ratio, runs):
    shipped, _ = order_groups(start.box)
    written = hot_drops(start, 80.0, 120.0)
    augment = new_run(start, tmp_path)
    kept, folder, notes = written_check(augment, start, shipped, written, scaled(written, 1.0 / ratio))
    assert kept == ids(shipped) and folder is None
    assert notes
    if runs:
        assert len(named_groups(notes)) == 4
    else:
        assert not named_groups(notes) and not copies_made(augment)


def test_check_compares_at_the_written_worst_standard_cell_only(start, tmp_path, no_openroad):
    shipped, _ = order_groups(start.box)
    written = hot_drops(start, 80.0, 120.0)
    final = scaled(written, 1.0)
    cells = start.model.cells
    kinds = start.snapshot.arrays["inst_kind"]

    # a cell below the worst reads 50% high, and so does a physical instance beside it with a higher drop
    other = int(cells[cells != start.hot][0])
    final.vdd[other], final.vss[other] = written.vdd[other] / 1.5, written.vss[other] / 1.5
    physicals = np.flatnonzero(kinds == read_snapshot.KIND_PHYSICAL)
    x, y = start.snapshot.arrays["inst_x"], start.snapshot.arrays["inst_y"]
    physical = int(physicals[np.argmin(np.hypot(x[physicals] - x[start.hot], y[physicals] - y[start.hot]))])
    assert np.hypot(x[physical] - x[start.hot], y[physical] - y[start.hot]) < 2000
    written.vdd[physical], written.vss[physical] = 0.5, 0.5
    final.vdd[physical], final.vss[physical] = 0.1, 0.1

    augment = new_run(start, tmp_path)
    kept, folder, notes = written_check(augment, start, shipped, written, final)
    assert kept == ids(shipped) and folder is None
    assert notes and not named_groups(notes) and not copies_made(augment)


class ManualClock:
    def __init__(self, now):
        self.now = now

    def __call__(self):
        return self.now


# verification rounds as the run records them: (stage, start, seconds); the fallback starts beside round 1
ROUNDS = {
    "round 2 after a back-out": [("verification round1", 1100.0, 200.0), ("verification fallback", 1100.5, 900.0),
                                 ("verification round2", 1400.0, 150.0)],
    "round 1 alone": [("verification round1", 1100.0, 200.0), ("verification fallback", 1100.5, 900.0)],
}
LAST_ROUND_S = {"round 2 after a back-out": 150.0, "round 1 alone": 200.0}


@pytest.mark.parametrize("rounds", list(ROUNDS))
@pytest.mark.parametrize("spare_s, runs", [(-1.0, False), (1.0, True)])
def test_check_needs_two_snapshots_and_the_last_round_before_the_limit(start, tmp_path, no_openroad, rounds, spare_s,
                                                                      runs):
    shipped, _ = order_groups(start.box)
    written = hot_drops(start, 80.0, 120.0)
    clock = ManualClock(1000.0)
    augment = new_run(start, tmp_path, clock=clock)
    for name, began, seconds in ROUNDS[rounds]:
        augment.clock.record(name, began, seconds)
    augment.clock.record("snapshot of the written copy", 1700.0, 40.0)
    clock.now = 1000.0 + 3600.0 - (2 * 40.0 + LAST_ROUND_S[rounds]) - spare_s

    kept, folder, notes = written_check(augment, start, shipped, written, scaled(written, 0.5))
    assert kept == ids(shipped) and folder is None
    assert notes
    if runs:
        assert len(named_groups(notes)) == 4
    else:
        assert not named_groups(notes) and not copies_made(augment)
        rows = stage_rows(augment, tmp_path)
        assert len(rows) == 1 and rows[0]["note"] not in ("", "-")


def test_each_reason_for_not_running_has_its_own_note(start, tmp_path, no_openroad):
    shipped, _ = order_groups(start.box)
    written = hot_drops(start, 80.0, 120.0)
    found = {}

    augment = new_run(start, tmp_path / "empty")
    found["nothing shipped"] = written_check(augment, start, [], start.model, start.model)[2]
    augment = new_run(start, tmp_path / "off", written_check_groups=0)
    found["off"] = written_check(augment, start, shipped, written, scaled(written, 0.5))[2]
    augment = new_run(start, tmp_path / "close")
    found["within 1%"] = written_check(augment, start, shipped, written, written)[2]
    clock = ManualClock(1000.0)
    augment = new_run(start, tmp_path / "late", clock=clock)
    clock.now = 1000.0 + 3600.0 - 10.0
    found["late"] = written_check(augment, start, shipped, written, scaled(written, 0.5))[2]

    assert all(notes for notes in found.values()), found
    texts = {reason: " ".join(notes) for reason, notes in found.items()}
    assert len(set(texts.values())) == len(texts), texts


# which groups are tried, in what order

@pytest.mark.parametrize("shares", ["ground", "power", "equal"])
def test_own_rail_groups_come_first_by_net_share_then_the_others_nearest_first(start, tmp_path, no_openroad, shares):
    shipped, tiers = order_groups(start.box)
    vdd, vss = {"ground": (70.0, 130.0), "power": (130.0, 70.0), "equal": (100.0, 100.0)}[shares]
    written = hot_drops(start, vdd, vss)
    first, second = ("ground", "power") if shares == "ground" else ("power", "ground")
    expected = tiers[first] + tiers[second] + tiers["other"]

    for cap in range(1, len(expected) + 2):
        augment = new_run(start, tmp_path / f"cap{cap}", written_check_groups=cap)
        kept, folder, notes = written_check(augment, start, shipped, written, scaled(written, 0.5))
        assert kept == ids(shipped) and folder is None
        assert named_groups(notes) == set(expected[:cap]), (cap, notes)


def split_rail(snapshot, net, line, at, apart):
    """A copy of the snapshot with every M2 shape of the net on the line cut at x = at, the right piece
    starting apart dbu further on."""
    arrays = dict(snapshot.arrays)
    keys = ["shape_layer", "shape_x0", "shape_y0", "shape_x1", "shape_y1", "shape_net", "shape_kind"]
    cut = np.flatnonzero((arrays["shape_layer"] == 2) & (arrays["shape_net"] == net)
                         & ((arrays["shape_y0"] + arrays["shape_y1"]) // 2 == line)
                         & (arrays["shape_x0"] < at) & (arrays["shape_x1"] > at + apart))
    assert len(cut)
    right = {key: arrays[key][cut].copy() for key in keys}
    right["shape_x0"][:] = at + apart
    arrays["shape_x1"] = arrays["shape_x1"].copy()
    arrays["shape_x1"][cut] = at
    for key in keys:
        arrays[key] = np.concatenate([arrays[key], right[key]])
    return Snapshot(snapshot.meta, arrays)


@pytest.mark.parametrize("apart, beyond_is_own", [(0, True), (100, False)])
def test_own_rail_runs_on_through_touching_pieces_only(start, tmp_path, no_openroad, apart, beyond_is_own):
    x0, y0, x1, y1 = start.box
    # a V2 on the own VDD rail 4.5 um right of the cell, another 8 um right of it past a cut in the rail at 6 um,
    # and an M4 strap over the cell
    shipped = [group(27, "power", [v2(x1 + 4497, y1)]), group(70, "power", [v2(x1 + 8000, y1)]),
               group(6, "ground", [("wire", "M4", (x0 - 1050, y0 + 100, x1 + 788, y0 + 124))])]
    split = SimpleNamespace(**vars(start))
    split.snapshot = split_rail(start.snapshot, POWER_NET, y1, x1 + 6000, apart)
    written = hot_drops(start, 130.0, 70.0)

    augment = new_run(start, tmp_path, written_check_groups=2)
    kept, folder, notes = written_check(augment, split, shipped, written, scaled(written, 0.5))
    assert named_groups(notes) == ({27, 70} if beyond_is_own else {27, 6}), notes


def test_group_whose_removal_leaves_no_group_is_not_tried_and_takes_no_place(start, tmp_path, no_openroad):
    x0, y0, x1, y1 = start.box
    written = hot_drops(start, 70.0, 130.0)
    alone = group(45, "ground", [v2(x1 + 897, y0)])

    augment = new_run(start, tmp_path / "alone")
    kept, folder, notes = written_check(augment, start, [alone], written, scaled(written, 0.5))
    assert kept == [45] and folder is None
    assert notes and not named_groups(notes) and not copies_made(augment)

    # 8 lands on the metal of 45, so leaving 45 out takes 8 with it and leaves nothing
    riding = group(8, "ground", [("wire", "M4", (x1 + 800, y0 + 100, x1 + 6000, y0 + 124))], joins=(45,))
    augment = new_run(start, tmp_path / "pair", written_check_groups=1)
    kept, folder, notes = written_check(augment, start, [alone, riding], written, scaled(written, 0.5))
    assert kept == [45, 8] and folder is None
    assert named_groups(notes) == {8}, notes


# the decision, on real copies of the fixture

def harmful_groups(start):
    """Groups that raise the hot cell in the written copy: each joins a rail of the hot cell, past the stack
    that feeds it, to the rail under a heavy cell in the next span, which then draws current through that
    stack. D lies far off on the same VDD rail, and its update holds the hot cell's VDD load at the supply,
    so that the updated model always reads the hot cell low. J lands on the metal of H1."""
    x0, y0, x1, y1 = start.box
    grid = start.snapshot.grid("power")
    loads = grid.load_node[grid.load_inst == start.hot]
    held = [(int(node), int(grid.feed_node[0]), 1.0) for node in loads]
    return {
        "D": group(2, "power", strap_shapes(y1, [5009, 7009], below=True), edges=held),
        "H1": group(11, "power", strap_shapes(y1, [34209, 36909], below=True)),
        "H2": group(7, "ground", strap_shapes(y0, [33981, 36909], below=False)),
        "H3": group(15, "power", strap_shapes(y1, [28335, 26901], below=True)),
        "J": group(4, "power", [("wire", "M4", (36989, y1 - 30, 37529, y1 - 6))], joins=(11,)),
    }


def solve(start, groups):
    """Worst combined drop over standard cells, and its cell, of a copy of the start with the groups written:
    the oracle, written and solved here as the specification describes each leave-out copy."""
    key = frozenset(ids(groups))
    if key not in start.solved:
        folder = start.folder / ("copy_" + "_".join(map(str, sorted(key))))
        folder.mkdir(parents=True, exist_ok=True)
        rows = number_rows(closure(groups))
        written = write_shapes.write(FIXTURE, folder / "edited.odb", rows, start.snapshot.meta, folder / "write.log")
        copy = read_snapshot.run(written, folder / "snapshot", SUPPLY, OHMS, FEEDS, start.power,
                                 folder / "snapshot.log")
        assert copy.meta["instances"] == start.snapshot.meta["instances"]
        model = DropModel.from_snapshot(copy)
        start.solved[key] = (model, *worst(model.instance_drops(), model.cells))
    return start.solved[key]


def solve_all(start, sets):
    with ThreadPoolExecutor(max_workers=3) as pool:
        list(pool.map(lambda groups: solve(start, groups), sets))


def without(groups, *left_out):
    return closure([candidate for candidate in groups if candidate.id not in {g.id for g in left_out}])


@pytest.fixture(scope="module")
def harm(start):
    found = harmful_groups(start)
    d, h1, h2, h3, j = (found[key] for key in ("D", "H1", "H2", "H3", "J"))
    shipped = [d, h2, h1, j, h3]
    solve_all(start, [[d, h1], [d], shipped, without(shipped, h2), without(shipped, h3), without(shipped, h1),
                      without(shipped, j), [d, h3], [d, h2]])
    return SimpleNamespace(shipped=shipped, **found)


def note_for(notes, number, cell, before_v, after_v):
    for note in notes:
        if (re.search(rf"\bgroup\s+{number}\b", note) and named(note, cell)
                and printed(note, before_v * 1e3, "mV") is not None and printed(note, after_v * 1e3, "mV") is not None):
            return note
    return None


def expected_passes(start, shipped, written_worst, cap):
    """The specification's two passes, from the oracle's copies: (left out, cell, before, after) of each."""
    current, before = list(shipped), written_worst
    _, _, cell = solve(start, current)
    taken = []
    for _ in range(2):
        box = tuple(int(start.snapshot.arrays[key][cell]) for key in ("inst_x0", "inst_y0", "inst_x1", "inst_y1"))
        tried = [candidate for candidate in near(current, box, 20000) if without(current, candidate)]
        assert len(tried) <= cap, "the oracle takes every group in reach; keep them within the cap"
        solve_all(start, [without(current, candidate) for candidate in tried])
        results = [(solve(start, without(current, candidate))[1], candidate) for candidate in tried]
        if not results:
            break
        lowest, best = min(results, key=lambda pair: pair[0])
        if not lowest < before * (1 - 0.001):
            break
        taken.append((best, cell, before, lowest))
        current = without(current, best)
        before, cell = solve(start, current)[1:]
    return taken, current


def test_harmful_groups_raise_the_hot_cell_in_the_written_copy(start, harm):
    base = solve(start, [harm.D])
    for key in ("H1", "H2", "H3"):
        raised = solve(start, [harm.D, getattr(harm, key)])
        assert raised[2] == start.hot and base[2] == start.hot
        assert raised[1] > base[1] * 1.001, (key, raised[1], base[1])


def test_best_leave_out_goes_in_at_most_two_passes_and_the_reduced_set_ships(start, harm, tmp_path, monkeypatch):
    shipped = harm.shipped
    model, written_worst, cell = solve(start, shipped)
    assert cell == start.hot
    taken, reduced = expected_passes(start, shipped, written_worst, cap=4)

    # the oracle leaves out two groups, H1 with J on its metal, and a third pass would still find one
    assert [step[0].id for step in taken] == [harm.H1.id, harm.H2.id]
    assert set(ids(reduced)) == {harm.D.id, harm.H3.id}
    assert solve(start, [harm.D])[1] < solve(start, reduced)[1] * (1 - 0.001)

    timer = Timer(HELD)
    monkeypatch.setattr(pipeline.verify, "time_database", timer)
    augment = new_run(start, tmp_path)
    final = start.model.with_candidates(shipped)
    kept, folder, notes = written_check(augment, start, shipped, model, final)

    assert set(kept) == set(ids(reduced)), notes
    assert folder is not None and copies_made(augment)
    assert len(timer.calls) == 1
    database, timed = timer.calls[0]
    assert timed == augment.out / "verify" / "written" and database.is_file()

    names = start.snapshot.meta["instances"]
    for left, at, before, after in taken:
        assert note_for(notes, left.id, names[at], before, after), (left.id, before, after, notes)

    rows = {row["round"]: row for row in table(augment.out / "verify" / "rounds.tsv")}
    assert rows["written"]["groups"] == str(len(reduced))
    assert rows["written"]["passed"] == "yes" and rows["written"]["shipped"] == "yes"
    assert rows["round1"]["shipped"] == "no"
    timing = {(row["scene"], row["check"]): row for row in table(augment.out / "verify" / "timing.tsv")}
    assert timing[("func/slow", "hold")]["tns_after_ps"] == "-1.000"

    stage = stage_rows(augment, tmp_path)
    assert len(stage) == 1 and stage[0]["note"] not in ("", "-")


@pytest.fixture(scope="module")
def margin(start, harm):
    """The written worst of {D, H1}, and the worst with H1 left out."""
    model, written_worst, cell = solve(start, [harm.D, harm.H1])
    _, lowest, _ = solve(start, [harm.D])
    assert cell == start.hot and lowest < written_worst
    return SimpleNamespace(model=model, written=written_worst, lowest=lowest)


def written_at(start, margin, lowered):
    """The written model scaled so that leaving H1 out lowers its worst by the given share."""
    factor = margin.lowest / (margin.written * (1 - lowered))
    drops = margin.model.instance_drops()
    return FixedDrops(margin.model.cells, drops.vdd * factor, drops.vss * factor), margin.written * factor


@pytest.mark.parametrize("lowered, taken", [(0.0008, False), (0.0015, True)])
def test_leave_out_is_taken_only_where_it_lowers_the_written_worst_by_more_than_a_tenth_of_a_percent(
        start, harm, margin, tmp_path, monkeypatch, lowered, taken):
    shipped = [harm.D, harm.H1]
    written, before = written_at(start, margin, lowered)
    timer = Timer(HELD)
    monkeypatch.setattr(pipeline.verify, "time_database", timer)
    augment = new_run(start, tmp_path)
    kept, folder, notes = written_check(augment, start, shipped, written, start.model.with_candidates(shipped))

    names = start.snapshot.meta["instances"]
    if taken:
        assert kept == [harm.D.id] and folder is not None and len(timer.calls) == 1
        assert note_for(notes, harm.H1.id, names[start.hot], before, margin.lowest), notes
    else:
        assert kept == ids(shipped) and folder is None and not timer.calls
        assert notes
        assert "written" not in {row["round"] for row in table(augment.out / "verify" / "rounds.tsv")}


@pytest.mark.parametrize("timer", [Timer(FALLEN), Timer(error=TimingError("extraction failed"))],
                         ids=["worse at 1 fs", "not timed"])
def test_reduced_set_that_fails_its_round_gives_way_to_the_shipped_set(start, harm, margin, tmp_path, monkeypatch,
                                                                       timer):
    shipped = [harm.D, harm.H1]
    written, _ = written_at(start, margin, 0.0015)
    monkeypatch.setattr(pipeline.verify, "time_database", timer)
    augment = new_run(start, tmp_path)
    kept, folder, notes = written_check(augment, start, shipped, written, start.model.with_candidates(shipped))

    assert kept == ids(shipped) and folder is None
    assert len(timer.calls) == 1 and timer.calls[0][1] == augment.out / "verify" / "written"
    rows = {row["round"]: row for row in table(augment.out / "verify" / "rounds.tsv")}
    assert rows["written"]["groups"] == "1"
    assert rows["written"]["passed"] == "no" and rows["written"]["shipped"] == "no"
    assert rows["round1"]["shipped"] == "yes"
    timing = {(row["scene"], row["check"]): row for row in table(augment.out / "verify" / "timing.tsv")}
    assert timing[("func/slow", "hold")]["tns_after_ps"] == "-2.000"
    stage = stage_rows(augment, tmp_path)
    assert len(stage) == 1 and stage[0]["note"] not in ("", "-")
    assert notes

