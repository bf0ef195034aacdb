import numpy as np
import pytest

from jessamine.selection import LayerRule, Result, Rules, Selection, assign_reasons, raises, saturation_solve
from networks import load_case

RULES = Rules(metals={"M5": LayerRule("V", 48, 24, 40)}, cuts={})


def millivolts(values):
    return np.asarray(values) * 1e3


def test_raise_rule_on_the_saturated_case():
    case = load_case("saturated_limit")
    before = case.model.cell_drops().combined
    after = case.model.extended([case.model.reduce(case.candidates[0])]).cell_drops().combined
    assert millivolts(before) == pytest.approx([15.0, 37.0, 36.0])
    assert millivolts(after) == pytest.approx([20.25, 42.25, 25.5])
    assert raises(before, after, case.settings.limit, case.settings.tolerance)


def test_saturated_cell_limit_rejects_strap():
    case = load_case("saturated_limit")
    result = Selection(case.model, case.hotspots(), case.candidates, case.settings, RULES).run()
    assert result.taken == []
    assert millivolts(result.model.cell_drops().combined) == pytest.approx([15.0, 37.0, 36.0])


def test_stop_rule_fixes_second_hot_spot():
    case = load_case("held_and_movable")
    hotspots = case.hotspots()
    assert [round(float(hotspot.combined) * 1e3, 2) for hotspot in hotspots] == [42.7, 39.2]

    result = Selection(case.model, hotspots, case.candidates, case.settings, RULES).run()
    assert 2 in [candidate.id for candidate in result.taken]
    drops = millivolts(result.model.cell_drops().combined)
    assert drops[1] == pytest.approx(7.84, abs=0.01)
    assert drops[0] > 35.0

    states = assign_reasons(result, case.settings)
    assert [state.status for state in states] == ["left", "fixed"]
    assert states[0].reason in ("below-tool-layers", "no-free-track")


def test_fixable_cell_is_not_claimed_unfixable():
    case = load_case("subset_beats_all")
    model = case.model
    x_only = model.extended([model.reduce(case.candidates[0])]).cell_drops().combined
    both = model.extended([model.reduce(candidate) for candidate in case.candidates]).cell_drops().combined
    assert millivolts(x_only)[1] == pytest.approx(34.0)
    assert millivolts(both)[1] == pytest.approx(37.79, abs=0.01)

    result = Result(model, model, [], [], [], {})
    (verdict,) = saturation_solve(result, case.candidates, [1], case.settings)
    assert not verdict.unfixable
    assert verdict.bound <= case.settings.limit
    assert verdict.best * 1e3 == pytest.approx(34.0, abs=0.01)


def test_far_candidate_keeps_cell_fixable():
    case = load_case("far_fix")
    model = case.model
    assert millivolts(model.cell_drops().combined)[1] == pytest.approx(37.0, abs=0.01)
    far = model.extended([model.reduce(case.candidates[-1])]).cell_drops().combined
    assert millivolts(far)[1] == pytest.approx(34.06, abs=0.01)

    result = Result(model, model, [], [], [], {})
    (verdict,) = saturation_solve(result, case.candidates, [1], case.settings)
    assert not verdict.unfixable


def test_unfixable_claim_is_a_lower_bound_above_the_limit():
    # cell 0 of held_and_movable keeps 30.5 mV on its rail whatever is added above it, plus a's share
    case = load_case("held_and_movable")
    model = case.model
    result = Result(model, model, [], [], [], {})
    (verdict,) = saturation_solve(result, case.candidates, [0], case.settings)
    assert verdict.unfixable
    assert verdict.method in ("anchors-at-feed", "near-exhaustive")
    assert case.settings.limit < verdict.bound <= verdict.after + 1e-9
    every_subset = [model.extended([model.reduce(candidate) for candidate in subset]).cell_drops().combined[0]
                    for subset in ([], case.candidates[:1], case.candidates[1:], case.candidates)]
    assert verdict.bound <= min(every_subset) + 1e-9
