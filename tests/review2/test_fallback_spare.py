import re
from types import SimpleNamespace

import pytest

from jessamine import critical
from jessamine.candidates import Gate
from jessamine.pipeline import spare_groups
from jessamine.selection import Geometry, LayerRule, Rules

from drop_networks import Row
from test_fallback_summed_charge import FIVE, GAINS, budgets, group, ids, shared, within

# vertical M5 straps 18 wide on a 36 pitch: one track over is a neighbour, less than a track over a conflict
RULES = Rules(metals={"M5": LayerRule("V", 36, 18, 30)}, cuts={})
PITCH = 36


def strap(number, x, couplings=(), joins=()):
    """A group with one M5 wire centred on x (dbu), and couplings of (net, estimated delay in ps)."""
    found = group(number, couplings, joins)
    found.rows = [Row("wire", "M5", x - 9, 0, x + 9, 2000)]
    return found


def chooser(chosen, available):
    candidates = list(chosen) + list(available)
    return SimpleNamespace(candidates=candidates, geometry=Geometry(candidates, RULES))


def passes(candidate, taken):
    return True, None


def refuses(*numbers):
    return lambda candidate, taken: (candidate.id not in numbers, None)


def at_most(count):
    """A check that passes while fewer than count groups are booked."""
    return lambda candidate, taken: (len(taken) < count, None)


def layout_gates(legality=passes, protected=passes, reserve=passes):
    return {"legality": Gate(legality, "legality"), "protected": Gate(protected, "protected"),
            "reserve": Gate(reserve, "reserve")}


def spares(chosen, available, count=40, **checks):
    return ids_in_order(spare_groups(available, chosen, chooser(chosen, available), layout_gates(**checks), count))


def ids_in_order(groups):
    return [item.id for item in groups]


# the fallback with spare groups

# W sets the setup and hold WNS in both scenes, so a group coupled onto w loads an endpoint with no budget
ON_W = [group(1, [("w", 0.5)]), group(2, [("w", 0.2), ("b", 0.1)])]
ON_W_GAINS = {1: 5e-4, 2: 4e-4}


def test_a_fallback_empty_on_the_chosen_groups_takes_a_spare_group_of_no_charge():
    assert budgets()[("W", "setup", 0)] == 0.0 and budgets()[("W", "hold", 1)] == 0.0
    alone = critical.fallback_set(ON_W, shared(), ON_W_GAINS)
    assert alone.groups == [] and "spare" not in alone.note()

    found = critical.fallback_set(ON_W, shared(), ON_W_GAINS | {9: 1e-5}, [group(9, [])])
    assert ids(found.groups) == [9]
    assert (found.chosen, found.spare, found.spare_taken) == (2, 1, 1)


def test_spare_groups_do_not_count_as_chosen_and_the_note_names_them():
    spare = [group(7, []), group(8, []), group(9, [("w", 0.1)])]
    found = critical.fallback_set(ON_W, shared(), ON_W_GAINS | {7: 2e-5, 8: 1e-5, 9: 3e-5}, spare)
    assert ids(found.groups) == [7, 8]
    assert (found.chosen, found.spare, found.spare_taken) == (2, 3, 2)
    named = re.search(r"(\d+) of (\d+) spare groups", found.note())
    assert named and named.groups() == ("2", "3")
    assert found.note().startswith("fallback set: 0 of 2 chosen groups and 2 of 3 spare groups")


def test_a_spare_group_that_gains_more_for_its_charge_takes_the_place_of_a_chosen_one():
    # a quarter of E1's 4 ps holds one of the review's 0.75 ps groups on b
    better = critical.fallback_set(FIVE, shared(), GAINS | {6: 1e-3}, [group(6, [("b", 0.75)])])
    assert ids(better.groups) == [6] and better.spare_taken == 1
    worse = critical.fallback_set(FIVE, shared(), GAINS | {6: 1e-5}, [group(6, [("b", 0.75)])])
    assert ids(worse.groups) == [1] and worse.spare_taken == 0


def test_the_summed_charge_counts_the_spare_groups():
    # by gain for each ps: 7, then 8, then 1, which would take E1 to 1.2 ps of its 1 ps
    chosen = [group(1, [("b", 0.5)])]
    spare = [group(7, [("b", 0.4)]), group(8, [("b", 0.3)])]
    found = critical.fallback_set(chosen, shared(), {1: 1e-4, 7: 1e-3, 8: 5e-4}, spare)
    assert ids(found.groups) == [7, 8]
    assert within(found.groups) and not within(chosen + spare)


# spare groups

def test_clear_open_candidates_are_offered_best_first():
    chosen = [strap(1, 0)]
    available = [strap(11, 10 * PITCH), strap(12, 20 * PITCH), strap(13, 30 * PITCH)]
    assert spares(chosen, available) == [11, 12, 13]
    assert spares(chosen, available[::-1]) == [13, 12, 11]


@pytest.mark.parametrize("offset", [0, 20, PITCH], ids=["same track", "conflict", "neighbour"])
def test_a_candidate_beside_a_chosen_group_is_not_offered(offset):
    chosen = [strap(1, 0)]
    assert spares(chosen, [strap(21, offset), strap(22, 10 * PITCH)]) == [22]
    assert spares(chosen, [strap(21, 2 * PITCH)]) == [21]


def test_spare_groups_keep_clear_of_each_other():
    chosen = [strap(1, 0)]
    assert spares(chosen, [strap(31, 1000), strap(32, 1000 + PITCH), strap(33, 2000)]) == [31, 33]
    assert spares(chosen, [strap(32, 1000 + PITCH), strap(31, 1000), strap(33, 2000)]) == [32, 33]


@pytest.mark.parametrize("lands_on", [1, 43])
def test_a_candidate_that_lands_on_other_metal_is_not_offered(lands_on):
    chosen = [strap(1, 0)]
    available = [strap(41, 10 * PITCH, joins=[lands_on]), strap(42, 20 * PITCH), strap(43, 30 * PITCH)]
    assert spares(chosen, available) == [42, 43]


@pytest.mark.parametrize("gate", ["legality", "protected", "reserve"])
def test_a_candidate_that_a_layout_gate_refuses_is_not_offered(gate):
    chosen = [strap(1, 0)]
    available = [strap(51, 10 * PITCH), strap(52, 20 * PITCH)]
    assert spares(chosen, available, **{gate: refuses(51)}) == [52]


def test_the_gates_judge_with_the_chosen_groups_booked():
    chosen = [strap(1, 0), strap(2, 5 * PITCH)]
    available = [strap(61, 10 * PITCH), strap(62, 20 * PITCH)]
    assert spares(chosen, available, reserve=at_most(2)) == []
    assert spares(chosen, available, reserve=at_most(3)) == [61]
    assert spares(chosen, available, reserve=at_most(4)) == [61, 62]


def test_a_candidate_refused_by_a_later_gate_stays_booked_in_no_earlier_one():
    chosen = [strap(1, 0)]
    available = [strap(71, 10 * PITCH), strap(72, 20 * PITCH)]
    assert spares(chosen, available, legality=at_most(2), protected=refuses(71)) == [72]


@pytest.mark.parametrize("count", [0, 1, 3])
def test_at_most_count_spare_groups_are_offered(count):
    chosen = [strap(1, 0)]
    available = [strap(80 + number, (number + 10) * PITCH * 3) for number in range(5)]
    assert spares(chosen, available, count=count) == [80, 81, 82][:count]


def test_spare_groups_drawn_beside_the_chosen_ones_fill_a_fallback_that_would_be_empty():
    chosen = [strap(1, 0, [("w", 0.5)]), strap(2, 10 * PITCH, [("w", 0.2), ("b", 0.1)])]
    available = [strap(91, 20 * PITCH, [("w", 0.1)]), strap(92, 10 * PITCH + 20), strap(93, 30 * PITCH),
                 strap(94, 40 * PITCH, joins=[1]), strap(95, 50 * PITCH)]
    spare = spare_groups(available, chosen, chooser(chosen, available), layout_gates(reserve=refuses(95)), 40)
    assert ids_in_order(spare) == [91, 93]

    gains = ON_W_GAINS | {91: 3e-5, 93: 1e-5}
    assert critical.fallback_set(chosen, shared(), gains).groups == []
    found = critical.fallback_set(chosen, shared(), gains, spare)
    assert ids(found.groups) == [93]
    assert (found.chosen, found.spare, found.spare_taken) == (2, 2, 1)
