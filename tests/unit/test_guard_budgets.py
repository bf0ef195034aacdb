import numpy as np
import pytest

from jessamine.timing import TimingGuard, endpoint_budgets
from jessamine.verify import Fallen, removals
from timing_cases import PS, load_timing_case


def guard_for(context, data):
    return TimingGuard(context, data["guard_ps"], data["derate"])


def take_in_order(guard, candidates):
    # a guard books each candidate that it allows
    return [candidate.id for candidate in candidates if guard.allows(candidate)]


def test_budget_is_slack_above_the_scene_floor_less_the_guard():
    context, _, data, endpoint = load_timing_case("flanked_path")
    setup, hold = endpoint_budgets(context, data["guard_ps"] * PS)
    assert setup[endpoint["path_end"]] / PS == pytest.approx([8.0, 23.0])
    assert setup[endpoint["worst_end"]] / PS == pytest.approx([0.0, 0.0])
    assert hold[endpoint["path_end"]] / PS == pytest.approx([17.0, 9.0])


def test_negative_start_slack_leaves_no_budget():
    context, _, data, endpoint = load_timing_case("flanked_path")
    context.arrays["endpoint_setup_slack"][endpoint["path_end"], 1] = -1.0 * PS
    setup, hold = endpoint_budgets(context, data["guard_ps"] * PS)
    assert np.all(setup[endpoint["path_end"]] == 0.0)
    assert np.all(hold[endpoint["path_end"]] == 0.0)


def test_endpoint_budget_rejects_flanked_path():
    context, candidates, data, endpoint = load_timing_case("flanked_path")
    guard = guard_for(context, data)

    # each candidate alone costs 5.0 ps on a net whose own budget is 8 ps, so per-net budgets pass all twelve
    per_net_budget = context.net_setup_slack[:12, 0] - context.scene_setup_wns[0] - data["guard_ps"] * PS
    for candidate in candidates:
        charge = guard.charge(candidate)
        assert list(charge.setup_endpoints) == [endpoint["path_end"]]
        delay = charge.setup_delay[0, 0]
        assert delay / PS == pytest.approx(5000 * 0.952e-15 * 1.05 / PS, rel=1e-3)
        assert delay < per_net_budget[candidate.id - 1]

    # the endpoint's 8 ps take one of them
    assert take_in_order(guard, candidates) == [1]


def test_capture_clock_crossing_is_charged_to_hold():
    context, candidates, data, endpoint = load_timing_case("clock_crossing")
    guard = guard_for(context, data)
    capture_crossing = candidates[0]

    charge = guard.charge(capture_crossing)
    assert list(charge.hold_endpoints) == [endpoint["reg_b_d"]]
    assert charge.hold_delay[0] / PS == pytest.approx([0.0525, 0.0525], rel=1e-3)
    assert len(charge.setup_endpoints) == 0
    assert not guard.allows(capture_crossing)


def test_data_crossing_is_charged_to_setup():
    context, candidates, data, endpoint = load_timing_case("clock_crossing")
    guard = guard_for(context, data)
    worst_setup_crossing, calm_crossing = candidates[1], candidates[3]

    charge = guard.charge(worst_setup_crossing)
    assert list(charge.setup_endpoints) == [endpoint["reg_c_d"]]
    assert len(charge.hold_endpoints) == 0
    assert not guard.allows(worst_setup_crossing)
    assert guard.allows(calm_crossing)


def test_launch_clock_crossing_is_charged_to_setup_only():
    context, candidates, data, endpoint = load_timing_case("clock_crossing")
    guard = guard_for(context, data)
    launch_crossing = candidates[2]

    charge = guard.charge(launch_crossing)
    assert sorted(charge.setup_endpoints) == sorted([endpoint["reg_b_d"], endpoint["reg_e_d"]])
    assert len(charge.hold_endpoints) == 0
    assert guard.allows(launch_crossing)


def test_crossings_on_a_protected_net_are_capped():
    context, candidates, data, endpoint = load_timing_case("clock_crossing")
    protected = np.array([name == "data_calm" for name in context.nets])
    guard = TimingGuard(context, data["guard_ps"], data["derate"], protected=protected, protected_cap_ff=0.5)
    calm_crossing = candidates[3]

    # 50 crossings of 0.01 fF reach the 0.5 fF cap
    allowed = 0
    while allowed < 60 and guard.allows(calm_crossing):
        allowed += 1
    assert allowed == 50
    assert guard.reason(calm_crossing) == "protected"


def test_backout_removes_the_capture_clock_crossing():
    context, candidates, data, endpoint = load_timing_case("clock_crossing")

    # hold at reg_b_d fell by the 0.0525 ps of one crossing; its path launches from clk_leaf_a through data_calm
    # and captures on clk_leaf_b
    fallen = [Fallen("func/fast", "hold", "reg_b_d", 3.0 * PS, 2.9475 * PS,
                     {"data": ["data_calm"], "launch": ["clk_leaf_a"], "capture": ["clk_leaf_b"]})]
    removed = removals(candidates, context, fallen, data["derate"])
    assert [group.id for group in removed] == [1]
