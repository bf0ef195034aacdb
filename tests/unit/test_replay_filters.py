import numpy as np

from jessamine.candidates import Layout, Protection, protected_nets
from jessamine.changes import read, replay
from jessamine.reserve import Reserve
from jessamine.timing import TimingGuard
from snapshot_cases import build_snapshot, case_changes, relaxed_context
from unit_cases import CASES

CASE = "clock_beside_strap"
VDD_M6 = 0
CLOCK_WIRE = 4
# written by hand in the first release's format (version 1), with a wire's anchor given as that release's example
# gives it
FIRST_RELEASE = CASES / "replay" / "first_release.tsv"


def replay_case(folder, drop_shapes=(), rows=None):
    snapshot = build_snapshot(CASE, folder, drop_shapes)
    layout = Layout.from_snapshot(snapshot)
    nets = snapshot.meta["nets"]
    context = relaxed_context(nets, clocks={"clk_leaf"})
    protection = Protection(layout, protected_nets(layout, [], context.net_is_clock, context.net_dont_touch), 0.5)
    reserve = Reserve(layout, {"M4": 0.25, "M5": 0.25, "M6": 0.25})
    guard = TimingGuard(context, 2.0, 0.05)
    return replay(rows or case_changes(CASE).rows, snapshot, guard, reserve, protection)


def test_row_beside_new_clock_wire_is_skipped(tmp_path):
    fits, candidates = replay_case(tmp_path)
    by_id = {fit.id: fit for fit in fits}

    strap = by_id[1]
    assert strap.status == "skipped"
    assert strap.rule == "protected"
    assert strap.net == "clk_leaf"
    assert "M5" in strap.place and "9.996" in strap.place

    # the via lands on the strap, so it goes with it
    assert (by_id[2].status, by_id[2].rule, by_id[2].net) == ("skipped", "depends", "row 1")
    assert candidates == []


def test_same_rows_fit_without_the_clock_wire(tmp_path):
    fits, candidates = replay_case(tmp_path, drop_shapes=(CLOCK_WIRE,))
    assert [(fit.id, fit.status) for fit in fits] == [(1, "fits"), (2, "fits")]
    assert len(candidates) == 1
    assert [row.id for row in candidates[0].rows] == [1, 2]


def test_row_whose_anchor_is_gone_is_skipped_with_the_strap_on_it(tmp_path):
    fits, candidates = replay_case(tmp_path, drop_shapes=(VDD_M6, CLOCK_WIRE))
    by_id = {fit.id: fit for fit in fits}
    assert (by_id[2].status, by_id[2].rule, by_id[2].place, by_id[2].net) == ("skipped", "anchor", "M6 9.996,5.000",
                                                                                "-")
    # the strap met its net only through the via
    assert (by_id[1].status, by_id[1].rule, by_id[1].net) == ("skipped", "depends", "row 2")
    assert candidates == []


def test_first_release_list_is_read_and_replayed(tmp_path):
    change_list = read(FIRST_RELEASE)
    assert (change_list.design, change_list.dbu, len(change_list.rows)) == ("replay_case", 1000, 4)
    assert change_list.rows[0].anchors == (("M6", 9996, 5000),)

    fits, candidates = replay_case(tmp_path / "without", drop_shapes=(CLOCK_WIRE,), rows=change_list.rows)
    assert [fit.status for fit in fits] == ["fits"] * 4
    assert [candidate.id for candidate in candidates] == [7, 12]

    fits, candidates = replay_case(tmp_path / "with", rows=change_list.rows)
    assert [(fit.id, fit.status, fit.rule, fit.net) for fit in fits] == [
        (1, "skipped", "protected", "clk_leaf"), (2, "skipped", "depends", "row 1"), (3, "fits", "-", "-"),
        (4, "fits", "-", "-")]
    assert [candidate.id for candidate in candidates] == [12]


def test_protection_bars_adjacent_track_allows_crossing(tmp_path):
    snapshot = build_snapshot(CASE, tmp_path)
    layout = Layout.from_snapshot(snapshot)
    protection = Protection(layout, protected_nets(layout, ["*clk*"]), 0.5)
    clock = snapshot.meta["nets"].index("clk_leaf")

    # clk_leaf occupies 10.032 to 10.056 um on M5; one track means an edge gap under 48 + 24 nm
    beside_left = [9984, 1992, 10008, 7992]
    two_tracks_left = [9936, 1992, 9960, 7992]
    beside_right = [10080, 1992, 10104, 7992]
    assert list(protection.neighbour("M5", np.array([beside_left, two_tracks_left, beside_right]))) == [
        clock, None, clock]

    # M4 and M6 straps that cross the clock wire are not its neighbours
    assert list(protection.neighbour("M4", np.array([[8016, 3984, 12000, 4008]]))) == [None]
    assert list(protection.neighbour("M6", np.array([[8000, 3984, 12000, 4016]]))) == [None]
