import numpy as np
import pytest

from jessamine.timing import TimingGuard, endpoint_budgets
from hand_contexts import PS, candidate, hand_context, parallel

GUARD_PS = 2.0
DERATE = 0.05
DRIVE = 1000.0
SCENES = ["func/slow", "func/fast"]


def beside(number, net, delay_ps):
    """A strap whose coupling costs delay_ps on the net in every scene."""
    return candidate(number, parallel(net, delay_ps * PS / (DRIVE * (1 + DERATE))))


def estimated(context, guard):
    setup = context.endpoint_setup_slack - guard.setup_charge
    return setup.min(axis=0), np.minimum(setup, 0).sum(axis=0)


# scene that starts at negative WNS

# func/slow starts at a setup WNS of -20 ps (fail/D) and func/fast at +15 ps. shared fans out to fail/D and pass/D.
# held/D passes setup everywhere but fails hold at the fast corner.
def negative_scene_context():
    ends = {"fail/D": ("a", [-20.0, 15.0], [25.0, 10.0]),
            "pass/D": ("b", [3.0, 40.0], [25.0, 10.0]),
            "roomy/D": ("c", [100.0, 30.0], [25.0, 10.0]),
            "held/D": ("h", [50.0, 50.0], [25.0, -1.0])}
    ohms = [DRIVE, DRIVE]
    nets = {"shared": (ohms, [-20.0, 15.0], [25.0, 10.0])}
    nets.update({net: (ohms, setup, hold) for net, setup, hold in ends.values()})
    return hand_context(SCENES, nets, ends, arcs=[("shared", "a"), ("shared", "b")])


def test_budgets_in_a_scene_that_starts_at_negative_wns():
    context = negative_scene_context()
    setup, hold = endpoint_budgets(context, GUARD_PS * PS)
    budget = {pin: (setup[row] / PS, hold[row] / PS) for row, pin in enumerate(context.endpoints)}

    # slack less max(WNS, 0) less the guard: 3 - 0 - 2 in func/slow, 40 - 15 - 2 in func/fast
    assert budget["pass/D"][0] == pytest.approx([1.0, 23.0], abs=1e-9)
    assert budget["roomy/D"][0] == pytest.approx([98.0, 13.0], abs=1e-9)
    assert budget["pass/D"][1] == pytest.approx([0.0, 8.0], abs=1e-9)

    # negative start slack in any scene, setup or hold, leaves no budget anywhere
    for pin in ("fail/D", "held/D"):
        assert np.all(budget[pin][0] == 0) and np.all(budget[pin][1] == 0)


def test_charge_past_the_floor_of_zero_is_refused():
    context = negative_scene_context()
    guard = TimingGuard(context, GUARD_PS, DERATE)
    net = context.nets.index("b")
    row = context.endpoints.index("pass/D")

    # 15 ps fits slack less WNS less guard (21 ps) and func/fast's 23 ps, but would take pass/D to -12 ps
    assert not guard.allows(beside(1, net, 15.0))
    assert np.all(guard.setup_charge == 0)

    assert guard.allows(beside(2, net, 0.9))
    assert not guard.allows(beside(3, net, 0.2))
    assert guard.setup_charge[row] / PS == pytest.approx([0.9, 0.9], abs=1e-9)

    wns, tns = estimated(context, guard)
    assert wns / PS == pytest.approx(context.scene_setup_wns / PS, abs=1e-9)
    assert tns / PS == pytest.approx([-20.0, 0.0], abs=1e-9)
    assert context.endpoint_setup_slack[row, 0] - guard.setup_charge[row, 0] >= GUARD_PS * PS - 1e-18


def test_endpoint_failing_in_any_scene_takes_no_charge():
    context = negative_scene_context()
    guard = TimingGuard(context, GUARD_PS, DERATE)

    # held/D fails hold only at the fast corner, yet its setup side takes no delay in either scene
    assert not guard.allows(beside(1, context.nets.index("h"), 0.01))
    assert not guard.allows(beside(2, context.nets.index("a"), 0.01))
    assert np.all(guard.setup_charge == 0) and np.all(guard.hold_charge == 0)


def test_passing_endpoint_beside_a_failing_one_keeps_its_budget():
    context = negative_scene_context()
    guard = TimingGuard(context, GUARD_PS, DERATE)
    shared, own = context.nets.index("shared"), context.nets.index("b")

    assert not guard.allows(beside(1, shared, 0.5))
    assert guard.allows(beside(2, own, 0.5))
    assert guard.allows(beside(3, own, 0.5))
    assert not guard.allows(beside(4, own, 0.1))
    assert guard.setup_charge[context.endpoints.index("fail/D")] == pytest.approx([0.0, 0.0], abs=1e-30)


def test_budget_in_a_scene_with_positive_wns_is_slack_less_wns_less_guard():
    context = negative_scene_context()
    guard = TimingGuard(context, GUARD_PS, DERATE)
    net = context.nets.index("c")

    # roomy/D has 98 ps in func/slow and 30 - 15 - 2 = 13 ps in func/fast
    assert guard.allows(beside(1, net, 12.0))
    assert not guard.allows(beside(2, net, 2.0))
    assert guard.allows(beside(3, net, 0.9))


# twelve-stage path in a failing scene

# fail/D ends a 12-stage path at WNS + 10 ps = -10 ps in func/slow, pass/D a second one at +10 ps, and worst/D sets
# the scene's WNS of -20 ps. A per-net budget of net slack less WNS less guard gives every stage 8 ps or more.
STAGES = 12


def chain_context():
    ohms = [DRIVE, DRIVE]
    nets, arcs = {}, []
    for prefix, setup in (("f", [-10.0, 60.0]), ("p", [10.0, 70.0])):
        for stage in range(STAGES):
            nets[f"{prefix}{stage}"] = (ohms, setup, [30.0, 20.0])
            if stage:
                arcs.append((f"{prefix}{stage - 1}", f"{prefix}{stage}"))
    nets["other"] = (ohms, [-20.0, 30.0], [30.0, 20.0])
    ends = {"fail/D": (f"f{STAGES - 1}", [-10.0, 60.0], [30.0, 20.0]),
            "pass/D": (f"p{STAGES - 1}", [10.0, 70.0], [30.0, 20.0]),
            "worst/D": ("other", [-20.0, 30.0], [30.0, 20.0])}
    return hand_context(SCENES, nets, ends, arcs=arcs)


def test_flanked_path_in_a_failing_scene_takes_nothing_and_its_neighbour_its_budget():
    context = chain_context()
    guard = TimingGuard(context, GUARD_PS, DERATE)
    items = []
    for stage in range(STAGES):
        items.append(beside(100 + stage, context.nets.index(f"f{stage}"), 1.5))
        items.append(beside(200 + stage, context.nets.index(f"p{stage}"), 1.5))

    per_net = context.net_setup_slack[:, 0] - context.scene_setup_wns[0] - GUARD_PS * PS
    assert np.all(per_net[[context.nets.index(f"f{stage}") for stage in range(STAGES)]] >= 8 * PS - 1e-18)

    # pass/D's 10 - 0 - 2 = 8 ps takes five of its 1.5 ps straps
    taken = [item.id for item in items if guard.allows(item)]
    assert taken == [200, 201, 202, 203, 204]
    assert guard.barred["slack-budget"] == 2 * STAGES - 5

    fail, passing = context.endpoints.index("fail/D"), context.endpoints.index("pass/D")
    assert np.all(guard.setup_charge[fail] == 0)
    assert guard.setup_charge[passing] / PS == pytest.approx([7.5, 7.5], abs=1e-9)
    wns, tns = estimated(context, guard)
    assert wns / PS == pytest.approx([-20.0, 30.0], abs=1e-9)
    assert tns / PS == pytest.approx([-30.0, 0.0], abs=1e-9)
