from collections import Counter

import pytest

from jessamine.candidates import Generator, Protection, check_rows, protected_nets
from jessamine.reserve import Reserve
from jessamine.selection import renumbered
from synthetic import Builder, Spot

SPOT = (4000, 4000, 4400, 4400)


def generator():
    layout = Builder(size=10800).layout()
    protection = Protection(layout, protected_nets(layout, []), 0.5)
    reserve = Reserve(layout, {"M4": 0.25, "M5": 0.25, "M6": 0.25})
    return Generator(layout, protection, reserve)


@pytest.fixture(scope="module")
def made():
    maker = generator()
    return maker, maker.generate([Spot(1, SPOT)], 7.0)


def strap_box(candidate):
    return next(row.box for row in candidate.rows if row.kind == "wire" and row.layer == candidate.layer)


def variants(generation, layer):
    grouped = {}
    for candidate in generation.candidates:
        if candidate.layer == layer and candidate.kind == "strap" and candidate.net == "power":
            grouped.setdefault(strap_box(candidate), []).append(candidate)
    return grouped


def test_straps_come_with_all_their_stacks_and_with_the_nearest_only(made):
    _, generation = made
    for layer in ("M4", "M5"):
        grouped = variants(generation, layer)
        pairs = [group for group in grouped.values() if len(group) == 2]
        assert pairs, layer
        for full, near in pairs:
            assert full.stacks > near.stacks >= 1 and near.stacks <= 2
            assert full.compound and near.compound
            assert {row for row in near.rows} < {row for row in full.rows}
            # the stacks kept are the ones nearest the hot spot
            def spread(candidate):
                places = [row.anchors[0] for row in candidate.rows if row.kind == "via" and row.anchors
                          and row.anchors[0][0] == "M2"]
                return min(max(abs(x - 4200), abs(y - 4200)) for _, x, y in places)
            assert spread(near) == spread(full)


def test_a_compound_strap_is_one_candidate_with_its_stacks_pads(made):
    _, generation = made
    strap = max((c for c in generation.candidates if c.layer == "M5" and c.kind == "strap"), key=lambda c: c.stacks)
    layers = Counter(row.layer for row in strap.rows)
    assert layers["V2"] == layers["V3"] == layers["V4"] == strap.stacks
    assert layers["M3"] == layers["M4"] == strap.stacks
    # the timing guard charges the group for its pads as well as its strap
    pads = [row.box for row in strap.rows if row.kind == "wire" and row.layer == "M4"]
    assert pads and strap.track_use


def chosen_strap(generation):
    """The near variant of a power M5 strap over the hot spot: only its stacks nearest the spot."""
    grouped = variants(generation, "M5")
    pairs = [group for box, group in sorted(grouped.items()) if len(group) == 2 and 3800 < box[0] < 4600]
    return pairs[0][1]


def regenerate(jobs):
    maker = generator()
    generation = maker.generate([Spot(1, SPOT)], 7.0)
    strap = chosen_strap(generation)
    renumbered(strap, maker.layout.graphs["power"].node_count)
    x = (strap_box(strap)[0] + strap_box(strap)[2]) // 2
    again = maker.regenerate([strap], {1: (x, 4200)}, 5.4, jobs=jobs)
    return maker, generation, strap, again


@pytest.fixture(scope="module")
def again():
    return {jobs: regenerate(jobs) for jobs in (1, 3)}


def test_metal_made_again_lands_on_the_chosen_strap(again):
    maker, generation, strap, made = again[1]
    assert made.candidates
    assert all(candidate.joins == (strap.id,) for candidate in made.candidates)
    first = max(c.id for c in generation.candidates)
    assert [c.id for c in made.candidates] == list(range(first + 1, first + 1 + len(made.candidates)))
    graph = maker.layout.graphs["power"]
    chosen_nodes = set(range(strap.base, strap.base + len(strap.new_nodes)))
    for candidate in made.candidates:
        assert candidate.base == graph.node_count
        assert set(candidate.anchors) & chosen_nodes
        assert check_rows(maker.layout, candidate.rows) is None, candidate.id


def test_new_m4_straps_join_the_chosen_strap_at_their_crossing(again):
    _, _, strap, made = again[1]
    x = (strap_box(strap)[0] + strap_box(strap)[2]) // 2
    crossing = [c for c in made.candidates if c.layer == "M4" and c.kind == "strap"]
    assert crossing
    for candidate in crossing:
        vias = [row for row in candidate.rows if row.kind == "via" and row.layer == "V4"
                and any(anchor[0] == "M5" and anchor[1] == x for anchor in row.anchors)]
        assert len(vias) == 1, candidate.id
        assert candidate.stacks >= 1


def test_stacks_are_offered_up_to_the_chosen_strap(again):
    _, _, strap, made = again[1]
    x = (strap_box(strap)[0] + strap_box(strap)[2]) // 2
    stacks = [c for c in made.candidates if c.kind == "stack"]
    assert stacks
    taken_rails = {row.anchors[0][2] for row in strap.rows if row.kind == "via" and row.anchors
                   and row.anchors[0][0] == "M2"}
    for candidate in stacks:
        tops = [anchor for row in candidate.rows for anchor in row.anchors if anchor[0] == "M5"]
        bottoms = [anchor for row in candidate.rows for anchor in row.anchors if anchor[0] == "M2"]
        assert [top[1] for top in tops] == [x] and len(bottoms) == 1
        assert bottoms[0][2] not in taken_rails


def test_made_again_the_same_on_three_jobs(again):
    one, three = again[1][3], again[3][3]
    assert [c.id for c in one.candidates] == [c.id for c in three.candidates]
    for first, second in zip(one.candidates, three.candidates):
        assert vars(first) == vars(second)


class Guard:
    def admit(self, candidate):
        return True, None

    def accept(self, candidate):
        pass


def replayed(rows):
    from jessamine.candidates import Layout
    from jessamine.changes import replay

    builder = Builder(size=10800)
    layout = Layout(builder.meta(), builder.arrays())
    protection = Protection(layout, protected_nets(layout, []), 0.5)
    reserve = Reserve(layout, {"M4": 0.25, "M5": 0.25, "M6": 0.25})
    return replay(rows, layout, Guard(), reserve, protection)


def test_replay_lands_a_group_on_an_earlier_group(again):
    from jessamine.candidates import number_rows

    _, _, strap, made = again[1]
    second = next(c for c in made.candidates if c.layer == "M4" and c.kind == "strap")
    rows = number_rows([strap, second])
    fits, candidates = replayed(rows)
    assert {fit.status for fit in fits} == {"fits"}
    assert [c.id for c in candidates] == [strap.id, second.id]
    assert candidates[1].joins == (strap.id,)
    assert candidates[1].edges == second.edges

    # without the strap that it lands on, the via onto it has no anchor; the strap keeps its stacks to the rails
    mine = [row for row in rows if row.group == second.id]
    fits, candidates = replayed(mine)
    lost = [row for row, fit in zip(mine, fits) if fit.status == "skipped"]
    assert [(row.layer, fit.rule) for row, fit in zip(mine, fits) if fit.status == "skipped"] == [("V4", "anchor")]
    assert lost[0].anchors[0][0] == "M5"
    assert [c.id for c in candidates] == [second.id] and candidates[0].joins == ()
    assert len(candidates[0].rows) == len(mine) - 1


def test_selection_lets_metal_land_on_the_chosen_strap(again):
    from jessamine.candidates import Crowding
    from jessamine.selection import Geometry, Rules

    maker, generation, strap, made = again[1]
    rules = Rules.from_meta(maker.layout.meta)
    landing = [c for c in made.candidates if c.layer == "M4" and c.kind == "strap"]
    geometry = Geometry([strap] + landing, rules)
    placed = geometry.index([0])
    assert all(geometry.against(placed, index) != "conflict" for index in range(1, len(landing) + 1))
    crowding = Crowding(maker.layout)
    assert all(crowding(candidate, [strap])[0] for candidate in landing)

    # the same metal from a candidate that does not land on the strap is a conflict
    twin = landing[0]
    twin.joins, kept = (), twin.joins
    try:
        assert Geometry([strap, twin], rules).against(geometry.index([0]), 1) == "conflict"
    finally:
        twin.joins = kept


def test_nothing_is_made_again_away_from_the_worst_cell():
    maker = generator()
    generation = maker.generate([Spot(1, SPOT)], 7.0)
    strap = chosen_strap(generation)
    renumbered(strap, maker.layout.graphs["power"].node_count)
    made = maker.regenerate([strap], {1: (9000, 9000)}, 2.0)
    assert made.candidates == []
    # the strap is part of the layout all the same
    assert maker.layout.graphs["power"].node_count == strap.base + len(strap.new_nodes)
