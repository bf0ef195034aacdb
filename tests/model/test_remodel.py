import dataclasses

import numpy as np
import pytest

from jessamine import pipeline, remodel
from jessamine.candidates import Layout, number_rows
from jessamine.odb import write_shapes
from jessamine.report import DropFigures, Summary, report_text
from jessamine.model import DropModel, NetSolver
from jessamine.selection import LayerRule, Rules, Selection, Settings, hotspots_of
from jessamine.snapshot import Snapshot

import drop_networks
import rail_block

BAR_PCT = 2.0
# an exact update lies within 1e-6 of the worst drop of the rebuilt model
EXACT_PCT = 1e-4


@pytest.fixture(scope="module")
def row():
    data = rail_block.case("row")
    snapshot, model, _ = rail_block.start(data)
    return data, snapshot, model


def layout_of(snapshot):
    # candidates are made on a layout of their own, since selection commits chosen metal into it
    return Layout.from_snapshot(snapshot)


def largest_pct(first, second):
    found = remodel.agreement(first, second)
    return max(found["power"]["pct"], found["ground"]["pct"])


def settings(**extra):
    values = dict(limit=0.035, threshold=0.001, link=20000, batch=1, max_batches=1)
    values.update(extra)
    return Settings(**values)


def select(snapshot, model, candidates, layout, settings, remodelled=True, preselected=()):
    hotspots = hotspots_of(model, snapshot.arrays["inst_x"], snapshot.arrays["inst_y"], settings)
    rebuilder = remodel.Rebuilder(snapshot, model, layout)
    callback = remodel.remodeller(rebuilder, snapshot.meta["instances"]) if remodelled else None
    chooser = Selection(model, hotspots, candidates, settings, Rules.from_meta(snapshot.meta), remodel=callback,
                        preselected=preselected)
    return chooser, chooser.run()


def test_rows_plan_the_shapes_that_the_reader_finds_in_the_written_copy(row):
    data, snapshot, _ = row
    layout = layout_of(snapshot)
    for name, entry in data["candidate"].items():
        planned = write_shapes.plan(number_rows([rail_block.candidate(data, layout, name)]), snapshot.meta)
        levels = {"M2": 2, "M3": 3, "M4": 4, "M5": 5}
        wires = [[levels[item["layer"]], *item["box"]] for item in planned if item["kind"] == "wire"]
        vias = [{"bottom": levels[item["below"][0]], "below": item["below"][1], "above": item["above"][1],
                 "cuts": item["cuts"]} for item in planned if item["kind"] == "via"]
        assert wires == entry["written"]["wires"], name
        assert vias == entry["written"]["vias"], name


@pytest.mark.parametrize("name", ["compound", "stack"])
def test_update_of_a_via_inside_an_edge_misses_the_written_copy_by_more_than_the_bar(row, name):
    # release 1.0 joined the via to the nearer end of the edge that it lands in, with the metal between in series
    data, snapshot, model = row
    updated = model.with_candidates([rail_block.candidate(data, layout_of(snapshot), name)])
    written = rail_block.written(data, [name])
    found = remodel.agreement(updated, written)
    assert found["power"]["pct"] > BAR_PCT
    assert found["ground"]["pct"] == 0.0


@pytest.mark.parametrize("name", ["compound", "stack", "far", "beside", "shift", "riser", "end", "extend"])
def test_update_formed_on_the_start_is_the_written_copy(row, name):
    data, snapshot, model = row
    layout = layout_of(snapshot)
    start = remodel.Rebuilder(snapshot, model, layout).model([])
    update = start.reduce(rail_block.candidate(data, layout, name))
    assert not start.inexact
    assert largest_pct(model.extended([update]), rail_block.written(data, [name])) < EXACT_PCT


def test_v2_past_the_reach_of_a_rail_node_places_the_rail_nodes_again(row):
    # the rail's M2 nodes lie 216 nm apart from 18 nm; the V2 at 4.104 um is 198 nm past the one at 3.906 um, so it
    # takes a node of its own and the nodes after it move 36 nm to the left up to the rail's centre at 5.4 um
    data, snapshot, model = row
    layout = layout_of(snapshot)
    shift = rail_block.candidate(data, layout, "shift")
    written = rail_block.written(data, ["shift"])

    def rail(graph, level):
        pick = (graph.node_layer == level) & (graph.node_y == data["power"]["rail_y"])
        return set(graph.node_x[pick].tolist())

    before, after = rail(model.graphs["power"], 2), rail(written.graphs["power"], 2)
    assert before - after == {4122, 4338, 4554, 4770, 4986, 5202, 5400}
    assert after - before == {4104, 4302, 4518, 4734, 4950, 5166, 5382}
    assert rail(model.graphs["power"], 1) == rail(written.graphs["power"], 1)

    # the 1.0 update joins the V2 to the nearer rail node and misses by far more than the bar
    assert largest_pct(model.with_candidates([shift]), written) > 4 * BAR_PCT
    start = remodel.Rebuilder(snapshot, model, layout).model([])
    update = start.reduce(shift)
    graph = model.graphs["power"]
    moved = {(int(graph.node_layer[node]), int(graph.node_x[node])) for node in update.nodes}
    assert {(2, x) for x in (4122, 4338, 4554, 4770, 4986, 5202)} <= moved
    assert len([node for node in update.nodes if graph.node_layer[node] == 1]) >= 6
    assert largest_pct(model.extended([update]), written) < EXACT_PCT


@pytest.mark.parametrize("name", ["compound", "stack", "far", "beside", "shift", "riser", "end", "extend"])
def test_update_gives_the_written_grid_under_any_load_on_the_rails(row, name):
    # every M1 node draws a current of its own, so that a change of the grid anywhere along a rail shows, also
    # beyond the row's last cell, where its own loads draw nothing
    data, snapshot, model = row
    layout = layout_of(snapshot)
    update = remodel.Rebuilder(snapshot, model, layout).model([]).reduce(rail_block.candidate(data, layout, name))
    written = rail_block.written(data, [name])
    rng = np.random.default_rng(7)
    for net in ("power", "ground"):
        before, after = model.graphs[net], written.graphs[net]
        rails = np.flatnonzero(before.node_layer == 1)
        keys = remodel.point_keys(before)[rails]
        order = np.argsort(remodel.point_keys(after))
        where = order[np.searchsorted(remodel.point_keys(after)[order], keys)]
        assert np.array_equal(remodel.point_keys(after)[where], keys)
        amps = rng.uniform(1e-6, 1e-5, len(rails))
        current = np.zeros(before.node_count)
        current[rails] = amps
        mine = NetSolver(before, current, [update] if update.net == net else []).drop[rails]
        current = np.zeros(after.node_count)
        current[where] = amps
        theirs = NetSolver(after, current).drop[where]
        assert np.abs(mine - theirs).max() <= 1e-9 * theirs.max()


def test_wire_that_lengthens_a_strap_cuts_its_polygon_again(row):
    data, snapshot, model = row
    layout = layout_of(snapshot)
    written = rail_block.written(data, ["extend"])

    def strap(graph):
        return set(graph.node_x[(graph.node_layer == 4) & (graph.node_y == 462)].tolist())

    assert strap(model.graphs["power"]) - strap(written.graphs["power"]) == {5400}
    assert 5520 in strap(written.graphs["power"]) - strap(model.graphs["power"])
    start = remodel.Rebuilder(snapshot, model, layout).model([])
    update = start.reduce(rail_block.candidate(data, layout, "extend"))
    assert not start.inexact
    assert largest_pct(model.extended([update]), written) < EXACT_PCT


def test_polygon_that_cuts_again_otherwise_than_the_network_is_not_formed_exactly(row):
    # the strap's rectangle as read is cut short, so that cutting its polygon again does not give the slice that the
    # network was built from
    data, snapshot, model = row
    layout = layout_of(snapshot)
    start = remodel.Rebuilder(snapshot, model, layout).model([])
    grid = start.grid("power")
    strap = np.flatnonzero((grid.rects[:, 0] == 4) & (grid.rects[:, 3] == 8160))
    grid.rects[strap, 3] = 8000
    extend = rail_block.candidate(data, layout, "extend")
    start.reduce(extend)
    assert "differ from the network's slices" in start.inexact[extend.id]


def test_v2_near_the_end_of_a_rail_places_its_nodes_again_up_to_the_end(row):
    data, snapshot, model = row
    written = rail_block.written(data, ["end"])
    graph = written.graphs["power"]
    rail = set(graph.node_x[(graph.node_layer == 2) & (graph.node_y == data["power"]["rail_y"])].tolist())
    start = set(model.graphs["power"].node_x[(model.graphs["power"].node_layer == 2)
                                              & (model.graphs["power"].node_y == data["power"]["rail_y"])].tolist())
    assert start - rail == {10782} and rail - start == {10764}


@pytest.mark.parametrize("names", [("stack", "beside"), ("stack", "shift"), ("beside", "shift")])
def test_candidates_that_change_one_edge_are_settled_on_one_update(row, names):
    # the second V3 splits a piece of the M4 strap that the first one made, or the second V2 lands among rail
    # nodes that the first moved, so the two updates formed on the start do not add up to the written copy
    data, snapshot, model = row
    layout = layout_of(snapshot)
    candidates = [rail_block.candidate(data, layout, name, number) for number, name in enumerate(names, start=1)]
    written = rail_block.written(data, list(names))
    start = remodel.Rebuilder(snapshot, model, layout).model([])
    assert largest_pct(model.extended([start.reduce(candidate) for candidate in candidates]), written) > 1.0
    joint = start.reduce_set(candidates)
    assert len(joint) == 1
    assert largest_pct(model.extended(joint), written) < EXACT_PCT


def test_update_that_cannot_be_formed_exactly_is_wired_as_before_and_listed(row, monkeypatch):
    data, snapshot, model = row
    layout = layout_of(snapshot)
    stack = rail_block.candidate(data, layout, "stack")
    start = remodel.Rebuilder(snapshot, model, layout).model([])

    def refuse(self, rects, vias, key=None):
        raise remodel.Inexact("a load moves")

    monkeypatch.setattr(remodel.LocalGrid, "update", refuse)
    update = start.reduce(stack)
    assert start.inexact == {stack.id: "a load moves"}
    assert update.footprint is None
    assert largest_pct(model.extended([update]), rail_block.written(data, ["stack"])) > BAR_PCT
    assert start.reduce_set([stack]) is None


def test_start_grid_that_is_not_the_snapshot_own_stops_exact_updates(row):
    data, snapshot, model = row
    layout = layout_of(snapshot)
    graph = model.graphs["power"]
    altered = dataclasses.replace(graph, edge_g=graph.edge_g * np.where(np.arange(len(graph.edge_g)) == 3, 1.01, 1))
    other = DropModel(altered, model.graphs["ground"], model.inst_current, model.inst_kind, model.volts)
    start = remodel.Rebuilder(snapshot, other, layout).model([])
    with pytest.raises(remodel.RemodelError, match="not the snapshot's own"):
        start.reduce(rail_block.candidate(data, layout, "stack"))


def test_updates_formed_side_by_side_are_those_formed_alone(row, monkeypatch):
    data, snapshot, model = row
    layout = layout_of(snapshot)
    monkeypatch.setattr(remodel, "FORKED_LEAST", 2)
    monkeypatch.setattr(remodel, "FORKED_PART", 2)
    candidates = [rail_block.candidate(data, layout, name, number)
                  for number, name in enumerate(data["candidate"], start=1)]
    start = remodel.Rebuilder(snapshot, model, layout, jobs=3).model([])
    together = start.reduce_all(candidates)
    alone = remodel.Rebuilder(snapshot, model, layout).model([])
    for candidate, update in zip(candidates, together):
        own = alone.reduce(candidate)
        assert np.array_equal(update.nodes, own.nodes) and np.array_equal(update.matrix, own.matrix)


@pytest.mark.parametrize("name", ["compound", "stack"])
def test_rebuilt_model_is_the_written_copy(row, name):
    data, snapshot, model = row
    layout = layout_of(snapshot)
    rebuilt = remodel.Rebuilder(snapshot, model, layout).model([rail_block.candidate(data, layout, name)])
    written = rail_block.written(data, [name])
    for net in ("power", "ground"):
        mine, theirs = rebuilt.graphs[net], written.graphs[net]
        for key in ("node_x", "node_y", "node_layer", "edge_a", "edge_b", "edge_kind", "feed_node", "load_node"):
            assert np.array_equal(getattr(mine, key), getattr(theirs, key)), (net, key)
        assert np.allclose(mine.edge_g, theirs.edge_g, rtol=1e-12, atol=0)
    assert largest_pct(rebuilt, written) < 1e-9


def test_sets_built_side_by_side_are_the_sets_built_alone(row):
    data, snapshot, model = row
    layout = layout_of(snapshot)
    candidates = {name: rail_block.candidate(data, layout, name, number)
                  for number, name in enumerate(("compound", "stack", "far"), start=1)}
    sets = [[candidates["compound"]], [candidates["stack"], candidates["far"]], []]
    together = remodel.Rebuilder(snapshot, model, layout, jobs=3).models(sets)
    for chosen, built in zip(sets, together):
        alone = remodel.Rebuilder(snapshot, model, layout).model(chosen)
        assert largest_pct(built, alone) == 0.0
        for net in ("power", "ground"):
            assert np.array_equal(built.graphs[net].edge_g, alone.graphs[net].edge_g)
    assert together[2].graphs["power"] is model.graphs["power"]


def test_via_landing_inside_an_edge_splits_it_at_the_landing(row):
    # the V3 of the stack lands on the M4 strap 1.3 um from its node at x = 2.7 um and 1.4 um from the one at 5.4 um
    data, snapshot, model = row
    layout = layout_of(snapshot)
    rebuilt = remodel.Rebuilder(snapshot, model, layout).model([rail_block.candidate(data, layout, "stack")])
    ohms_square, width = data["ohms"]["M4"], 24

    def m4_edges(graph):
        pick = (graph.edge_kind == 0) & (graph.node_layer[graph.edge_a] == 4) & (graph.node_y[graph.edge_a] == 462)
        return {tuple(sorted((int(graph.node_x[a]), int(graph.node_x[b])))): float(g)
                for a, b, g in zip(graph.edge_a[pick], graph.edge_b[pick], graph.edge_g[pick])}

    before, after = m4_edges(model.graphs["power"]), m4_edges(rebuilt.graphs["power"])
    assert before[(2700, 5400)] == pytest.approx(width / (ohms_square * 2700), rel=1e-12)
    assert (2700, 5400) not in after
    assert after[(2700, 4000)] == pytest.approx(width / (ohms_square * 1300), rel=1e-12)
    assert after[(4000, 5400)] == pytest.approx(width / (ohms_square * 1400), rel=1e-12)
    graph = rebuilt.graphs["power"]
    landing = np.flatnonzero((graph.node_x == 4000) & (graph.node_y == 462) & (graph.node_layer == 4))
    assert len(landing) == 1
    vias = (graph.edge_kind == 1) & ((graph.edge_a == landing[0]) | (graph.edge_b == landing[0]))
    assert vias.sum() == 1 and graph.edge_g[vias][0] == pytest.approx(1 / data["ohms"]["V3"], rel=1e-12)


@pytest.mark.parametrize("name", ["compound", "stack"])
def test_model_that_ranks_the_next_batch_agrees_with_the_written_copy(row, name):
    data, snapshot, model = row
    layout = layout_of(snapshot)
    taken = rail_block.candidate(data, layout, name)
    chooser, result = select(snapshot, model, [taken], layout, settings())
    assert [candidate.id for candidate in result.taken] == [taken.id]
    written = rail_block.written(data, [name])
    assert largest_pct(result.model, written) <= BAR_PCT

    # the figures kept for the batch compare the updated model with the rebuilt one, which it now equals, where
    # release 1.0's update lay more than the bar from it
    figures, = result.remodels
    assert (figures["batch"], figures["taken"], figures["groups"]) == (1, 1, 1)
    assert max(figures["power"]["pct"], figures["ground"]["pct"]) < EXACT_PCT
    assert remodel.agreement(model.with_candidates([taken]), written)["power"]["pct"] > BAR_PCT
    assert figures["updated_mv"] == pytest.approx(figures["worst_mv"], rel=1e-9)
    assert figures["worst_mv"] == pytest.approx(1e3 * written.cell_drops().combined.max(), rel=1e-12)


def test_second_batch_is_scored_on_the_rebuilt_model(row):
    data, snapshot, model = row
    layout = layout_of(snapshot)
    candidates = [rail_block.candidate(data, layout, name, number)
                  for number, name in enumerate(("compound", "stack"), start=1)]
    chooser, result = select(snapshot, model, candidates, layout, settings(max_batches=2))
    assert len(result.batches) == 2 and sorted(c.id for c in result.taken) == [1, 2]
    first, second = result.remodels
    assert (first["groups"], second["groups"]) == (1, 2)

    # the second batch's update was formed on the nodes of the model rebuilt after the first
    names = {1: "compound", 2: "stack"}
    taken_first = names[result.batches[0][0]]
    rebuilt_first = rail_block.written(data, [taken_first])
    later = next(c for c in candidates if c.id == result.batches[1][0])
    update = chooser.updates[chooser.candidates.index(later)]
    assert update.nodes.max() < rebuilt_first.graphs["power"].node_count
    both = rail_block.written(data, ["compound", "stack"])
    assert second["power"]["pct"] == pytest.approx(
        remodel.agreement(rebuilt_first.extended([update]), both)["power"]["pct"], rel=1e-9)
    assert largest_pct(result.model, both) < 1e-9


def test_update_whose_grid_changed_ranks_with_its_old_conductances_until_it_is_scored(row):
    data, snapshot, model = row
    layout = layout_of(snapshot)
    candidates = [rail_block.candidate(data, layout, name, number)
                  for number, name in enumerate(("compound", "stack", "beside"), start=1)]
    chooser, result = select(snapshot, model, candidates, layout, settings(max_batches=1))
    taken = {candidate.id for candidate in result.taken}
    stale = [index for index, candidate in enumerate(chooser.candidates)
             if candidate.id not in taken and not chooser.exact[index]]
    assert stale
    chooser.ready(stale)
    names = {1: "compound", 2: "stack", 3: "beside"}
    for index in stale:
        candidate = chooser.candidates[index]
        assert chooser.exact[index]
        written = rail_block.written(data, [names[i] for i in sorted(taken | {candidate.id})])
        assert largest_pct(result.model.extended([chooser.updates[index]]), written) < EXACT_PCT


def test_set_whose_seed_record_was_dropped_is_built_again_for_its_updates(row, monkeypatch):
    monkeypatch.setattr(remodel, "KEPT_RECORDS", 0)
    data, snapshot, model = row
    layout = layout_of(snapshot)
    compound, far = (rail_block.candidate(data, layout, name, number) for number, name in ((1, "compound"), (3, "far")))
    rebuilder = remodel.Rebuilder(snapshot, model, layout)
    rebuilt = rebuilder.model([compound])
    assert all(entry[0] is None for net in ("power", "ground") for key, entry in rebuilder.built[net].items() if key)
    update = rebuilt.reduce(far)
    assert largest_pct(rebuilt.extended([update]), rail_block.written(data, ["compound", "far"])) < EXACT_PCT


def test_update_far_from_every_change_is_carried_and_equals_one_formed_again(row, monkeypatch):
    # the short M4 strap's centre node, which the far stack's update holds, lies 1.99 um past the end of the
    # compound's new strap on M4, so the reach is cut to 1 um here to keep the case apart
    monkeypatch.setattr(remodel, "CARRY_REACH", 1000)
    data, snapshot, model = row
    layout = layout_of(snapshot)
    far, near = (rail_block.candidate(data, layout, name, number) for number, name in ((3, "far"), (2, "stack")))
    rebuilder = remodel.Rebuilder(snapshot, model, layout)
    start = rebuilder.model([])
    rebuilt = rebuilder.model([rail_block.candidate(data, layout, "compound")])
    rebuilt.follow(start)
    assert rebuilt.carry(near, start.reduce(near)) is None

    carried = rebuilt.carry(far, start.reduce(far))
    formed = rebuilt.reduce(far)
    assert carried is not None and len(carried.nodes) == 2
    # the rebuilt grid numbers its nodes afresh, so the carried update takes new numbers
    assert not np.array_equal(carried.nodes, start.reduce(far).nodes)
    assert np.array_equal(carried.nodes, formed.nodes)
    assert np.allclose(carried.matrix, formed.matrix, rtol=1e-12, atol=0)
    assert largest_pct(rebuilt.extended([carried]), rail_block.written(data, ["compound", "far"])) < EXACT_PCT


def test_update_beside_a_split_edge_is_wired_again(row):
    # the stack splits the M4 strap at x = 4 um, so the nearer end of the edge under the V3 at 4.3 um moves
    data, snapshot, model = row
    layout = layout_of(snapshot)
    beside = rail_block.candidate(data, layout, "beside", 4)
    rebuilt = remodel.Rebuilder(snapshot, model, layout).model([rail_block.candidate(data, layout, "stack")])
    rebuilt.follow(model)
    start = model.reduce(beside)
    assert rebuilt.carry(beside, start) is None

    # renumbered alone, the update would still join the V3 to the strap's centre node
    renumbered = rebuilt.transfers["power"].node[start.nodes]
    wired = rebuilt.reduce(beside)
    graph = rebuilt.graphs["power"]
    ends = {(int(graph.node_x[node]), int(graph.node_layer[node])) for node in renumbered}
    assert (5400, 4) in ends
    assert {(int(graph.node_x[node]), int(graph.node_layer[node])) for node in wired.nodes} >= {(4000, 4)}


def test_replayed_rows_are_built_into_the_model_before_the_first_batch(row):
    data, snapshot, model = row
    layout = layout_of(snapshot)
    candidates = [rail_block.candidate(data, layout, name, number)
                  for number, name in enumerate(("compound", "stack"), start=1)]
    _, result = select(snapshot, model, candidates, layout, settings(max_batches=1), preselected=[1])
    zero, first = result.remodels
    assert (zero["batch"], zero["groups"], first["batch"], first["groups"]) == (0, 1, 1, 2)
    assert zero["worst_mv"] == pytest.approx(1e3 * rail_block.written(data, ["compound"]).cell_drops().combined.max(),
                                             rel=1e-12)
    assert largest_pct(result.model, rail_block.written(data, ["compound", "stack"])) < 1e-9


def test_a_snapshot_without_its_shapes_as_read_cannot_be_rebuilt(row):
    _, snapshot, model = row
    arrays = {key: value for key, value in snapshot.arrays.items() if "_raw_" not in key}
    bare = Snapshot(snapshot.meta, arrays)
    with pytest.raises(remodel.RemodelError, match="take it again"):
        remodel.Rebuilder(bare, model, layout_of(snapshot))


def test_batches_file_and_report_give_each_batch(row, tmp_path):
    data, snapshot, model = row
    layout = layout_of(snapshot)
    candidates = [rail_block.candidate(data, layout, name, number)
                  for number, name in enumerate(("compound", "stack"), start=1)]
    _, result = select(snapshot, model, candidates, layout, settings(max_batches=2))
    note = pipeline.write_remodels(tmp_path / "batches.tsv", result.remodels)

    lines = (tmp_path / "batches.tsv").read_text().splitlines()
    header = lines[0].split("\t")
    assert header == ["batch", "taken", "groups", "updated_worst_mv", "worst_mv", "vdd_mv", "vdd_pct", "vdd_cell",
                      "vss_mv", "vss_pct", "vss_cell", "left_out", "leave_out_s", "rebuild_s", "seconds"]
    table = [dict(zip(header, line.split("\t"))) for line in lines[1:]]
    assert [entry["batch"] for entry in table] == ["1", "2"]
    for entry, figures in zip(table, result.remodels):
        assert float(entry["vdd_pct"]) == pytest.approx(figures["power"]["pct"], abs=5e-4)
        assert float(entry["vdd_mv"]) == pytest.approx(figures["power"]["mv"], abs=5e-5)
        assert entry["vdd_cell"] == figures["power"]["cell"]
        assert float(entry["worst_mv"]) == pytest.approx(figures["worst_mv"], abs=5e-5)
    largest = max(result.remodels, key=lambda figures: figures["power"]["pct"])
    assert f"{largest['power']['pct']:.2f}% (VDD, batch {largest['batch']})" in note

    summary = Summary(design="rail_block", volts=0.7, limit_pct=5.0, threshold_pct=0.1,
                      before=DropFigures(0.003, 0.001, 0.004, 0, 6), batches=result.remodels)
    text = report_text(summary)
    assert "Selection batches" in text
    assert f"{result.remodels[1]['power']['pct']:.3f}" in text


def test_no_batch_leaves_an_empty_table_and_says_so(tmp_path):
    note = pipeline.write_remodels(tmp_path / "batches.tsv", [])
    assert (tmp_path / "batches.tsv").read_text().count("\n") == 1
    assert "not rebuilt" in note


# A rail between two held ends with a cell of 1 mA at its middle, and two candidates that each join the cell's node
# to a held end through 15 ohm. In the stand-in for the rebuilt model, candidate 2 also loses the rail links at the
# cell (ten times their ohms), as where a new V2 makes the rail's nodes be placed again.
RAIL = [(0, 1, 10.0), (1, 2, 10.0), (2, 3, 10.0), (3, 4, 10.0)]


def rail_model(chosen=()):
    ids = {candidate.id for candidate in chosen}
    resistors = [(a, b, ohms * (10 if 2 in ids and 2 in (a, b) else 1)) for a, b, ohms in RAIL]
    resistors += [(a, b, 1.0 / siemens) for candidate in chosen for a, b, siemens in candidate.edges]
    positions = [(1000 * k, 0, 2) for k in range(5)]
    power = drop_networks.net_graph("power", positions, resistors, [0, 4], [(2, 0, 1.0)])
    return DropModel(power, drop_networks.quiet_ground(1), np.array([1e-3]), np.zeros(1, np.int8), 0.7)


def rail_candidates():
    def via(x):
        return drop_networks.Row("via", "V2", x - 14, -14, x + 14, 14)

    return [drop_networks.Candidate(1, "power", [(0, 2, 1 / 15.0)], rows=[via(1500)]),
            drop_networks.Candidate(2, "power", [(4, 2, 1 / 15.0)], rows=[via(2500)])]


def rail_select(remodelled):
    def stand_in(updated, chosen):
        built = rail_model(chosen)
        return built, remodel.agreement(updated, built)

    model = rail_model()
    graph = model.graphs["power"]
    chosen = settings(batch=2, max_batches=1)
    hotspots = hotspots_of(model, graph.node_x[graph.load_node], graph.node_y[graph.load_node], chosen)
    rules = Rules(metals={"M2": LayerRule("H", 36, 18, 30), "M3": LayerRule("V", 36, 18, 30)},
                  cuts={"V2": ("M2", "M3")})
    return Selection(model, hotspots, rail_candidates(), chosen, rules,
                     remodel=stand_in if remodelled else None).run()


def test_candidate_that_the_rebuilt_model_shows_raising_the_worst_cell_is_left_out():
    candidates = rail_candidates()
    assert rail_model(candidates).cell_drops().combined.max() > rail_model(candidates[:1]).cell_drops().combined.max()

    result = rail_select(remodelled=True)
    assert [candidate.id for candidate in result.taken] == [1]
    assert result.rejected["limit"] == 1
    assert [figures["left_out"] for figures in result.remodels] == [[2]]
    assert result.model.cell_drops().combined.max() == pytest.approx(
        rail_model(candidates[:1]).cell_drops().combined.max(), rel=1e-12)

    # scored by the updates alone, both are taken
    assert sorted(candidate.id for candidate in rail_select(remodelled=False).taken) == [1, 2]
