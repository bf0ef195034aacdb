import math
from types import SimpleNamespace

import numpy as np
import pytest

from jessamine.timing import PathGraph, TimingContext, TimingGuard, assemble

PS = 1e-12
FF = 1e-15
DRIVE = 1000.0
GUARD_PS = 2.0
DERATE = 0.05


def scene_rows(nets, arcs, ends, drive=DRIVE, checks=(), clocks=()):
    """Rows of one scene as timing_context.tcl writes them.

    nets is {name: setup slack} in seconds, ends is {pin: (net, setup, hold)}, drive one resistance or {name: ohms},
    checks (clock net, pin) pairs of capture."""
    rows = []
    for name, slack in nets.items():
        ohms = drive[name] if isinstance(drive, dict) else drive
        rows.append(["net", name, repr(float(slack)), "inf", repr(float(ohms)), "1" if name in clocks else "0"])
    rows += [["arc", a, b] for a, b in arcs]
    rows += [["check", clock, pin] for clock, pin in checks]
    rows += [["clock", net] for net in clocks]
    for pin, (net, setup, hold) in ends.items():
        rows.append(["end", "setup", pin, repr(float(setup)), net])
        rows.append(["end", "hold", pin, repr(float(hold)), net])
    for check, index in (("setup", 1), ("hold", 2)):
        slacks = [entry[index] for entry in ends.values()]
        rows.append(["figure", check, repr(float(min(slacks))), repr(float(sum(s for s in slacks if s < 0)))])
    rows.append(["done"])
    return rows


def farads(delay_s, drive=DRIVE):
    return delay_s / (drive * (1 + DERATE))


def candidate(number, *couplings):
    return SimpleNamespace(id=number, couplings=[(net, 1000, 24, "parallel", cap) for net, cap in couplings])


def new_guard(context):
    return TimingGuard(context, guard_ps=GUARD_PS, derate=DERATE)


def picoseconds(*values):
    """Seconds to compare to rounding. pytest.approx's default absolute margin of 1e-12 would pass any error below 1 ps."""
    expected = values[0] * PS if len(values) == 1 else np.array(values) * PS
    return pytest.approx(expected, rel=1e-9, abs=1e-21)


def ids(context, *names):
    return [context.nets.index(name) for name in names]


# longest path against enumeration

def reached_from(arcs, start):
    seen, stack = {start}, [start]
    while stack:
        net = stack.pop()
        for a, b in arcs:
            if a == net and b not in seen:
                seen.add(b)
                stack.append(b)
    return seen


def brute_longest(count, arcs, weights):
    """Largest weight of any path ending at each net, with every strongly connected set taken as one node."""
    reached = [reached_from(arcs, net) for net in range(count)]
    group = [frozenset(other for other in range(count) if other in reached[net] and net in reached[other])
             for net in range(count)]
    before = {members: set() for members in group}
    for a, b in arcs:
        if group[a] != group[b]:
            before[group[b]].add(group[a])

    def paths_to(members):
        yield (members,)
        for earlier in before[members]:
            for path in paths_to(earlier):
                yield path + (members,)

    found = np.zeros_like(weights)
    for net in range(count):
        for path in paths_to(group[net]):
            total = sum(weights[sorted(members)].sum(axis=0) for members in path)
            found[net] = np.maximum(found[net], total)
    return found


def test_longest_on_a_diamond_with_a_loop():
    # 0 -> 1 -> 3 and 0 -> 2 -> 3, with 3 <-> 4 a loop and 5 outside any path
    arcs = [(0, 1), (0, 2), (1, 3), (2, 3), (3, 4), (4, 3)]
    weights = np.array([[1.0, 0.0], [2.0, 7.0], [5.0, 1.0], [0.5, 0.5], [0.25, 4.0], [3.0, 3.0]])
    expected = np.array([[1.0, 0.0], [3.0, 7.0], [6.0, 1.0], [6.75, 11.5], [6.75, 11.5], [3.0, 3.0]])
    assert np.array_equal(brute_longest(6, arcs, weights), expected)
    assert PathGraph(6, *zip(*arcs)).longest(weights) == pytest.approx(expected, rel=1e-12)


def random_graph(generator):
    count = int(generator.integers(1, 10))
    density = generator.uniform(0.05, 0.4)
    arcs = [(a, b) for a in range(count) for b in range(count) if generator.random() < density]
    if arcs and generator.random() < 0.3:
        arcs.append(arcs[int(generator.integers(len(arcs)))])
    scenes = int(generator.integers(1, 4))
    weights = generator.uniform(0, 10, size=(count, scenes))
    weights[generator.random(count) < 0.2] = 0.0
    return count, arcs, weights


def test_longest_matches_enumeration_on_random_graphs_with_loops():
    generator = np.random.default_rng(31)
    looped = 0
    for trial in range(400):
        count, arcs, weights = random_graph(generator)
        arc_from = np.array([a for a, _ in arcs], np.int32)
        arc_to = np.array([b for _, b in arcs], np.int32)
        found = PathGraph(count, arc_from, arc_to).longest(weights)
        expected = brute_longest(count, arcs, weights)
        assert found.shape == weights.shape
        assert found == pytest.approx(expected, rel=1e-12, abs=1e-12), (count, arcs, weights)
        looped += any(a != b and a in reached_from(arcs, b) for a, b in arcs)
    assert looped > 50


# diamond
#
# launch fans out to upper and lower, which meet at join before capture/D. Every net is on a worst path of 10 ps
# in func/slow (30 ps in func/fast), and worst/D sets the WNS at 4 ps (10 ps), so capture/D has 4 ps (18 ps) to spend.

DIAMOND_NETS = ("launch", "upper", "lower", "join")
DIAMOND_ARCS = [("launch", "upper"), ("launch", "lower"), ("upper", "join"), ("lower", "join")]
FAST_UPPER_DRIVE = 3 * DRIVE


def diamond(extra_nets=(), extra_arcs=()):
    rows = []
    for path, wns, upper_drive in ((10 * PS, 4 * PS, DRIVE), (30 * PS, 10 * PS, FAST_UPPER_DRIVE)):
        nets = {name: path for name in DIAMOND_NETS + tuple(extra_nets)} | {"other": wns}
        drive = {name: DRIVE for name in nets} | {"upper": upper_drive}
        ends = {"capture/D": ("join", path, 30 * PS), "worst/D": ("other", wns, 30 * PS)}
        rows.append(scene_rows(nets, DIAMOND_ARCS + list(extra_arcs), ends, drive))
    return assemble(["func/slow", "func/fast"], rows)


def diamond_candidates(context):
    launch, upper, lower, join = ids(context, *DIAMOND_NETS)
    return (candidate(1, (upper, farads(1.5 * PS))), candidate(2, (lower, farads(2.0 * PS))),
            candidate(3, (join, farads(1.5 * PS))), candidate(4, (launch, farads(0.3 * PS))))


def test_diamond_charges_both_branches_until_the_rebase_takes_the_larger():
    context = diamond()
    first, second, third, _ = diamond_candidates(context)
    endpoint = context.endpoints.index("capture/D")
    guard = new_guard(context)
    assert guard.setup_budget[endpoint] == picoseconds(4, 18)

    # upper carries 1.5 ps in func/slow and 4.5 ps in func/fast, lower 2.0 ps in both
    assert guard.allows(first) and guard.allows(second)
    assert guard.setup_charge[endpoint] == picoseconds(3.5, 6.5)
    assert not guard.allows(third)

    guard.rebase()
    assert guard.setup_charge[endpoint] == picoseconds(2.0, 4.5)
    assert guard.allows(third)
    assert guard.setup_charge[endpoint] == picoseconds(3.5, 6.0)


def test_rebase_keeps_a_single_path_charge_and_the_other_endpoint():
    context = diamond()
    _, second, third, fourth = diamond_candidates(context)
    guard = new_guard(context)
    for item in (second, third, fourth):
        assert guard.allows(item)
    before = guard.setup_charge.copy()
    guard.rebase()
    assert guard.setup_charge == pytest.approx(before, rel=1e-12, abs=0)
    assert np.all(guard.setup_charge[context.endpoints.index("worst/D")] == 0)


def test_rebase_counts_the_nets_of_a_loop_together():
    # upper is closed into a loop with its echo, so both are charged on the path through upper
    context = diamond(extra_nets=("echo",), extra_arcs=[("upper", "echo"), ("echo", "upper")])
    upper, lower, echo = ids(context, "upper", "lower", "echo")
    endpoint = context.endpoints.index("capture/D")
    guard = new_guard(context)
    for number, (net, delay) in enumerate(((upper, 1.0), (echo, 1.2), (lower, 1.5))):
        assert guard.allows(candidate(number, (net, farads(delay * PS))))
    assert guard.setup_charge[endpoint, 0] == picoseconds(3.7)
    guard.rebase()
    assert guard.setup_charge[endpoint, 0] == picoseconds(2.2)


def test_rebase_leaves_hold_charges():
    # clk launches reg1 into reg2 through q1 and reg2 into reg1 through q2, and captures both
    nets = {"clk": 20 * PS, "q1": 20 * PS, "d2": 20 * PS, "q2": 25 * PS, "d1": 25 * PS, "other": 4 * PS}
    arcs = [("clk", "q1"), ("q1", "d2"), ("clk", "q2"), ("q2", "d1")]
    checks = [("clk", "reg1/D"), ("clk", "reg2/D")]
    ends = {"reg1/D": ("d1", 25 * PS, 30 * PS), "reg2/D": ("d2", 20 * PS, 30 * PS), "worst/D": ("other", 4 * PS, 5 * PS)}
    context = assemble(["func/fast"], [scene_rows(nets, arcs, ends, checks=checks, clocks=("clk",))])
    clock, q1, q2 = ids(context, "clk", "q1", "q2")
    first, second = context.endpoints.index("reg1/D"), context.endpoints.index("reg2/D")
    guard = new_guard(context)
    for number, (net, delay) in enumerate(((clock, 1.0), (q1, 0.5), (q2, 0.7))):
        assert guard.allows(candidate(number, (net, farads(delay * PS))))
    hold = guard.hold_charge.copy()
    assert hold[[first, second], 0] == picoseconds(1.0, 1.0)

    guard.rebase()
    assert np.array_equal(guard.hold_charge, hold)
    assert guard.setup_charge[[first, second], 0] == picoseconds(1.7, 1.5)


# soundness on random graphs with consistent slacks

def consistent_case(generator, count=10, endpoints=4, scenes=2, density=0.35, low_ps=-10.0, high_ps=40.0):
    """A random DAG whose net slack is the worst slack of the paths through the net.

    Returns the context, the path incidence [paths, nets], the start slack of each path [paths, scenes] and the
    endpoint of each path. A path runs from a net without fan-in to an endpoint's net."""
    names = [f"n{index}" for index in range(count)]
    arcs = [(a, b) for a in range(count) for b in range(a + 1, count) if generator.random() < density]
    fanin = {net: [a for a, b in arcs if b == net] for net in range(count)}
    places = [int(generator.integers(count // 2, count)) for _ in range(endpoints)]
    margins = generator.uniform(low_ps, high_ps, size=endpoints)

    def back(net):
        if not fanin[net]:
            yield (net,)
            return
        for before in fanin[net]:
            for path in back(before):
                yield path + (net,)

    paths = [(endpoint, path) for endpoint, place in enumerate(places) for path in back(place)]
    incidence = np.zeros((len(paths), count))
    for row, (_, path) in enumerate(paths):
        incidence[row, list(path)] = 1.0
    owner = np.array([endpoint for endpoint, _ in paths])
    delays = generator.uniform(5, 40, size=(count, scenes)) * PS
    drives = generator.uniform(500, 5000, size=(count, scenes))
    wire_res = {name: float(generator.uniform(0, 2000)) for name in names}

    path_slack = np.zeros((len(paths), scenes))
    rows = []
    for scene in range(scenes):
        arrival = incidence @ delays[:, scene]
        for endpoint in range(endpoints):
            mine = owner == endpoint
            required = arrival[mine].max() + (margins[endpoint] + generator.uniform(0, 5)) * PS
            path_slack[mine, scene] = required - arrival[mine]
        net_slack = {}
        for net, name in enumerate(names):
            through = incidence[:, net] > 0
            net_slack[name] = path_slack[through, scene].min() if through.any() else math.inf
        ends = {}
        for endpoint, place in enumerate(places):
            hold = -1 * PS if generator.random() < 0.05 else 30 * PS
            ends[f"e{endpoint}/D"] = (names[place], path_slack[owner == endpoint, scene].min(), hold)
        drive = {name: drives[index, scene] for index, name in enumerate(names)}
        rows.append(scene_rows(net_slack, [(names[a], names[b]) for a, b in arcs], ends, drive))
    context = assemble([f"s{scene}" for scene in range(scenes)], rows, wire_res=wire_res)
    assert context.nets == names and context.endpoints == [f"e{index}/D" for index in range(endpoints)]
    return context, incidence, path_slack, owner


def charged_delays(guard, caps):
    delay = np.zeros((len(guard.context.nets), len(guard.context.scenes)))
    for net, cap in caps.items():
        delay[net] = guard.net_delay(net, cap)
    return delay


def path_violations(guard, caps, incidence, path_slack):
    """Charged paths whose start slack less their charged delay falls below max(scene WNS, 0) plus the guard.

    A path with nothing charged is left out: one that starts below the floor (a failing endpoint, or one inside the
    guard band) has no budget to keep."""
    charged = incidence @ charged_delays(guard, caps)
    floor = np.maximum(guard.context.scene_setup_wns, 0.0) + guard.guard_s
    rows, scenes = np.nonzero((charged > 0) & (path_slack - charged < floor[None, :] - 1e-18))
    return [(int(row), int(scene), (path_slack - charged)[row, scene] / PS, floor[scene] / PS)
            for row, scene in zip(rows, scenes)]


def uncovered(guard, caps, incidence, owner):
    """Endpoints whose setup charge is below the charged delay of one of their paths."""
    charged = incidence @ charged_delays(guard, caps)
    charge = guard.setup_charge[owner]
    return np.flatnonzero(np.any(charged > charge * (1 + 1e-9) + 1e-21, axis=1))


def offer(generator, guard, number, caps):
    count = len(guard.context.nets)
    nets = generator.choice(count, size=int(generator.integers(1, 3)), replace=False)
    item = candidate(number, *[(int(net), float(generator.uniform(0.01, 1)) * FF) for net in nets])
    if not guard.allows(item):
        return None
    for net, cap in item_caps(item).items():
        caps[net] = caps.get(net, 0.0) + cap
    return item


def item_caps(item):
    found = {}
    for net, _, _, _, cap in item.couplings:
        found[int(net)] = found.get(int(net), 0.0) + cap
    return found


def drop(caps, item):
    for net, cap in item_caps(item).items():
        caps[net] -= cap


def soundness_trials(seed, every, releases, trials=40, offers=150, check_cover=True):
    generator = np.random.default_rng(seed)
    violations, taken, lowered, raised = [], 0, 0, 0
    for trial in range(trials):
        context, incidence, path_slack, owner = consistent_case(generator, low_ps=-10.0 if trial % 2 else 3.0)
        guard = new_guard(context)
        caps, kept = {}, []
        for number in range(offers):
            item = offer(generator, guard, number, caps)
            if item is not None:
                kept.append(item)
                taken += 1
            if releases and kept and generator.random() < 0.15:
                released = kept.pop(int(generator.integers(len(kept))))
                guard.release(released)
                drop(caps, released)
            if (number + 1) % every == 0:
                before = guard.setup_charge.copy()
                guard.rebase()
                lowered += int(np.count_nonzero(guard.setup_charge < before - 0.1 * PS))
                raised += int(np.count_nonzero(guard.setup_charge > before * (1 + 1e-9) + 1e-21))
            violations += [(trial, number) + found for found in path_violations(guard, caps, incidence, path_slack)]
            if check_cover:
                assert not len(uncovered(guard, caps, incidence, owner)), (trial, number)
    return violations, taken, lowered, raised


@pytest.mark.parametrize("every,releases", [(1, False), (4, False), (4, True), (9, True)])
def test_random_graphs_keep_every_charged_path_above_the_floor(every, releases):
    violations, taken, lowered, raised = soundness_trials(seed=23, every=every, releases=releases)
    assert taken > 500
    # the rebase is in use: it takes back charge counted on parallel branches
    assert lowered >= 50
    assert raised == 0
    assert violations == []


def test_path_check_catches_a_rebase_below_the_longest_path(monkeypatch):
    longest = PathGraph.longest
    monkeypatch.setattr(PathGraph, "longest", lambda self, weights: 0.5 * longest(self, weights))
    violations, _, _, _ = soundness_trials(seed=23, every=4, releases=False, check_cover=False)
    assert violations


# release around a rebase

def probes(context):
    """A ladder of charges on every net, off the round figures of the diamond's budgets and charges."""
    found = []
    for net in range(len(context.nets)):
        for delay in (0.07, 0.7, 1.3, 2.3, 5.3, 11.3, 23.3, 47.3):
            found.append(candidate(1000 + len(found), (net, farads(delay * PS))))
    return found


def assert_same_guard(guard, other):
    assert np.array_equal(guard.setup_relief, other.setup_relief)
    assert set(guard.taken) == set(other.taken)

    # charges are sums of floats taken in another order, so they agree to rounding rather than bit for bit
    assert guard.setup_charge == pytest.approx(other.setup_charge, rel=0, abs=1e-24)
    assert guard.hold_charge == pytest.approx(other.hold_charge, rel=0, abs=1e-24)
    assert guard.added_cap == pytest.approx(other.added_cap, rel=0, abs=1e-27)
    assert [guard.reason(item) for item in probes(guard.context)] == \
           [other.reason(item) for item in probes(other.context)]


def rebased_fresh(context, kept):
    fresh = new_guard(context)
    for item in kept:
        fresh.take(item)
    fresh.rebase()
    return fresh


def diamond_after_a_rebase():
    context = diamond()
    first, second, third, fourth = diamond_candidates(context)
    guard = new_guard(context)
    assert guard.allows(first) and guard.allows(second)
    guard.rebase()
    settled = copy_guard(guard)
    assert guard.allows(third) and guard.allows(fourth)
    return context, guard, settled, (first, second, third, fourth)


def copy_guard(guard):
    twin = new_guard(guard.context)
    twin.setup_charge = guard.setup_charge.copy()
    twin.hold_charge = guard.hold_charge.copy()
    twin.added_cap = guard.added_cap.copy()
    twin.setup_relief = guard.setup_relief.copy()
    twin.taken = dict(guard.taken)
    return twin


@pytest.mark.parametrize("index,charge", [(0, (3.8, 3.8)), (1, (3.3, 6.3))])
def test_release_of_a_rebased_candidate_equals_a_fresh_rebased_guard(index, charge):
    context, guard, _, taken = diamond_after_a_rebase()
    guard.release(taken[index])
    assert guard.setup_charge[context.endpoints.index("capture/D")] == picoseconds(*charge)
    left = [item for position, item in enumerate(taken) if position != index]
    assert_same_guard(guard, rebased_fresh(context, left))


def test_release_after_the_rebase_in_reverse_order_restores_the_settled_charges():
    context, guard, settled, (_, _, third, fourth) = diamond_after_a_rebase()
    endpoint = context.endpoints.index("capture/D")
    assert guard.setup_charge[endpoint] == picoseconds(3.8, 6.3)
    guard.release(fourth)
    guard.release(third)
    assert guard.setup_charge[endpoint] == picoseconds(2.0, 4.5)
    assert_same_guard(guard, settled)


def random_release_case(generator):
    """A random guard with candidates taken before and after one rebase, and those two lists."""
    context, _, _, _ = consistent_case(generator, low_ps=3.0)
    guard = new_guard(context)
    caps = {}
    early = [item for number in range(40) if (item := offer(generator, guard, number, caps)) is not None]
    guard.rebase()
    settled = copy_guard(guard)
    late = [item for number in range(40, 80) if (item := offer(generator, guard, number, caps)) is not None]
    return context, guard, settled, early, late


def test_random_release_before_and_after_a_rebase():
    generator = np.random.default_rng(5)
    checked = {"early": 0, "late": 0}
    for trial in range(30):
        context, guard, settled, early, late = random_release_case(generator)
        if not early or not late:
            continue

        # every late candidate undone in reverse order
        for item in reversed(late):
            guard.release(item)
        assert_same_guard(guard, settled)
        checked["late"] += 1

        # then a rebased one, and the late ones taken again on top
        for item in late:
            guard.take(item)
        gone = early[int(generator.integers(len(early)))]
        guard.release(gone)
        assert_same_guard(guard, rebased_fresh(context, [item for item in early + late if item is not gone]))
        checked["early"] += 1
    assert checked["early"] >= 20 and checked["late"] >= 20


# contexts saved before arcs were kept

def test_context_without_arcs_keeps_cone_sums(tmp_path):
    context = diamond()
    arrays = {key: value for key, value in context.arrays.items() if key not in ("arc_from", "arc_to")}
    TimingContext(context.scenes, context.nets, context.endpoints, arrays).save(tmp_path)
    old = TimingContext.load(tmp_path)
    assert "arc_from" not in old.arrays and "arc_to" not in old.arrays

    first, second, third, _ = diamond_candidates(old)
    endpoint = old.endpoints.index("capture/D")
    guard = new_guard(old)
    assert guard.allows(first) and guard.allows(second)
    before = guard.setup_charge.copy()
    guard.rebase()
    assert np.array_equal(guard.setup_charge, before)
    assert guard.setup_charge[endpoint] == picoseconds(3.5, 6.5)
    assert not guard.allows(third)

    # a release on the old context is a plain subtraction
    guard.release(first)
    assert guard.setup_charge[endpoint] == picoseconds(2.0, 2.0)
    assert guard.allows(third)
