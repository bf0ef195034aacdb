import numpy as np
import pytest

from jessamine.timing import TimingGuard, endpoint_budgets
from hand_contexts import FF, FS, PS, candidate, crossing, hand_context

GUARD_PS = 2.0
DERATE = 0.05
SCENES = ["func/slow", "func/fast"]


def delay(ohms, farads):
    return np.asarray(ohms, float) * farads * (1 + DERATE)


def names(context, endpoints):
    return sorted(context.endpoints[index] for index in endpoints)


# hold-worst endpoint after repair

# reg_a launches through data into reg_b/D, whose fast-corner hold slack of 1.000 ps is the scene's hold WNS. The
# two clock branches are separate nets with a 500 ohm driver at the fast corner. The scene's setup WNS is set by the
# output port dout, so reg_b/D keeps a setup budget and only its hold side is at the limit.
BRANCH_OHMS = [700.0, 500.0]


def hold_worst_context():
    at_reg_b = ([60.0, 90.0], [9.0, 1.0])
    nets = {"clk_launch": (BRANCH_OHMS, *at_reg_b), "clk_capture": (BRANCH_OHMS, *at_reg_b),
            "data": (BRANCH_OHMS, *at_reg_b), "dout": ([1000.0, 800.0], [20.0, 45.0], [5.0, 20.0])}
    ends = {"reg_b/D": ("data", *at_reg_b), "dout": ("dout", [20.0, 45.0], [5.0, 20.0])}
    return hand_context(SCENES, nets, ends, arcs=[("clk_launch", "data")], checks=[("clk_capture", "reg_b/D")],
                        clocks=("clk_launch", "clk_capture"))


def test_hold_worst_endpoint_has_hold_budgets_of_its_own():
    context = hold_worst_context()
    setup, hold = endpoint_budgets(context, GUARD_PS * PS)
    row = context.endpoints.index("reg_b/D")
    assert setup[row] / PS == pytest.approx([38.0, 43.0])
    assert hold[row] / PS == pytest.approx([2.0, 0.0], abs=1e-9)


def test_capture_branch_crossing_is_charged_to_hold_and_refused():
    context = hold_worst_context()
    guard = TimingGuard(context, GUARD_PS, DERATE)
    item = candidate(1, crossing(context.nets.index("clk_capture")))

    charge = guard.charge(item)
    assert names(context, charge.hold_endpoints) == ["reg_b/D"]
    assert charge.hold_delay[0] / FS == pytest.approx(delay(BRANCH_OHMS, 0.01 * FF) / FS, rel=1e-6)
    assert charge.hold_delay[0, 1] / FS == pytest.approx(5.25, rel=1e-6)
    assert len(charge.setup_endpoints) == 0

    # the slow scene's 2 ps would take it, the fast scene's zero does not
    assert guard.reason(item) == "slack-budget"
    assert not guard.allows(item)
    assert np.all(guard.hold_charge == 0) and np.all(guard.setup_charge == 0)


def test_three_capture_crossings_are_refused_one_by_one_and_together():
    context = hold_worst_context()
    guard = TimingGuard(context, GUARD_PS, DERATE)
    branch = context.nets.index("clk_capture")
    singles = [candidate(number, crossing(branch)) for number in (1, 2, 3)]
    together = candidate(4, crossing(branch), crossing(branch), crossing(branch))

    # 15 fs of hold at 1.000 ps prints as 0.985 ps (0.984 ps with the derate), worse at signoff's 1 fs
    fast = guard.charge(together).hold_delay[0, 1]
    assert fast / FS == pytest.approx(15.75, rel=1e-6)
    assert round((1.0 * PS - fast) / FS) < 1000

    assert [item.id for item in singles + [together] if guard.allows(item)] == []
    assert guard.barred["slack-budget"] == 4
    assert np.all(guard.hold_charge == 0)


@pytest.mark.parametrize("net", ["clk_launch", "data"])
def test_launch_branch_and_data_crossings_are_charged_to_setup_only(net):
    context = hold_worst_context()
    guard = TimingGuard(context, GUARD_PS, DERATE)
    item = candidate(1, crossing(context.nets.index(net)))
    row = context.endpoints.index("reg_b/D")

    charge = guard.charge(item)
    assert names(context, charge.setup_endpoints) == ["reg_b/D"]
    assert charge.setup_delay[0] / FS == pytest.approx(delay(BRANCH_OHMS, 0.01 * FF) / FS, rel=1e-6)
    assert len(charge.hold_endpoints) == 0

    assert guard.allows(item)
    assert guard.setup_charge[row] / FS == pytest.approx(charge.setup_delay[0] / FS, rel=1e-6)
    assert np.all(guard.hold_charge == 0)


def test_setup_charges_leave_the_capture_branch_refused():
    context = hold_worst_context()
    guard = TimingGuard(context, GUARD_PS, DERATE)
    nets = {name: context.nets.index(name) for name in ("clk_launch", "data", "clk_capture")}
    items = [candidate(1, crossing(nets["clk_launch"]), crossing(nets["clk_launch"]), crossing(nets["clk_launch"])),
             candidate(2, crossing(nets["data"])),
             candidate(3, crossing(nets["clk_capture"]))]
    assert [item.id for item in items if guard.allows(item)] == [1, 2]
    assert np.all(guard.hold_charge == 0)


# one clock net, launch and capture

# clk_x clocks reg_1, which launches into endpoint A (reg_3/D, captured on clk_y), and reg_2, whose D pin is endpoint
# B (launched by reg_4 on clk_y). A tight side sits at the scene's WNS in the fast scene only and has no budget there.
CLOCK_OHMS = [700.0, 500.0]
ROOMY = {"setup": [80.0, 90.0], "hold": [30.0, 20.0]}
TIGHT = {"setup": [80.0, 30.0], "hold": [30.0, 1.0]}


def two_way_context(tight=None):
    slacks = {end: {side: (TIGHT if (end, side) == tight else ROOMY)[side] for side in ("setup", "hold")}
              for end in ("A", "B")}
    worst = {"setup": [10.0, 30.0], "hold": [4.0, 1.0]}
    both = {side: list(np.minimum(slacks["A"][side], slacks["B"][side])) for side in ("setup", "hold")}
    nets = {"clk_x": (CLOCK_OHMS, both["setup"], both["hold"]), "clk_y": (CLOCK_OHMS, both["setup"], both["hold"]),
            "q1": (CLOCK_OHMS, slacks["A"]["setup"], slacks["A"]["hold"]),
            "q4": (CLOCK_OHMS, slacks["B"]["setup"], slacks["B"]["hold"]),
            "other": ([1000.0, 1000.0], worst["setup"], worst["hold"])}
    ends = {"reg_3/D": ("q1", slacks["A"]["setup"], slacks["A"]["hold"]),
            "reg_2/D": ("q4", slacks["B"]["setup"], slacks["B"]["hold"]),
            "worst/D": ("other", worst["setup"], worst["hold"])}
    return hand_context(SCENES, nets, ends, arcs=[("clk_x", "q1"), ("clk_y", "q4")],
                        checks=[("clk_y", "reg_3/D"), ("clk_x", "reg_2/D")], clocks=("clk_x", "clk_y"))


@pytest.mark.parametrize("clock, launched, captured", [("clk_x", "reg_3/D", "reg_2/D"),
                                                       ("clk_y", "reg_2/D", "reg_3/D")])
def test_clock_net_charges_setup_where_it_launches_and_hold_where_it_captures(clock, launched, captured):
    context = two_way_context()
    guard = TimingGuard(context, GUARD_PS, DERATE)
    charge = guard.charge(candidate(1, crossing(context.nets.index(clock))))
    expected = delay(CLOCK_OHMS, 0.01 * FF) / FS
    assert names(context, charge.setup_endpoints) == [launched]
    assert names(context, charge.hold_endpoints) == [captured]
    assert charge.setup_delay[0] / FS == pytest.approx(expected, rel=1e-6)
    assert charge.hold_delay[0] / FS == pytest.approx(expected, rel=1e-6)


# A is launched by clk_x and captured by clk_y, B the reverse
@pytest.mark.parametrize("tight, refused", [(None, []),
                                            (("A", "setup"), ["clk_x"]), (("B", "hold"), ["clk_x"]),
                                            (("B", "setup"), ["clk_y"]), (("A", "hold"), ["clk_y"])])
def test_each_direction_is_held_to_its_own_budget(tight, refused):
    context = two_way_context(tight)
    outcome = []
    for clock in ("clk_x", "clk_y"):
        guard = TimingGuard(context, GUARD_PS, DERATE)
        if not guard.allows(candidate(1, crossing(context.nets.index(clock)))):
            outcome.append(clock)
    assert outcome == refused
