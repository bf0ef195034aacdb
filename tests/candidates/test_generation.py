from collections import Counter

import numpy as np
import pytest

from jessamine.candidates import (Crowding, Generator, Protection, check_rows, gates, number_rows,
                                  protected_nets, row_shapes)
from jessamine.legality import shape_rules
from jessamine.reserve import Reserve
from synthetic import Builder, Spot

CLOCK_TRACK = 90


def block():
    builder = Builder(size=10800)
    # a clock leaf on M5 and signal wires on M3, M4 and M5 inside the hot spot's window
    builder.wire("M5", "clk", CLOCK_TRACK, 2500, 6000)
    builder.wire("M5", "a", 75, 3000, 6600)
    builder.wire("M4", "b", 85, 2000, 7000)
    builder.wire("M3", "c", 110, 3500, 5000)
    return builder


@pytest.fixture(scope="module")
def made():
    layout = block().layout()
    protection = Protection(layout, protected_nets(layout, ["clk*"]), 0.5)
    reserve = Reserve(layout, {"M4": 0.25, "M5": 0.25, "M6": 0.25})
    generator = Generator(layout, protection, reserve)
    generation = generator.generate([Spot(1, (4000, 4000, 4400, 4400))], 7.0)
    return layout, protection, reserve, generation


def test_every_kind_is_made(made):
    _, _, _, generation = made
    kinds = Counter((c.kind, c.layer) for c in generation.candidates)
    assert kinds[("strap", "M5")] > 20 and kinds[("strap", "M6")] > 10
    assert kinds[("strap", "M4")] > 5 and kinds[("stack", "M5")] > 20
    assert set(generation.barred[1]) <= {"no-free-track", "legality", "protected", "reserve", "macro", "pin-access"}
    assert generation.barred[1]["protected"] > 0


def test_candidates_are_legal_against_the_database(made):
    layout, _, _, generation = made
    for candidate in generation.candidates[::7]:
        assert check_rows(layout, candidate.rows) is None, candidate.id
        for row in candidate.rows:
            if row.kind == "wire":
                assert shape_rules(layout.rules.metal(row.layer), [row.box])[0] == ""


def test_strap_joins_its_net_at_both_ends_of_the_path(made):
    layout, _, _, generation = made
    strap = next(c for c in generation.candidates if c.kind == "strap" and c.layer == "M5")
    graph = layout.graphs[strap.net]
    assert len(strap.anchors) >= 2
    assert all(0 <= node < graph.node_count for node in strap.anchors)
    news = {node for a, b, _ in strap.edges for node in (a, b) if node >= graph.node_count}
    assert news == set(range(graph.node_count, graph.node_count + len(strap.new_nodes)))
    assert all(g > 0 for _, _, g in strap.edges)
    # an M2 anchor for each stack and an M6 anchor for each crossing strap of the net
    levels = Counter(int(graph.level[node]) for node in strap.anchors)
    assert levels[2] >= 1 and levels[6] >= 1
    assert sum(strap.track_use.values()) > 0


def test_no_metal_beside_the_clock_wire(made):
    layout, _, _, generation = made
    rule = layout.rules.metal("M5")
    clock_x = 12 + 48 * CLOCK_TRACK
    for candidate in generation.candidates:
        for layer, box in candidate.metal:
            if layer == "M5" and box[1] < 6000 and box[3] > 2500:
                assert abs((box[0] + box[2]) // 2 - clock_x) > rule.pitch, candidate.id


def test_crossing_clock_wire_is_counted(made):
    layout, _, _, generation = made
    clock = layout.net_names.index("clk")
    crossing = [c for c in generation.candidates if c.layer in ("M4", "M6") and c.protected_cap.get(clock)]
    assert crossing
    for candidate in crossing:
        assert all(kind in ("parallel", "crossing") for _, _, _, kind, _ in candidate.couplings)
        assert candidate.protected_cap[clock] == pytest.approx(0.01e-15, rel=1e-9, abs=0)


def test_parallel_coupling_to_a_signal_wire(made):
    layout, _, _, generation = made
    net = layout.net_names.index("a")
    found = [row for c in generation.candidates if c.layer == "M5" and c.kind == "strap"
             for row in c.couplings if row[0] == net and row[3] == "parallel"]
    assert found
    assert min(row[2] for row in found) >= 24
    assert all(row[4] > 0 for row in found)


def test_chosen_candidates_keep_their_distance(made):
    layout, protection, reserve, generation = made
    crowding = Crowding(layout)
    straps = [c for c in generation.candidates if c.kind == "strap" and c.layer == "M5" and c.net == "power"]
    first = straps[0]
    twin = next(c for c in generation.candidates if c.net == "ground" and c.layer == "M5" and c.kind == "strap" and
                c.metal[0][1][0] == first.metal[0][1][0])
    ok, _ = crowding(twin, [first])
    assert not ok
    ok, _ = crowding(first, [])
    assert ok


def test_gates_book_and_release(made):
    layout, protection, reserve, generation = made
    gate = gates(layout, reserve, protection)["legality"]
    strap = next(c for c in generation.candidates if c.kind == "strap" and c.layer == "M5")
    # variants of one strap share its metal, so the one beside it on the track is another strap
    same_track = [c for c in generation.candidates if c is not strap and c.layer == "M5" and c.kind == "strap"
                  and c.metal[0][1][0] == strap.metal[0][1][0] and c.rows[0].box != strap.rows[0].box]
    assert gate.allows(strap)
    assert not gate.allows(same_track[0])
    gate.release(strap)
    assert gate.allows(same_track[0])


def test_reserve_holds_a_quarter_of_the_free_tracks(made):
    layout, _, reserve, generation = made
    straps = [c for c in generation.candidates if c.kind == "strap" and c.layer == "M5" and c.net == "power"]
    chosen = []
    refused = 0
    for candidate in straps:
        ok, _ = reserve.allows(candidate, chosen)
        if ok:
            chosen.append(candidate)
        else:
            refused += 1
    assert refused > 0
    assert reserve.remaining(chosen)["M5"] >= 0.25
    # one more strap in a full gcell breaks the reserve
    full = [c for c in straps if c not in chosen]
    assert any(not reserve.allows(c, chosen)[0] for c in full)


def test_rows_are_numbered_by_group(made):
    _, _, _, generation = made
    picked = generation.candidates[:3]
    rows = number_rows(picked)
    assert [row.id for row in rows] == list(range(1, len(rows) + 1))
    assert {row.group for row in rows} == {c.id for c in picked}
    layout = made[0]
    metal, cuts = row_shapes(layout.rules, rows)
    assert len(cuts) == sum(np.prod(row.cuts) for row in rows if row.kind == "via")


def test_forked_generation_makes_the_same_candidates():
    layout = block().layout()
    spots = [Spot(1, (3000, 3000, 3200, 3200)), Spot(2, (4200, 3000, 4400, 3200))]

    def make():
        protection = Protection(layout, protected_nets(layout, ["clk*"]), 0.5)
        return Generator(layout, protection, Reserve(layout, {"M5": 0.25}), strap_layers=("M5",))

    key = lambda candidate: tuple((row.kind, row.layer, row.box) for row in candidate.rows)  # noqa: E731
    serial = make().generate(spots, 3.0)
    forked = make().generate(spots, 3.0, jobs=2)
    assert serial.candidates
    assert sorted(map(key, serial.candidates)) == sorted(map(key, forked.candidates))
    assert [c.id for c in forked.candidates] == list(range(1, len(forked.candidates) + 1))
