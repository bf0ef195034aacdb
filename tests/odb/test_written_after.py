import re
from types import SimpleNamespace

import numpy as np
import pytest

from jessamine import openroad, pipeline, remodel
from jessamine.candidates import Generator, Layout, Protection, closure, number_rows, protected_nets
from jessamine.hotspots import find_hotspots
from jessamine.model import DropModel
from jessamine.odb import read_snapshot, write_shapes

from test_gcd_fixture import FEEDS, FIXTURE, OHMS, SUPPLY

if not FIXTURE.is_file():
    pytest.fail(f"fixture database {FIXTURE} is not built (make fixtures)", pytrace=False)

PADS = {"VDD": (25.0, 25.0), "VSS": (50.0, 50.0)}
NETS = {"power": "VDD", "ground": "VSS"}

REMOVE_INSTANCE = """
import json
import os
from pathlib import Path

import odb
import openroad

arguments = json.loads(Path(os.environ["JESSAMINE_ARGS"]).read_text())
db = openroad.get_db()
odb.read_db(db, arguments["database"])
block = db.getChip().getBlock()
odb.dbInst_destroy(block.findInst(arguments["instance"]))
odb.write_db(db, arguments["out"])
print(arguments["finished"])
"""


def run_config(folder):
    feed_file = folder / "feeds.tsv"
    lines = ["net\tbump_x_um\tbump_y_um\tlayer\tx_um\ty_um"]
    lines += [f"{net}\t{PADS[net][0]}\t{PADS[net][1]}\t{layer}\t{x}\t{y}" for net, layer, x, y in FEEDS]
    feed_file.write_text("\n".join(lines) + "\n")
    return SimpleNamespace(
        database=FIXTURE, power_net=SUPPLY["power"], ground_net=SUPPLY["ground"], volts=SUPPLY["volts"],
        resistance=OHMS, feed_source="points", feeds=feed_file, strap_layers=["M4", "M5", "M6"],
        stack_layers=["V2", "V3", "V4", "V5"], drop_limit_pct=5.0, hotspot_pct=3.0, hotspot_share=None,
        batch=40, batches=200, window_um=20.0, time_limit_s=3600, round_s=300, finish_s=300)


def apart(candidates, count):
    """Up to count candidates of each net whose metal overlaps no other one taken."""
    taken, boxes = [], []
    for net in NETS:
        own = 0
        for candidate in candidates:
            if candidate.net != net or candidate.joins or own == count:
                continue
            mine = [(row.layer, row.box) for row in candidate.rows]
            if any(layer == other and box[0] < near[2] and near[0] < box[2] and box[1] < near[3] and near[1] < box[3]
                   for layer, box in mine for other, near in boxes):
                continue
            taken.append(candidate)
            boxes += mine
            own += 1
    return taken


@pytest.fixture(scope="module")
def start(tmp_path_factory):
    folder = tmp_path_factory.mktemp("start")
    snapshot = read_snapshot.run(FIXTURE, folder / "snapshot", SUPPLY, OHMS, FEEDS, None, folder / "snapshot.log")

    # a spread of cell power stands in for the workload's, with a row for every instance as the power report has
    kinds = snapshot.arrays["inst_kind"]
    watts = np.where(kinds == read_snapshot.KIND_PHYSICAL, 0.0,
                     np.random.default_rng(11).uniform(1.5e-6, 2.5e-5, len(kinds)))
    table = folder / "power.tsv"
    rows = ["instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"]
    rows += [f"{name}\t{master}\t0\t0\t0\t{power:.6e}"
             for name, master, power in zip(snapshot.meta["instances"], snapshot.meta["masters"], watts)]
    table.write_text("\n".join(rows) + "\n")
    given = read_snapshot.read_power(table)
    snapshot.arrays["inst_current"] = np.array(
        [given[name.replace("\\", "")] if kind != read_snapshot.KIND_PHYSICAL else 0.0
         for name, kind in zip(snapshot.meta["instances"], kinds)]) / SUPPLY["volts"]

    model = DropModel.from_snapshot(snapshot)
    drops = model.instance_drops()
    cells = model.cells
    combined = drops.vdd + drops.vss
    hotspots = find_hotspots(cells, snapshot.arrays["inst_x"], snapshot.arrays["inst_y"], drops.vdd, drops.vss,
                             np.quantile(combined[cells], 0.95), 2000)
    layout = Layout.from_snapshot(snapshot)
    generated = Generator(layout, Protection(layout, protected_nets(layout, ["*clk*"]), 0.5)).generate(
        hotspots[:1], 4.0)
    shipped = closure(apart(generated.candidates, 6))
    return SimpleNamespace(snapshot=snapshot, table=table, model=model, shipped=shipped)


def augment_in(folder, start):
    out = folder / "out"
    (out / "power").mkdir(parents=True)
    (out / "power" / "power.tsv").write_text(start.table.read_text())
    config = run_config(folder)
    return pipeline.Augment(config, out), pipeline.settings_of(config, start.snapshot)


def printed(text, value, unit):
    """Where in text a figure followed by unit gives value to the digits printed, or None."""
    for match in re.finditer(r"(\d+(?:\.\d+)?(?:[eE][-+]?\d+)?)\s*" + re.escape(unit), text):
        figure = match[1]
        digits = len(figure.split(".")[1]) if "." in figure and "e" not in figure.lower() else 0
        if abs(float(figure) - value) <= 0.5 * 10.0 ** -digits + 1e-12:
            return match.start()
    return None


def named(text, instance):
    """Where in text the instance is named whole, with or without its escapes, or None."""
    for name in (instance, instance.replace("\\", "")):
        match = re.search(r"(?<![\w.\[\]\\/$])" + re.escape(name) + r"(?![\w\[\]\\/$])", text)
        if match:
            return match.start()
    return None


def test_after_model_is_the_written_copy_and_the_note_gives_each_net_difference(start, tmp_path):
    shipped = start.shipped
    assert {candidate.net for candidate in shipped} == {"power", "ground"}
    rows = number_rows(shipped)
    assert len(rows) > 10
    final = start.model.with_candidates(shipped)

    augment, settings = augment_in(tmp_path, start)
    augmented = write_shapes.write(FIXTURE, augment.out / "augmented.odb", rows, start.snapshot.meta,
                                   augment.out / "augmented.log")
    noted = len(augment.notes)
    written = augment.written_model(augmented, start.snapshot, final, settings)
    notes = augment.notes[noted:]
    assert notes
    assert (augment.out / "written").is_dir() and any((augment.out / "written").iterdir())

    # the written copy read again on its own, with the same instance power
    copy = read_snapshot.run(augmented, tmp_path / "copy", SUPPLY, OHMS, FEEDS, start.table, tmp_path / "copy.log")
    assert copy.meta["instances"] == start.snapshot.meta["instances"]
    independent = DropModel.from_snapshot(copy)
    cells = start.model.cells
    assert np.array_equal(written.cells, cells)

    before, after, expected, updated = (model.instance_drops() for model in
                                        (start.model, written, independent, final))
    note = " ".join(notes)
    names = start.snapshot.meta["instances"]
    places = []
    for name in NETS.values():
        net = name.lower()
        worst = getattr(expected, net)[cells].max()
        assert worst > 1e-3
        assert np.abs(getattr(after, net)[cells] - getattr(expected, net)[cells]).max() < 1e-6 * worst
        # the copy carries the new metal
        assert np.abs(getattr(before, net)[cells] - getattr(expected, net)[cells]).max() > 1e-4 * worst

        difference = np.abs(getattr(updated, net)[cells] - getattr(after, net)[cells])
        largest = difference.max()
        cell = names[cells[int(difference.argmax())]]
        where = {"net": note.find(name), "mV": printed(note, largest * 1e3, "mV"),
                 "share": printed(note, 100.0 * largest / worst, "%"), "cell": named(note, cell)}
        assert all(place is not None and place >= 0 for place in where.values()), (name, largest, worst, cell, note)
        places.append(where)

    # each net's figures stand in the same order as the nets
    for key in ("mV", "share", "cell"):
        assert (places[0][key] < places[1][key]) == (places[0]["net"] < places[1]["net"]), (key, note)


def test_start_grids_built_again_from_the_shapes_as_read_are_the_snapshot(start):
    rebuilder = remodel.Rebuilder(start.snapshot, start.model, Layout.from_snapshot(start.snapshot))
    for net in NETS:
        again = rebuilder.graph(net, rebuilder.network(net, []))
        kept = start.model.graphs[net]
        for key in ("node_x", "node_y", "node_layer", "edge_a", "edge_b", "edge_kind", "edge_layer", "feed_node",
                    "load_node", "load_inst"):
            assert np.array_equal(getattr(again, key), getattr(kept, key)), (net, key)
        assert np.array_equal(again.edge_g, kept.edge_g)


def test_model_rebuilt_from_the_shipped_shapes_is_the_written_copy(start, tmp_path):
    shipped = start.shipped
    rows = number_rows(shipped)
    augment, settings = augment_in(tmp_path, start)
    augment.rebuilder = remodel.Rebuilder(start.snapshot, start.model, Layout.from_snapshot(start.snapshot), jobs=2)
    augmented = write_shapes.write(FIXTURE, augment.out / "augmented.odb", rows, start.snapshot.meta,
                                   augment.out / "augmented.log")
    written = augment.written_model(augmented, start.snapshot, start.model.with_candidates(shipped), settings,
                                    shipped=shipped)

    rebuilt = augment.rebuilder.model(shipped)
    for net in NETS:
        mine, theirs = rebuilt.graphs[net], written.graphs[net]
        for key in ("node_x", "node_y", "node_layer", "edge_a", "edge_b", "edge_kind", "feed_node", "load_node"):
            assert np.array_equal(getattr(mine, key), getattr(theirs, key)), (net, key)
        assert np.allclose(mine.edge_g, theirs.edge_g, rtol=1e-12, atol=0)
    found = remodel.agreement(rebuilt, written)
    assert found["power"]["pct"] < 1e-9 and found["ground"]["pct"] < 1e-9
    # the updates of release 1.0 do not reach it
    updated = remodel.agreement(start.model.with_candidates(shipped), written)
    assert max(updated["power"]["mv"], updated["ground"]["mv"]) > 1e3 * max(found["power"]["mv"],
                                                                           found["ground"]["mv"])
    note = augment.notes[-1]
    assert "the model rebuilt from the shipped shapes differs from it by at most VDD 0.000000 mV" in note
    assert "VSS 0.000000 mV" in note


@pytest.mark.parametrize("kind", [read_snapshot.KIND_CELL, read_snapshot.KIND_PHYSICAL], ids=["logic", "physical"])
def test_written_copy_with_an_instance_missing_stops_the_run(start, tmp_path, kind):
    shipped = start.shipped
    rows = number_rows(shipped)
    augment, settings = augment_in(tmp_path, start)
    augmented = write_shapes.write(FIXTURE, tmp_path / "whole.odb", rows, start.snapshot.meta,
                                   tmp_path / "whole.log")

    names = start.snapshot.meta["instances"]
    instance = names[int(np.flatnonzero(start.snapshot.arrays["inst_kind"] == kind)[0])]
    script = tmp_path / "remove_instance.py"
    script.write_text(REMOVE_INSTANCE)
    short = augment.out / "augmented.odb"
    openroad.run_python(script, {"database": str(augmented), "out": str(short), "instance": instance,
                                 "finished": openroad.FINISHED}, tmp_path / "remove.log")
    assert short.is_file()

    with pytest.raises(pipeline.RunError):
        augment.written_model(short, start.snapshot, start.model.with_candidates(shipped), settings)
