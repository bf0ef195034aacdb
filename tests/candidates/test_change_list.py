import pytest

from jessamine.candidates import Generator, Layout, Protection, number_rows, protected_nets
from jessamine.changes import ChangeList, ChangeListError, parse, read, replay, write
from jessamine.reserve import Reserve
from synthetic import Builder, Spot


class Guard:
    """Timing guard stand-in that bars candidates coupling to one net."""

    def __init__(self, barred=None):
        self.barred = barred
        self.accepted = []

    def admit(self, candidate):
        if self.barred is not None and any(net == self.barred for net, *_ in candidate.couplings):
            return False, "slow_net"
        return True, None

    def accept(self, candidate):
        self.accepted.append(candidate.id)


def start():
    builder = Builder(size=10800)
    builder.wire("M4", "b", 85, 2000, 7000)
    # a clock wire on M2 21 nm above the VDD rail at y = 4050, within one track of it
    builder.shape(2, (1080, 4080, 9720, 4098), "clk")
    return builder


@pytest.fixture(scope="module")
def chosen():
    builder = start()
    layout = builder.layout()
    protection = Protection(layout, protected_nets(layout, ["clk*"]), 0.5)
    reserve = Reserve(layout, {"M4": 0.25, "M5": 0.25, "M6": 0.25})
    generation = Generator(layout, protection, reserve, strap_layers=("M5",)).generate(
        [Spot(1, (4000, 4000, 4400, 4400))], 7.0)
    straps = [c for c in generation.candidates if c.kind == "strap" and c.net == "power"]
    stacks = [c for c in generation.candidates if c.kind == "stack" and c.net == "ground"]
    return [straps[0], straps[40], stacks[0]]


def judge(builder, rows, guard=None):
    layout = builder.layout()
    protection = Protection(layout, protected_nets(layout, ["clk*"]), 0.5)
    reserve = Reserve(layout, {"M4": 0.25, "M5": 0.25, "M6": 0.25})
    return replay(rows, Layout(builder.meta(), builder.arrays()), guard or Guard(), reserve, protection)


def test_write_and_read_back(chosen, tmp_path):
    rows = number_rows(chosen)
    write(tmp_path / "changes.tsv", ChangeList("synthetic", "ab" * 32, 1000, rows))
    again = read(tmp_path / "changes.tsv")
    assert again.rows == rows
    assert (again.design, again.fingerprint, again.dbu) == ("synthetic", "ab" * 32, 1000)
    assert sorted(again.groups()) == sorted(c.id for c in chosen)


def test_reader_refuses_bad_lists(chosen, tmp_path):
    rows = number_rows(chosen)
    write(tmp_path / "changes.tsv", ChangeList("synthetic", "ab" * 32, 1000, rows))
    text = (tmp_path / "changes.tsv").read_text()
    lines = text.splitlines()
    with pytest.raises(ChangeListError, match="version 2"):
        parse(text.replace("#jessamine-changes 1", "#jessamine-changes 2"))
    with pytest.raises(ChangeListError, match="unknown column 'width'"):
        parse(text.replace("\thotspot\n", "\thotspot\twidth\n"))
    assert "\tVDD\twire\tM5\t" in lines[5]
    broken = lines[:5] + [lines[5].replace("\tM5\t", "\tM5\tx\t")] + lines[6:]
    with pytest.raises(ChangeListError, match=r"list:6: 13 fields"):
        parse("\n".join(broken), "list")
    broken = lines[:5] + [lines[5].replace("\tVDD\twire\t", "\tVDD\tvia\t")] + lines[6:]
    with pytest.raises(ChangeListError, match=r"list:6: a via needs a cut layer"):
        parse("\n".join(broken), "list")


def test_replay_on_the_same_start_fits(chosen):
    rows = number_rows(chosen)
    guard = Guard()
    fits, candidates = judge(start(), rows, guard)
    assert any(row.anchors == (("M2", row.anchors[0][1], 4050),) for row in rows if row.anchors)
    assert {fit.status for fit in fits} == {"fits"}
    assert [c.id for c in candidates] == [c.id for c in chosen]
    assert guard.accepted == [c.id for c in chosen]
    assert [len(c.edges) for c in candidates] == [len(c.edges) for c in chosen]


def test_new_wire_across_a_strap_skips_its_group(chosen):
    rows = number_rows(chosen)
    strap = next(row for row in rows if row.group == chosen[0].id and row.kind == "wire" and row.layer == "M5")
    builder = start()
    x = (strap.box[0] + strap.box[2]) // 2
    # a new signal wire on the strap's own track, as a netlist drop would route it
    builder.shape(5, (x - 12, strap.box[1] + 600, x + 12, strap.box[1] + 900), "d")
    fits, candidates = judge(builder, rows)
    by_id = {fit.id: fit for fit in fits}
    assert by_id[strap.id].status == "skipped" and by_id[strap.id].rule == "short"
    assert by_id[strap.id].net == "d" and by_id[strap.id].place.startswith("M5 ")
    # every stack of the group lands on the strap, so each hangs on it through a chain of skipped rows
    others = [row for row in rows if row.group == chosen[0].id and row.id != strap.id]
    assert all(by_id[row.id].status == "skipped" and by_id[row.id].rule == "depends" for row in others)
    assert {by_id[row.id].net for row in others if row.layer == "V4"} == {f"row {strap.id}"}
    assert [c.id for c in candidates] == [c.id for c in chosen[1:]]


def test_lost_anchor_and_timing(chosen):
    rows = number_rows(chosen)
    stack = [row for row in rows if row.group == chosen[2].id]
    anchored = next(row for row in stack if row.anchors and row.anchors[0][0] == "M6")
    builder = start()
    layer, x, y = anchored.anchors[0]
    # the M6 strap that the stack lands on is gone in the new database
    builder.shapes = [shape for shape in builder.shapes
                      if not (shape[0] == 6 and shape[1] <= x <= shape[3] and shape[2] <= y <= shape[4])]
    fits, candidates = judge(builder, rows, Guard(barred=builder.nets.index("b")))
    by_id = {fit.id: fit for fit in fits}
    assert by_id[anchored.id].rule == "anchor"
    assert chosen[2].id not in [c.id for c in candidates]
    # the straps that cross the M4 signal wire have no slack to spend on it
    crossing = [c for c in chosen[:2] if any(net == builder.nets.index("b") for net, *_ in c.couplings)]
    assert crossing
    for candidate in crossing:
        first = next(row for row in rows if row.group == candidate.id)
        assert by_id[first.id].rule == "slack-budget" and by_id[first.id].net == "slow_net"
