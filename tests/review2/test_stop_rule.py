import pytest

from jessamine.selection import Selection, Settings, hotspots_of, write_batches

from stop_networks import LIMIT, RULES, drops_mv, network, places, read_batches, siemens_for, strap


# the review's near-tie, with A at 14.00 mV, B 4 um away at 13.95 mV and a minimum gain of 0.14 mV

def near_tie():
    model = network([(0, 0.014), (4000, 0.01395)])
    settings = Settings(limit=LIMIT)
    hotspots = hotspots_of(model, *places(model), settings)
    # A's strap on track t takes A to 12.5 mV, and B's only free run is track t + 1
    candidates = [strap(1, 1, siemens_for(14.0, 12.5), hotspots[0].id, track=100),
                  strap(2, 2, siemens_for(13.95, 12.5), hotspots[0].id, track=101)]
    return model, settings, hotspots, candidates


def test_both_hot_cells_of_the_near_tie_are_treated(tmp_path):
    model, settings, hotspots, candidates = near_tie()
    assert drops_mv(model) == pytest.approx([14.00, 13.95])
    chooser = Selection(model, hotspots, candidates, settings, RULES)
    assert chooser.min_gain * 1e3 == pytest.approx(0.14)
    result = chooser.run()

    # the adjacent-track exclusion holds B's strap off for one batch only
    assert result.batches == [[1], [2]]
    assert drops_mv(result.model) == pytest.approx([12.5, 12.5])
    assert result.stop != "min-gain"

    write_batches(tmp_path / "selection.tsv", result)
    stopped, rows = read_batches(tmp_path / "selection.tsv")
    assert stopped != "#stopped: two batches in a row below the minimum gain"
    assert [(row["batch"], row["worst_before_mv"], row["worst_after_mv"], row["taken"]) for row in rows[:2]] == [
        ("1", "14.000", "13.950", "1"), ("2", "13.950", "12.500", "1")]


# a hot spot given up in a batch is no gain for the stop test

def given_up_and_creeping():
    """A at 14 mV with no candidate, B 50 um away at 13 mV with three straps of 0.05 mV each."""
    model = network([(0, 0.014), (50000, 0.013)])
    settings = Settings(limit=LIMIT, batch=1)
    hotspots = hotspots_of(model, *places(model), settings)
    assert [list(hotspot.cells) for hotspot in hotspots] == [[0], [1]]
    step = siemens_for(13.0, 12.95)
    candidates = [strap(number, 2, step, hotspots[1].id) for number in (1, 2, 3)]
    return model, settings, hotspots, candidates


def test_a_hot_spot_given_up_in_the_batch_counts_as_no_gain():
    model, settings, hotspots, candidates = given_up_and_creeping()
    result = Selection(model, hotspots, candidates, settings, RULES).run()

    # A leaves the stop test in batch 1, so the batch gains only B's 0.05 mV, and batch 2 is the second below 0.14 mV
    assert result.batches == [[1], [2]]
    assert result.stop == "min-gain"
    (_, before_1, after_1, _), (_, before_2, after_2, _) = result.gains
    assert (before_1 - after_1) * 1e3 == pytest.approx(0.05, abs=1e-3)
    assert (before_2 - after_2) * 1e3 < 0.14
    assert [state.status for state in result.states][0] in ("saturated", "exhausted")


# replayed rows as batch zero

def test_batch_zero_gain_is_not_credited_to_batch_one():
    """A at 14 mV. The replayed group takes it to 10 mV, then three short straps gain under 0.14 mV each."""
    model = network([(0, 0.014)])
    settings = Settings(limit=LIMIT, batch=1)
    hotspots = hotspots_of(model, *places(model), settings)
    replayed = strap(1, 1, siemens_for(14.0, 10.0), hotspots[0].id)
    small = [strap(number, 1, 0.01, hotspots[0].id) for number in (2, 3, 4)]
    result = Selection(model, hotspots, [replayed] + small, settings, RULES, preselected=[1]).run()

    assert result.gains[0][1] * 1e3 == pytest.approx(10.0)
    assert all((before - after) * 1e3 < 0.14 for _, before, after, _ in result.gains)
    assert result.stop == "min-gain"
    assert len(result.batches) == 2
    assert sorted(candidate.id for candidate in result.taken) == [1, 2, 3]


def test_replay_that_barely_moves_the_new_worst_cell_does_not_end_selection():
    """The review's netlist-drop case: the replayed group was chosen for a hot spot of the first start and moves
    the new worst cell A from 14.00 to 13.99 mV. A and B are then the near-tie of the review on adjacent tracks, so
    batch 1 is below the minimum gain as well, and selection has to go on to B."""
    model = network([(0, 0.014), (4000, 0.01395), (60000, 0.002)])
    settings = Settings(limit=LIMIT)
    hotspots = hotspots_of(model, *places(model), settings)
    assert [list(hotspot.cells) for hotspot in hotspots] == [[0, 1]]
    replayed = strap(7, 1, siemens_for(14.0, 13.99), None)
    own = [strap(8, 1, siemens_for(14.0, 12.5) - replayed.edges[0][2], hotspots[0].id, track=100),
           strap(9, 2, siemens_for(13.95, 12.5), hotspots[0].id, track=101)]
    result = Selection(model, hotspots, [replayed] + own, settings, RULES, preselected=[7]).run()

    assert result.batches == [[8], [9]]
    gains = [(before - after) * 1e3 for _, before, after, _ in result.gains]
    assert gains[0] < 0.14 < gains[1]
    assert result.stop != "min-gain"
    assert drops_mv(result.model)[:2] == pytest.approx([12.5, 12.5])
