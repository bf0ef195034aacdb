import tomllib
from pathlib import Path

import pytest

from jessamine import remodel
from jessamine.candidates import Layout, number_rows
from jessamine.odb import write_shapes
from jessamine.selection import Rules, Selection, Settings, hotspots_of

import rail_block

BAR_PCT = 2.0
CASE = Path(__file__).resolve().parents[1] / "cases" / "review2" / "ground_strap.toml"
NAMES = ("compound", "stack", "far", "ground")


@pytest.fixture(scope="module")
def block():
    """The row case of the rebuilt-model tests with a compound strap on the VSS side as well."""
    data = rail_block.case("row")
    data["candidate"].update(tomllib.loads(CASE.read_text())["candidate"])
    snapshot, model, _ = rail_block.start(data)
    return data, snapshot, model


class Watched(Selection):
    """Selection that keeps the model that each batch is ranked on, with the candidates chosen before it."""

    def __init__(self, *args, **kwargs):
        super().__init__(*args, **kwargs)
        self.ranked = []

    def draw(self, model, number):
        model = super().draw(model, number)
        self.ranked.append((number, model, [self.candidates[i].id for i in self.committed]))
        return model


def select(block, remodelled=True):
    data, snapshot, model = block
    layout = Layout.from_snapshot(snapshot)
    candidates = [rail_block.candidate(data, layout, name, number) for number, name in enumerate(NAMES, start=1)]
    settings = Settings(limit=0.035, threshold=0.001, link=20000, batch=1, max_batches=len(NAMES))
    hotspots = hotspots_of(model, snapshot.arrays["inst_x"], snapshot.arrays["inst_y"], settings)
    callback = remodel.remodeller(remodel.Rebuilder(snapshot, model, layout), snapshot.meta["instances"])
    chooser = Watched(model, hotspots, candidates, settings, Rules.from_meta(snapshot.meta),
                      remodel=callback if remodelled else None)
    return chooser, chooser.run()


def largest(first, second):
    found = remodel.agreement(first, second)
    return {net: found[net]["pct"] for net in ("power", "ground")}


def test_the_vss_strap_plans_the_shapes_of_its_written_copy(block):
    data, snapshot, _ = block
    layout = Layout.from_snapshot(snapshot)
    planned = write_shapes.plan(number_rows([rail_block.candidate(data, layout, "ground")]), snapshot.meta)
    levels = {"M2": 2, "M3": 3, "M4": 4, "M5": 5}
    written = data["candidate"]["ground"]["written"]
    assert [[levels[item["layer"]], *item["box"]] for item in planned if item["kind"] == "wire"] == written["wires"]
    assert [{"bottom": levels[item["below"][0]], "below": item["below"][1], "above": item["above"][1],
             "cuts": item["cuts"]} for item in planned if item["kind"] == "via"] == written["vias"]


def test_the_model_that_ranks_each_batch_agrees_with_a_snapshot_of_the_shapes_chosen_so_far(block):
    data, _, model = block
    chooser, result = select(block)
    names = dict(enumerate(NAMES, start=1))
    # both nets gain metal, so the bar is tried on each
    assert {names[number] for batch in result.batches for number in batch} >= {"compound", "stack", "ground"}

    ranked = chooser.ranked + [(len(chooser.ranked) + 1, result.model, [c.id for c in result.taken])]
    assert len(ranked) >= 4
    for number, ranking, chosen in ranked:
        written = rail_block.written(data, [names[key] for key in chosen])
        for net, pct in largest(ranking, written).items():
            assert pct <= BAR_PCT, (number, net, pct)

    # on each net release 1.0's updates of some batch's chosen set (each via joined to the nearer end of the wire
    # piece it lands in) lay beyond the bar from a snapshot of the same shapes, so the case tries it
    assert len(result.remodels) == len(result.batches)
    # the updated model that scored each batch, against the model built again from the same chosen shapes
    for figures in result.remodels:
        for net in ("power", "ground"):
            assert figures[net]["pct"] <= BAR_PCT, (figures["batch"], net, figures[net]["pct"])
    by_id = {c.id: c for c in chooser.candidates}
    missed = {"power": 0.0, "ground": 0.0}
    for number, _, chosen in ranked:
        if not chosen:
            continue
        first_release = model.with_candidates([by_id[key] for key in chosen])
        written = rail_block.written(data, [names[key] for key in chosen])
        for net, pct in largest(first_release, written).items():
            missed[net] = max(missed[net], pct)
    for net in ("power", "ground"):
        assert missed[net] > BAR_PCT, (net, missed[net])
