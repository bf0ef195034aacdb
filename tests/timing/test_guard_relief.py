import itertools
import math
from types import SimpleNamespace

import numpy as np
import pytest

from jessamine.timing import TimingGuard, assemble

PS = 1e-12
FF = 1e-15
DRIVE = 1000.0
GUARD_PS = 2.0
DERATE = 0.05


def scene_rows(nets, arcs, ends, drive=DRIVE):
    """Rows of one scene as timing_context.tcl writes them.

    nets is {name: setup slack} in seconds (inf where the timer knows none), ends is {pin: (net, setup, hold)}.
    drive is one resistance for every net or {name: ohms}."""
    rows = []
    for name, slack in nets.items():
        ohms = drive[name] if isinstance(drive, dict) else drive
        rows.append(["net", name, repr(float(slack)), "inf", repr(float(ohms)), "0"])
    rows += [["arc", a, b] for a, b in arcs]
    for pin, (net, setup, hold) in ends.items():
        rows.append(["end", "setup", pin, repr(float(setup)), net])
        rows.append(["end", "hold", pin, repr(float(hold)), net])
    for check, index in (("setup", 1), ("hold", 2)):
        slacks = [entry[index] for entry in ends.values()]
        rows.append(["figure", check, repr(float(min(slacks))), repr(float(sum(s for s in slacks if s < 0)))])
    rows.append(["done"])
    return rows


def coupling(net, delay_s, drive=DRIVE):
    return (net, 1000, 24, "parallel", delay_s / (drive * (1 + DERATE)))


def candidate(number, *couplings):
    return SimpleNamespace(id=number, couplings=list(couplings))


def new_guard(context):
    return TimingGuard(context, guard_ps=GUARD_PS, derate=DERATE)


# side branch into a tight endpoint
#
# t0 -> t1 -> join carries the endpoint's worst path (10 ps); side -> join is a path of 60 ps. The scene's WNS of
# 4 ps is set by another endpoint, so the endpoint's budget is 10 - 4 - 2 = 4 ps and the side net's relief is
# 60 - 4 - 2 = 54 ps.

SIDE_ARCS = [("t0", "t1"), ("t1", "join"), ("side", "join")]


def side_branch(side_slack=60 * PS, hold=30 * PS, fast=None):
    nets = {"t0": 10 * PS, "t1": 10 * PS, "side": side_slack, "join": 10 * PS, "other": 4 * PS}
    ends = {"capture/D": ("join", 10 * PS, hold), "worst/D": ("other", 4 * PS, 30 * PS)}
    scenes, rows = ["func/slow"], [scene_rows(nets, SIDE_ARCS, ends)]
    if fast is not None:
        scenes.append("func/fast")
        rows.append(scene_rows(*fast))
    return assemble(scenes, rows)


def ids(context, *names):
    return [context.nets.index(name) for name in names]


def test_side_branch_budget_and_relief_figures():
    context = side_branch()
    guard = new_guard(context)
    endpoint = context.endpoints.index("capture/D")
    side, = ids(context, "side")
    assert guard.setup_budget[endpoint, 0] == pytest.approx(4 * PS, abs=1e-18)
    assert guard.charge(candidate(1, coupling(side, 1 * PS))).setup_endpoints.tolist() == [endpoint]
    allowed = guard.setup_allowed(np.array([endpoint]), np.array([[60 * PS]]))
    assert allowed[0, 0] == pytest.approx(54 * PS, abs=1e-18)
    allowed = guard.setup_allowed(np.array([endpoint]), np.array([[10 * PS]]))
    assert allowed[0, 0] == pytest.approx(4 * PS, abs=1e-18)


def test_side_branch_charge_above_the_budget_within_the_relief():
    context = side_branch()
    side, = ids(context, "side")
    assert new_guard(context).allows(candidate(1, coupling(side, 30 * PS)))
    assert new_guard(context).allows(candidate(2, coupling(side, 53.9 * PS)))
    assert not new_guard(context).allows(candidate(3, coupling(side, 54.1 * PS)))


def test_side_branch_relief_is_shared_by_every_charge_on_the_endpoint():
    context = side_branch()
    side, = ids(context, "side")
    guard = new_guard(context)
    assert guard.allows(candidate(1, coupling(side, 30 * PS)))
    assert guard.allows(candidate(2, coupling(side, 23.9 * PS)))
    assert not guard.allows(candidate(3, coupling(side, 0.2 * PS)))
    endpoint = context.endpoints.index("capture/D")
    assert guard.setup_charge[endpoint, 0] == pytest.approx(53.9 * PS, abs=1e-18)


def test_charge_on_the_tight_path_takes_back_the_relief():
    context = side_branch()
    side, t0, join = ids(context, "side", "t0", "join")

    # alone, the tight path's nets have the endpoint's own budget
    assert new_guard(context).allows(candidate(1, coupling(t0, 3.9 * PS)))
    assert not new_guard(context).allows(candidate(2, coupling(t0, 4.1 * PS)))
    assert not new_guard(context).allows(candidate(3, coupling(join, 4.1 * PS)))

    # once the side net holds 30 ps, the worst path through t0 would carry it too
    guard = new_guard(context)
    assert guard.allows(candidate(4, coupling(side, 30 * PS)))
    assert not guard.allows(candidate(5, coupling(t0, 0.5 * PS)))

    # and the other way round: after t0 is charged the side net gets no relief
    guard = new_guard(context)
    assert guard.allows(candidate(6, coupling(t0, 1 * PS)))
    assert not guard.allows(candidate(7, coupling(side, 5 * PS)))
    assert guard.allows(candidate(8, coupling(side, 2.9 * PS)))


def test_one_candidate_on_both_branches_gets_the_smaller_slack():
    context = side_branch()
    side, t1 = ids(context, "side", "t1")
    assert not new_guard(context).allows(candidate(1, coupling(side, 20 * PS), coupling(t1, 0.1 * PS)))
    assert new_guard(context).allows(candidate(2, coupling(side, 3 * PS), coupling(t1, 0.9 * PS)))


def test_relief_must_hold_in_every_scene():
    # in func/fast the side path has only 35 ps against a WNS of 25 ps: 8 ps of relief there
    fast_nets = {"t0": 30 * PS, "t1": 30 * PS, "side": 35 * PS, "join": 30 * PS, "other": 25 * PS}
    fast_ends = {"capture/D": ("join", 30 * PS, 30 * PS), "worst/D": ("other", 25 * PS, 30 * PS)}
    context = side_branch(fast=(fast_nets, SIDE_ARCS, fast_ends))
    side, = ids(context, "side")
    assert not new_guard(context).allows(candidate(1, coupling(side, 30 * PS)))
    assert new_guard(context).allows(candidate(2, coupling(side, 7.9 * PS)))
    assert not new_guard(context).allows(candidate(3, coupling(side, 8.1 * PS)))


# finding 1 of the design review with net slacks known

def test_twelve_stage_path_with_net_slacks_still_rejects_what_per_net_budgets_pass():
    wns, path = 20 * PS, 30 * PS
    stages = [f"s{index}" for index in range(12)]
    nets = {name: path for name in stages} | {"other": wns}
    arcs = list(zip(stages, stages[1:]))
    ends = {"capture/D": ("s11", path, 50 * PS), "worst/D": ("other", wns, 50 * PS)}
    context = assemble(["func/slow"], [scene_rows(nets, arcs, ends)])
    guard = new_guard(context)
    endpoint = context.endpoints.index("capture/D")
    assert np.all(context.net_setup_slack[:12, 0] == path)

    # a per-net budget of 30 - 20 - 2 = 8 ps passes every 1.5 ps charge
    per_net = context.net_setup_slack[:12, 0] - wns - GUARD_PS * PS
    candidates = [candidate(index, coupling(index, 1.5 * PS)) for index in range(12)]
    assert all(1.5 * PS < budget for budget in per_net)

    taken = [item.id for item in candidates if guard.allows(item)]
    assert taken == [0, 1, 2, 3, 4]
    assert guard.barred["slack-budget"] == 7
    assert path - guard.setup_charge[endpoint, 0] >= wns + GUARD_PS * PS - 1e-18


# no relief

def test_net_of_unknown_slack_gives_no_relief():
    context = side_branch(side_slack=math.inf)
    side, = ids(context, "side")
    assert math.isinf(context.net_setup_slack[side, 0])
    assert not new_guard(context).allows(candidate(1, coupling(side, 30 * PS)))
    assert not new_guard(context).allows(candidate(2, coupling(side, 4.1 * PS)))
    assert new_guard(context).allows(candidate(3, coupling(side, 3.9 * PS)))


def test_unknown_slack_on_one_coupled_net_takes_the_relief_of_the_other():
    nets = {"t0": 10 * PS, "t1": 10 * PS, "side": 60 * PS, "blind": math.inf, "join": 10 * PS, "other": 4 * PS}
    arcs = SIDE_ARCS + [("blind", "join")]
    ends = {"capture/D": ("join", 10 * PS, 30 * PS), "worst/D": ("other", 4 * PS, 30 * PS)}
    context = assemble(["func/slow"], [scene_rows(nets, arcs, ends)])
    side, blind = ids(context, "side", "blind")
    assert not new_guard(context).allows(candidate(1, coupling(side, 20 * PS), coupling(blind, 0.1 * PS)))
    guard = new_guard(context)
    assert guard.allows(candidate(2, coupling(side, 20 * PS)))
    assert not guard.allows(candidate(3, coupling(blind, 0.1 * PS)))


def test_endpoint_negative_in_another_scene_gets_no_relief():
    fast_nets = {"t0": -3 * PS, "t1": -3 * PS, "side": 60 * PS, "join": -3 * PS, "other": 20 * PS}
    fast_ends = {"capture/D": ("join", -3 * PS, 30 * PS), "worst/D": ("other", 20 * PS, 30 * PS)}
    context = side_branch(fast=(fast_nets, SIDE_ARCS, fast_ends))
    side, = ids(context, "side")
    endpoint = context.endpoints.index("capture/D")
    guard = new_guard(context)
    assert np.all(guard.setup_allowed(np.array([endpoint]), np.full((1, 2), 60 * PS)) == 0)
    assert not guard.allows(candidate(1, coupling(side, 30 * PS)))
    assert not guard.allows(candidate(2, coupling(side, 0.01 * PS)))


def test_endpoint_with_negative_hold_slack_gets_no_relief():
    context = side_branch(hold=-1 * PS)
    side, = ids(context, "side")
    assert not new_guard(context).allows(candidate(1, coupling(side, 0.01 * PS)))


# soundness on random graphs

def random_case(generator, count=9, endpoints=4, scenes=2, density=0.3, low_ps=-10.0, high_ps=25.0):
    """A random net graph whose slacks agree: a net's slack is that of the worst path through it.

    Returns the context and {(endpoint, nets of the path): slack in each scene} for every path from a start net
    (one with no fan-in) to an endpoint's net."""
    names = [f"n{index}" for index in range(count)]
    arcs = [(a, b) for a in range(count) for b in range(a + 1, count) if generator.random() < density]
    fanin = {net: [a for a, b in arcs if b == net] for net in range(count)}
    places = [int(generator.integers(count)) for _ in range(endpoints)]

    def back(net):
        if not fanin[net]:
            yield (net,)
            return
        for before in fanin[net]:
            for path in back(before):
                yield path + (net,)

    paths = [(endpoint, path) for endpoint, place in enumerate(places) for path in back(place)]
    delays = generator.uniform(5, 40, size=(count, scenes)) * PS
    drives = generator.uniform(500, 5000, size=(count, scenes))
    slacks = {key: np.zeros(scenes) for key in paths}
    rows = []
    for scene in range(scenes):
        arrival = {key: delays[list(key[1]), scene].sum() for key in paths}
        for endpoint in range(endpoints):
            mine = [key for key in paths if key[0] == endpoint]
            required = max(arrival[key] for key in mine) + generator.uniform(low_ps, high_ps) * PS
            for key in mine:
                slacks[key][scene] = required - arrival[key]
        net_slack = {name: math.inf for name in names}
        for key in paths:
            for net in key[1]:
                net_slack[names[net]] = min(net_slack[names[net]], slacks[key][scene])
        ends = {}
        for endpoint, place in enumerate(places):
            worst = min(slacks[key][scene] for key in paths if key[0] == endpoint)
            hold = -1 * PS if generator.random() < 0.05 else 30 * PS
            ends[f"e{endpoint}/D"] = (names[place], worst, hold)
        drive = {name: drives[index, scene] for index, name in enumerate(names)}
        rows.append(scene_rows(net_slack, [(names[a], names[b]) for a, b in arcs], ends, drive))
    context = assemble([f"s{scene}" for scene in range(scenes)], rows)
    assert context.nets == names and context.endpoints == [f"e{index}/D" for index in range(endpoints)]
    return context, slacks


def offer_random(generator, context, guard, offers=150):
    """Random candidates on one or two nets offered through allows(), with some of the taken ones released."""
    count = len(context.nets)
    taken = []
    for number in range(offers):
        nets = generator.choice(count, size=int(generator.integers(1, 3)), replace=False)
        item = candidate(number, *[(int(net), 1000, 24, "parallel", float(generator.uniform(0.05, 3)) * FF)
                                   for net in nets])
        if guard.allows(item):
            taken.append(item)
        if taken and generator.random() < 0.15:
            guard.release(taken.pop(int(generator.integers(len(taken)))))
    return taken


def path_violations(context, guard, slacks):
    """Charged paths whose start slack less their charged delay falls below max(scene WNS, 0) plus the guard."""
    delay = np.zeros((len(context.nets), len(context.scenes)))
    for charge in guard.taken.values():
        for net, farads in charge.nets.items():
            delay[net] += guard.net_delay(net, farads)
    floor = np.maximum(context.scene_setup_wns, 0.0) + guard.guard_s
    found = []
    for (endpoint, path), slack in slacks.items():
        charged = delay[list(path)].sum(axis=0)
        for scene in np.flatnonzero((charged > 0) & (slack - charged < floor - 1e-18)):
            found.append((endpoint, path, int(scene), (slack - charged)[scene] / PS, floor[scene] / PS))
    return found


def random_trials(seed, trials=40, planted_ps=0.0):
    generator = np.random.default_rng(seed)
    violations, taken, relieved = [], 0, 0
    for trial in range(trials):
        low = -10.0 if trial % 2 else 3.0
        context, slacks = random_case(generator, low_ps=low)
        guard = new_guard(context)
        if planted_ps:
            guard.net_relief = guard.net_relief + planted_ps * PS
        kept = offer_random(generator, context, guard)
        taken += len(kept)
        relieved += int(np.count_nonzero(guard.setup_charge > guard.setup_budget + 1e-18))
        violations += path_violations(context, guard, slacks)
    return violations, taken, relieved


def test_random_graphs_keep_every_charged_path_above_the_floor():
    violations, taken, relieved = random_trials(seed=11)
    assert taken > 200
    # the relief is in use: some endpoints carry more than their own budget
    assert relieved >= 20
    assert violations == []


def test_path_check_catches_a_relief_above_the_net_slack():
    violations, _, _ = random_trials(seed=11, planted_ps=20.0)
    assert violations


# release

def release_case():
    """Endpoint a/D (12 ps) with side nets of 50 and 40 ps, endpoint b/D (15 ps) with a side net of 70 ps, and a
    hub net of 45 ps that reaches both. func/fast has 30 ps more on every path, 20 ps more WNS and slower drives."""
    nets = {"a0": 12, "a1": 12, "side_a": 50, "side_a2": 40, "hub": 45, "b_in": 15, "b0": 15, "side_b": 70,
            "other": 5}
    arcs = [("a0", "a1"), ("side_a", "a1"), ("side_a2", "a1"), ("hub", "a1"), ("hub", "b0"), ("b_in", "b0"),
            ("side_b", "b0")]
    ends = {"a/D": ("a1", 12, 30), "b/D": ("b0", 15, 30), "worst/D": ("other", 5, 30)}
    rows = []
    for shift, worst, drive in ((0, 0, DRIVE), (30, 20, 1.4 * DRIVE)):
        slacks = {name: (slack + (worst if name == "other" else shift)) * PS for name, slack in nets.items()}
        pins = {pin: (net, slacks[net], hold * PS) for pin, (net, _, hold) in ends.items()}
        rows.append(scene_rows(slacks, arcs, pins, drive=drive))
    context = assemble(["func/slow", "func/fast"], rows)
    side_a, side_a2, side_b, hub = ids(context, "side_a", "side_a2", "side_b", "hub")
    first = candidate(1, coupling(side_a, 17.3 * PS))
    second = candidate(2, coupling(side_a2, 4.0 * PS))
    third = candidate(3, coupling(side_b, 10.0 * PS), coupling(hub, 0.2 * PS))
    return context, [first, second, third]


def assert_same_allowances(guard, fresh):
    every = np.arange(len(guard.context.endpoints))
    unbounded = np.full((len(every), len(guard.context.scenes)), np.inf)
    assert np.array_equal(guard.setup_relief, fresh.setup_relief)
    assert np.array_equal(guard.setup_allowed(every, unbounded), fresh.setup_allowed(every, unbounded))

    # charges are sums of floats taken in another order, so they agree to rounding rather than bit for bit
    assert guard.setup_charge == pytest.approx(fresh.setup_charge, rel=0, abs=1e-24)
    assert guard.hold_charge == pytest.approx(fresh.hold_charge, rel=0, abs=1e-24)
    assert guard.added_cap == pytest.approx(fresh.added_cap, rel=0, abs=1e-27)
    assert set(guard.taken) == set(fresh.taken)


def probes(context):
    """A ladder of charges on every net, to compare the decisions of two guards."""
    found = []
    for net in range(len(context.nets)):
        for delay in (0.05, 0.5, 2.0, 5.0, 10.0, 20.0, 40.0):
            found.append(candidate(1000 + len(found), coupling(net, delay * PS)))
    return found


def fresh_with(context, kept):
    fresh = new_guard(context)
    for item in kept:
        assert fresh.allows(item)
    return fresh


@pytest.mark.parametrize("order", list(itertools.permutations(range(3))))
def test_release_in_any_order_equals_a_guard_that_took_only_the_rest(order):
    context, taken = release_case()
    guard = new_guard(context)
    assert all(guard.allows(item) for item in taken)
    endpoint = context.endpoints.index("a/D")
    assert guard.setup_charge[endpoint, 0] > guard.setup_budget[endpoint, 0]

    left = list(taken)
    for index in order:
        guard.release(taken[index])
        left.remove(taken[index])
        fresh = fresh_with(context, left)
        assert_same_allowances(guard, fresh)
        assert [guard.reason(item) for item in probes(context)] == [fresh.reason(item) for item in probes(context)]
    assert np.all(np.isinf(guard.setup_relief))


def test_release_then_take_again_restores_the_relief():
    context, (first, second, third) = release_case()
    guard = new_guard(context)
    for item in (first, second, third):
        assert guard.allows(item)
    guard.release(first)
    guard.release(third)
    assert guard.allows(third)
    guard.release(third)
    assert guard.allows(first)
    assert_same_allowances(guard, fresh_with(context, [second, first]))


def test_release_of_an_unknown_candidate_changes_nothing():
    context, (first, second, third) = release_case()
    guard = new_guard(context)
    assert guard.allows(first) and guard.allows(second)
    guard.release(third)
    assert_same_allowances(guard, fresh_with(context, [first, second]))
