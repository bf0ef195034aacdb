import pytest

from eco_trial import TrialError, failures, special_pieces

CLEAN = {"router_violations_after": 0, "checker_markers_new": 0, "nets_failed": 0, "other_nets_changed": 0,
         "clock_nets_changed": 0, "supply_nets_changed": [], "nets_open_before": 0}


def test_clean_trial_has_no_failure():
    assert failures(CLEAN) == []


@pytest.mark.parametrize("key, value, words", [
    ("router_violations_after", 35, "router left 35 violations"),
    ("checker_markers_new", 19, "19 markers that were not there before"),
    ("nets_failed", 1, "1 listed nets are not routed"),
    ("other_nets_changed", 5, "changed 5 nets that are not on its list"),
    ("supply_nets_changed", ["VDD"], "changed the wiring of VDD"),
    ("nets_open_before", 2, "2 nets read as open before"),
])
def test_each_check_fails_alone(key, value, words):
    found = failures(dict(CLEAN, **{key: value}))
    assert len(found) == 1 and words in found[0]


def test_changed_clock_nets_are_counted_in_the_message():
    found = failures(dict(CLEAN, other_nets_changed=5, clock_nets_changed=4))
    assert found == ["the router changed 5 nets that are not on its list (4 of them clock nets)"]


def covered(pieces):
    return {(x, y) for x0, y0, x1, y1 in pieces for x in range(x0, x1) for y in range(y0, y1)}


@pytest.mark.parametrize("box", [(0, 0, 100, 18), (0, 0, 23, 18), (0, 0, 18, 23), (5, 7, 28, 26), (0, 0, 1, 5)])
def test_special_pieces_cover_the_box_with_one_even_side_each(box):
    pieces = special_pieces(box)
    assert covered(pieces) == covered([box])
    assert all((x1 - x0) % 2 == 0 or (y1 - y0) % 2 == 0 for x0, y0, x1, y1 in pieces)


def test_box_of_one_unit_is_refused():
    with pytest.raises(TrialError, match="one database unit"):
        special_pieces((3, 4, 4, 5))


def test_box_with_an_even_side_stays_whole():
    assert special_pieces((0, 0, 23, 18)) == [(0, 0, 23, 18)]
    assert len(special_pieces((5, 7, 28, 26))) == 2


def test_free_route_lists_moved_neighbours_without_failing():
    assert failures(dict(CLEAN, free=True, other_nets_changed=5, clock_nets_changed=4)) == []
    assert failures(dict(CLEAN, free=True, checker_markers_new=1))
