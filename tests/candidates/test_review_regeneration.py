import pytest

from jessamine.candidates import Generator, Protection, closure, protected_nets
from jessamine.reserve import Reserve
from synthetic import Builder, Spot

SPOT = Spot(1, (5000, 5000, 5400, 5400))


def overlap(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


@pytest.fixture(scope="module")
def first_batch():
    layout = Builder(size=10800).layout()
    protection = Protection(layout, protected_nets(layout, []), 0.5)
    reserve = Reserve(layout, {"M4": 0.25, "M5": 0.25, "M6": 0.25})

    # batch one offers M5 straps only, so every M4 strap comes from the second generation
    made = Generator(layout, protection, reserve, strap_layers=("M5",)).generate([SPOT], 5.4)
    straps = [candidate for candidate in made.candidates
              if candidate.kind == "strap" and candidate.layer == "M5" and candidate.net == "power"]
    return layout, protection, reserve, straps[len(straps) // 2], layout.graphs["power"].node_count


@pytest.fixture(scope="module")
def batches(first_batch):
    layout, protection, reserve, first, nodes = first_batch
    again = Generator(layout, protection, reserve).regenerate([first], {1: (5200, 5200)}, jobs=1)
    return layout, first, nodes, again.candidates


def wire_of(candidate):
    return next(row.box for row in candidate.rows if row.kind == "wire" and row.layer == candidate.layer)


def test_first_batch_strap_is_new_metal(first_batch):
    _, _, _, first, nodes = first_batch
    assert first.base == nodes
    assert len(first.new_nodes) > 0


def test_m4_strap_of_the_second_batch_lands_on_the_first_at_their_crossing(batches):
    layout, first, _, again = batches
    first_wire = wire_of(first)
    own = range(first.base, first.base + len(first.new_nodes))
    landing = [candidate for candidate in again if candidate.layer == "M4" and candidate.kind == "strap"
               and candidate.net == "power" and overlap(wire_of(candidate), first_wire)]
    assert landing, "no M4 strap crossing the first batch's M5 strap was made again"
    for candidate in landing:
        assert candidate.joins == (first.id,)
        assert any(node in own for node in candidate.anchors), candidate.id
        assert all(layout.owner_of("power", node) == first.id for node in candidate.anchors if node in own)

        # a V4 cut at the crossing joins the two
        crossing = (max(first_wire[0], wire_of(candidate)[0]), max(first_wire[1], wire_of(candidate)[1]),
                    min(first_wire[2], wire_of(candidate)[2]), min(first_wire[3], wire_of(candidate)[3]))
        assert any(row.kind == "via" and row.layer == "V4" and overlap(row.box, crossing) for row in candidate.rows)

        # its own nodes are numbered after the first strap's
        assert candidate.base == first.base + len(first.new_nodes)


def test_every_candidate_made_again_names_the_metal_it_lands_on(batches):
    _, first, _, again = batches
    assert again
    assert all(candidate.joins == (first.id,) for candidate in again)


def test_closure_drops_the_landing_strap_without_the_first(batches):
    _, first, _, again = batches
    second = next(candidate for candidate in again if candidate.layer == "M4")
    assert closure([second]) == []
    assert [candidate.id for candidate in closure([first, second])] == [first.id, second.id]
    assert [candidate.id for candidate in closure([first])] == [first.id]
