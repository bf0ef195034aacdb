import dataclasses
import json
from pathlib import Path

import klayout.db as klayout
import numpy as np
import pytest

from jessamine import drc, openroad
from jessamine.candidates import Generator, Layout, Protection, protected_nets
from jessamine.changes import ChangeRow
from jessamine.compare import solve_drop
from jessamine.hotspots import find_hotspots
from jessamine.odb import read_snapshot, write_shapes

ROOT = Path(__file__).resolve().parents[2]
RESULTS = ROOT / "build/fixtures/gcd60/results/asap7/gcd60/base"
FIXTURE = RESULTS / "6_final.odb"
SUPPLY = {"power": "VDD", "ground": "VSS", "volts": 0.7}
OHMS = {"M1": 1.268, "M2": 0.832, "M3": 0.654, "M4": 0.487, "M5": 0.463, "M6": 0.380, "M7": 0.401,
        "V1": 17.2, "V2": 17.2, "V3": 17.2, "V4": 11.8, "V5": 11.8, "V6": 8.2}
FEEDS = [("VDD", "M6", 25.0, 18.177), ("VDD", "M6", 25.0, 23.577), ("VDD", "M6", 25.0, 28.977),
         ("VSS", "M6", 50.0, 44.793), ("VSS", "M6", 50.0, 50.193), ("VSS", "M6", 50.0, 55.593)]
LEGAL_GROUPS = 8
SPACED, OFF_GRID = LEGAL_GROUPS + 1, LEGAL_GROUPS + 2

if not FIXTURE.is_file():
    pytest.fail(f"fixture database {FIXTURE} is not built (make fixtures)", pytrace=False)


def near(arrays, prefix, level, box, reach):
    """Whether any start shape of the layer (shape_ or cut_ arrays) comes within reach of the box."""
    x0, y0, x1, y1 = (arrays[f"{prefix}_{key}"] for key in ("x0", "y0", "x1", "y1"))
    layer = arrays["shape_layer" if prefix == "shape" else "cut_level"]
    return bool(np.any((layer == level) & (x0 < box[2] + reach) & (x1 > box[0] - reach)
                       & (y0 < box[3] + reach) & (y1 > box[1] - reach)))


def spaced_wire(snapshot):
    """An M5 VDD wire 10 nm beside a signal wire, where the layer asks for 24 nm."""
    arrays, core = snapshot.arrays, snapshot.meta["core"]
    pick = np.flatnonzero((arrays["shape_layer"] == 5) & (arrays["shape_kind"] == 0) & (arrays["shape_net"] >= 0)
                          & (arrays["shape_y1"] - arrays["shape_y0"] > 1000) & (arrays["shape_x0"] > core[0] + 2000)
                          & (arrays["shape_y0"] > core[1] + 2000)
                          & (arrays["shape_y1"] < core[3] - 2000))
    x1, y0, y1 = (int(arrays[key][pick[0]]) for key in ("shape_x1", "shape_y0", "shape_y1"))
    return (x1 + 10, y0, x1 + 34, y1)


def free_off_grid_wire(snapshot, avoid):
    """An M5 VDD wire on a free track, 1.012 um long, so that its top end is 12 nm off the deck's 24 nm grid."""
    arrays = snapshot.arrays
    tracks = next(layer["tracks"][0] for layer in snapshot.meta["layers"] if layer["name"] == "M5")
    core = snapshot.meta["core"]
    for x in range(tracks["origin"] + 200 * tracks["step"], core[2] - 5000, 7 * tracks["step"]):
        for y in range(core[1] + 4800, core[3] - 5000, 2400):
            box = (x - 12, y, x + 12, y + 1012)
            if near(arrays, "shape", 5, box, 300) or any(near(arrays, "cut", level, box, 300) for level in (4, 5)):
                continue
            if all(box[0] > other[2] + 2000 or box[2] < other[0] - 2000 or box[1] > other[3] + 2000
                   or box[3] < other[1] - 2000 for other in avoid):
                return box
    raise AssertionError("no free M5 track in the fixture")


@pytest.fixture(scope="module")
def checked(tmp_path_factory):
    folder = tmp_path_factory.mktemp("drc")
    start = read_snapshot.run(FIXTURE, folder / "start", SUPPLY, OHMS, FEEDS, None, folder / "start.log")
    kinds = start.arrays["inst_kind"]
    current = np.where(kinds == 0, np.random.default_rng(5).uniform(2e-6, 3e-5, len(kinds)), 0.0) / 0.7
    count = len(start.instances)
    vdd, vss = (start.grid(role).instance_value(solve_drop(start.grid(role), current), count)
                for role in ("power", "ground"))
    cells = np.flatnonzero(kinds == 0)
    combined = np.nan_to_num(vdd + vss)
    hotspots = find_hotspots(cells, start.arrays["inst_x"], start.arrays["inst_y"], np.nan_to_num(vdd),
                             np.nan_to_num(vss), np.quantile(combined[cells], 0.95), 2000)
    layout = Layout.from_snapshot(start)
    protection = Protection(layout, protected_nets(layout, ["*clk*"]), 0.5)
    generated = Generator(layout, protection).generate(hotspots[:1], 4.0)
    rows = []
    for group, candidate in enumerate(generated.candidates[:LEGAL_GROUPS], start=1):
        rows += [dataclasses.replace(row, id=len(rows) + index + 1, group=group)
                 for index, row in enumerate(candidate.rows)]
    spaced = spaced_wire(start)
    off_grid = free_off_grid_wire(start, [row.box for row in rows] + [spaced])
    rows.append(ChangeRow(len(rows) + 1, SPACED, "VDD", "wire", "M5", spaced, None, (), None))
    rows.append(ChangeRow(len(rows) + 1, OFF_GRID, "VDD", "wire", "M5", off_grid, None, (), None))

    edited = write_shapes.write(FIXTURE, folder / "edited.odb", rows, start.meta, folder / "write.log")
    flags = drc.check_region(None, FIXTURE, edited, rows, start.meta, folder / "drc")
    return rows, flags, folder / "drc"


def test_only_the_illegal_wires_are_flagged(checked):
    rows, flags, folder = checked
    assert {group for flag in flags for group in flag.groups} == {SPACED, OFF_GRID}
    by_group = {group: {(flag.checker, flag.rule) for flag in flags if group in flag.groups}
                for group in (SPACED, OFF_GRID)}
    assert any(checker == "router" for checker, _ in by_group[SPACED])
    assert any(checker == "deck" and rule.startswith("M5.S") for checker, rule in by_group[SPACED])
    assert by_group[OFF_GRID] == {("deck", "M5.AUX.1")}
    spaced = next(row for row in rows if row.group == SPACED)
    router = next(flag for flag in flags if flag.checker == "router")
    assert "VDD" in router.nets.split() and router.rows == (spaced.id,)
    summary = json.loads((folder / "summary.json").read_text())
    assert summary["new_untouched"] == 0 and summary["tile_edge"] == 0


def test_flagged_groups_are_removed_and_the_candidates_kept(checked):
    rows, flags, _ = checked
    kept, removed = drc.remove_flagged(rows, flags)
    assert {row.group for row in kept} == set(range(1, LEGAL_GROUPS + 1))
    assert len(kept) == len(rows) - 2
    assert {group for group, _, _ in removed} == {SPACED, OFF_GRID}
    assert all(place.startswith("M5 ") for _, _, place in removed)


def test_start_region_is_streamed_as_the_flow_streams_its_gds(checked):
    _, _, folder = checked
    arguments = json.loads((folder / "start" / "stream_args.json").read_text())
    flow, mine = klayout.Layout(), klayout.Layout()
    flow.read(str(RESULTS / "6_final.gds"))
    mine.read(str(folder / "start" / "region.gds"))
    top = flow.top_cell()
    scale = 1 / (arguments["dbu"] * flow.dbu)
    for number, boxes in arguments["zones"].items():
        zone = klayout.Region([klayout.Box(*(round(value * scale) for value in box)) for box in boxes]).merged()
        theirs = klayout.Region()
        for datatype in (0, 251):
            index = flow.find_layer(int(number), datatype)
            if index is not None:
                theirs.insert(klayout.RecursiveShapeIterator(flow, top, index, zone, False))
        ours = klayout.Region(mine.top_cell().begin_shapes_rec(mine.layer(int(number), 0)))
        assert ours.count() == theirs.count() and (ours ^ theirs).is_empty(), number


def test_a_database_that_cannot_be_read_fails_the_check(checked, tmp_path):
    rows, _, folder = checked
    meta = json.loads((folder.parent / "start" / "meta.json").read_text())
    with pytest.raises(openroad.ToolError):
        drc.check_region(None, FIXTURE, tmp_path / "missing.odb", rows[:1], meta, tmp_path / "drc")
