import pytest

from jessamine.candidates import Generator, Layout, Protection, number_rows, protected_nets
from jessamine.changes import replay
from jessamine.reserve import Reserve
from synthetic import Builder, Spot

HOTSPOT = Spot(1, (4000, 4000, 4400, 4400))


class Guard:
    """Timing guard stand-in that bars every candidate coupling to one net, and names it."""

    def __init__(self, nets, barred=None):
        self.net = nets.index(barred) if barred else None
        self.name = barred

    def admit(self, candidate):
        if self.net is not None and any(net == self.net for net, *_ in candidate.couplings):
            return False, self.name
        return True, None

    def accept(self, candidate):
        pass


def gates(layout):
    protection = Protection(layout, protected_nets(layout, ["clk*"]), 0.5)
    return protection, Reserve(layout, {"M4": 0.25, "M5": 0.25, "M6": 0.25})


@pytest.fixture(scope="module")
def chosen():
    """An M4 strap over a VDD rail with two stacks down to it, and two groups made again on its metal: a stack from
    the rail below up to the strap, and an M5 strap that lands on it and on an M6 strap. The groups that land on the
    strap come first in the list."""
    layout = Builder(size=10800).layout()
    generator = Generator(layout, *gates(layout), strap_layers=("M4", "M5"))
    made = generator.generate([HOTSPOT], 5.0).candidates
    strap = next(c for c in made if c.layer == "M4" and c.net == "power" and c.kind == "strap" and c.stacks == 2)
    again = generator.regenerate([strap], {HOTSPOT.id: (4200, 4200)}).candidates
    stack = next(c for c in again if c.kind == "stack" and c.joins == (strap.id,))
    landing = next(c for c in again if c.kind == "landing" and c.stacks == 0 and c.joins == (strap.id,))
    many = next(c for c in made if c.layer == "M4" and c.net == "ground" and c.kind == "strap" and c.stacks == 10)
    return {"strap": strap, "stack": stack, "landing": landing, "many": many}


def listed(chosen):
    return number_rows([chosen["stack"], chosen["landing"], chosen["strap"], chosen["many"]])


def judge(builder, rows, barred=None):
    layout = Layout(builder.meta(), builder.arrays())
    fits, candidates = replay(rows, layout, Guard(builder.nets, barred), *reversed(gates(layout)))
    return {fit.id: fit for fit in fits}, candidates


def rows_of(rows, candidate):
    return [row for row in rows if row.group == candidate.id]


def pad_of(rows, candidate, number):
    """The M3 pad of the candidate's stack at the given place in its rows."""
    return [row for row in rows_of(rows, candidate) if row.layer == "M3"][number]


def test_groups_fit_after_the_groups_they_land_on(chosen):
    rows = listed(chosen)
    fits, candidates = judge(Builder(size=10800), rows)
    assert {fit.status for fit in fits.values()} == {"fits"}
    order = [candidate.id for candidate in candidates]
    assert order.index(chosen["strap"].id) < order.index(chosen["stack"].id)
    assert order.index(chosen["strap"].id) < order.index(chosen["landing"].id)
    by_id = {candidate.id: candidate for candidate in candidates}
    assert by_id[chosen["landing"].id].joins == (chosen["strap"].id,)
    assert len(by_id[chosen["many"].id].rows) == len(chosen["many"].rows)


def test_a_skipped_stack_takes_its_strap_and_every_group_on_it(chosen):
    rows = listed(chosen)
    pad = pad_of(rows, chosen["strap"], 0)
    builder = Builder(size=10800)
    # a new M3 signal wire of net d through the pad of the strap's first stack, as a netlist drop would route it
    builder.shape(3, (pad.box[0], pad.box[1] - 200, pad.box[2], pad.box[3] + 200), "d")
    fits, candidates = judge(builder, rows)

    assert (fits[pad.id].status, fits[pad.id].rule, fits[pad.id].net) == ("skipped", "short", "d")
    assert fits[pad.id].place.startswith("M3 ")
    # the strap keeps one stack, so it no longer carries current and goes with the rows that hang on it
    wire = next(row for row in rows_of(rows, chosen["strap"]) if row.layer == "M4")
    on_pad = next(row for row in rows_of(rows, chosen["strap"])
                  if row.layer == "V3" and row.box[0] < pad.box[2] and row.box[2] > pad.box[0])
    assert (fits[wire.id].rule, fits[wire.id].net) == ("depends", f"row {on_pad.id}")
    for name in ("strap", "stack", "landing"):
        for row in rows_of(rows, chosen[name]):
            if row.id != pad.id:
                assert fits[row.id].status == "skipped" and fits[row.id].rule == "depends", (name, row)
    landed = [row for row in rows_of(rows, chosen["stack"]) + rows_of(rows, chosen["landing"])
              if any(layer == "M4" for layer, *_ in row.anchors)]
    assert landed and {fits[row.id].net for row in landed} == {f"row {wire.id}"}

    # every chain of reasons ends at the pad
    for row in rows:
        key = row.id
        while fits[key].rule == "depends":
            key = int(fits[key].net.split()[1])
        assert fits[key].status == "fits" or key == pad.id
    assert [candidate.id for candidate in candidates] == [chosen["many"].id]


def test_a_skipped_stack_of_a_strap_with_others_leaves_the_rest(chosen):
    rows = listed(chosen)
    pad = pad_of(rows, chosen["many"], 4)
    builder = Builder(size=10800)
    builder.shape(3, (pad.box[0], pad.box[1] - 200, pad.box[2], pad.box[3] + 200), "d")
    fits, candidates = judge(builder, rows)

    mine = rows_of(rows, chosen["many"])
    skipped = [row for row in mine if fits[row.id].status == "skipped"]
    # the pad and the two vias on it; the strap keeps nine stacks
    assert [fits[row.id].rule for row in skipped] == ["short", "depends", "depends"]
    assert {row.layer for row in skipped} == {"M3", "V2", "V3"}
    assert {fits[row.id].net for row in skipped if row.kind == "via"} == {f"row {pad.id}"}
    kept = next(candidate for candidate in candidates if candidate.id == chosen["many"].id)
    assert [row.id for row in kept.rows] == [row.id for row in mine if fits[row.id].status == "fits"]
    assert len(kept.edges) < len(chosen["many"].edges)


def test_a_lost_anchor_takes_the_rows_that_reached_the_net_through_it(chosen):
    rows = listed(chosen)
    top = next(row for row in rows_of(rows, chosen["landing"]) if row.layer == "V5")
    layer, x, y = top.anchors[0]
    builder = Builder(size=10800)
    # the M6 strap that the landing meets is gone in the new database
    builder.shapes = [shape for shape in builder.shapes
                      if not (shape[0] == 6 and shape[1] <= x <= shape[3] and shape[2] <= y <= shape[4])]
    fits, candidates = judge(builder, rows)

    assert (fits[top.id].rule, fits[top.id].place) == ("anchor", f"M6 {x / 1000:.3f},{y / 1000:.3f}")
    others = [row for row in rows_of(rows, chosen["landing"]) if row.id != top.id]
    assert {fits[row.id].rule for row in others} == {"depends"}
    assert chosen["landing"].id not in [candidate.id for candidate in candidates]
    assert {candidate.id for candidate in candidates} == {chosen[name].id for name in ("strap", "stack", "many")}


def test_a_path_without_budget_skips_the_wires_beside_the_net_and_what_hangs_on_them(chosen):
    rows = listed(chosen)
    strap = next(row for row in rows_of(rows, chosen["landing"]) if row.layer == "M5")
    builder = Builder(size=10800)
    # a new M4 signal wire of net b that the landing's M5 strap crosses
    builder.shape(4, (strap.box[0] - 500, 3012, strap.box[2] + 500, 3036), "b")
    fits, candidates = judge(builder, rows, barred="b")

    assert (fits[strap.id].rule, fits[strap.id].net) == ("slack-budget", "b")
    others = [row for row in rows_of(rows, chosen["landing"]) if row.id != strap.id]
    assert {fits[row.id].rule for row in others} == {"depends"}
    for name in ("strap", "stack", "many"):
        assert {fits[row.id].status for row in rows_of(rows, chosen[name])} == {"fits"}
