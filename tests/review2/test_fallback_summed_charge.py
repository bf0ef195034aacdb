import random
import threading
from pathlib import Path
from types import SimpleNamespace

import numpy as np
import pytest

from jessamine import critical, verify
from jessamine.timing import assemble
from jessamine.verify import SceneTiming

PS = 1e-12
SCENES = ["func/slow", "func/fast"]
DERATE = 0.05
GUARD_PS = 0.0
SHARE = 0.25
# extraction reads this much more than the guard's estimate
MEASURED = 1.33

# clk1 launches the register that drives a, a fans out to b and c, b ends at E1 and c at E2, d at E3, and w at W,
# which sets both WNS. clk1 captures E1, clk2 captures E2 and E3, and clkw captures W. No group lies beside w or
# clkw.
NETS = ["clk1", "clk2", "a", "b", "c", "d", "w", "clkw"]
CLOCKS = {"clk1", "clk2", "clkw"}
ARCS = [("clk1", "a"), ("a", "b"), ("a", "c")]
ENDS = {"E1": "b", "E2": "c", "E3": "d", "W": "w"}
CAPTURES = {"E1": "clk1", "E2": "clk2", "E3": "clk2", "W": "clkw"}
# (setup, hold) slack of each endpoint in each scene, ps
SLACK = {"E1": [(14.0, 6.0), (18.0, 4.0)], "E2": [(13.0, 9.0), (16.0, 3.0)], "E3": [(12.0, 12.0), (13.0, 5.0)],
         "W": [(10.0, 2.0), (10.0, 2.0)]}
DRIVER_OHMS = {"clk1": 500.0, "clk2": 500.0, "a": 1000.0, "b": 2000.0, "c": 1500.0, "d": 1000.0, "w": 1000.0,
               "clkw": 500.0}


def downstream(net):
    found, frontier = {net}, [net]
    while frontier:
        current = frontier.pop()
        for source, target in ARCS:
            if source == current and target not in found:
                found.add(target)
                frontier.append(target)
    return found


def cones():
    """Endpoints charged for setup and for hold by delay on each net, from the table of the specification: a data
    net and a launch clock net charge setup at the endpoints downstream, a capture clock net charges hold at the
    endpoints that it captures."""
    setup, hold = {}, {}
    for net in NETS:
        reached = downstream(net)
        setup[net] = {endpoint for endpoint, data in ENDS.items() if data in reached}
        hold[net] = {endpoint for endpoint, clock in CAPTURES.items() if clock in reached}
    return setup, hold


def context():
    tables = []
    setup_cone, _ = cones()
    for column, _ in enumerate(SCENES):
        rows = []
        for net in NETS:
            # a net's setup slack is that of its worst path, so it gives no relief beyond its endpoints' budgets
            reached = setup_cone[net]
            slack = min((SLACK[endpoint][column][0] for endpoint in reached), default=float("inf"))
            rows.append(["net", net, repr(slack * PS), "inf", repr(DRIVER_OHMS[net]), "1" if net in CLOCKS else "0"])
        rows += [["arc", source, target] for source, target in ARCS]
        rows += [["check", clock, endpoint] for endpoint, clock in CAPTURES.items()]
        for endpoint, data in ENDS.items():
            setup, hold = SLACK[endpoint][column]
            rows += [["end", "setup", endpoint, repr(setup * PS), data], ["end", "hold", endpoint, repr(hold * PS), data]]
        rows += [["figure", "setup", repr(min(SLACK[e][column][0] for e in SLACK) * PS), "0.0"],
                 ["figure", "hold", repr(min(SLACK[e][column][1] for e in SLACK) * PS), "0.0"], ["done"]]
        tables.append(rows)
    return assemble(SCENES, tables, nets=NETS)


def budgets():
    """Setup and hold budget of each endpoint in each scene, ps: slack less max(WNS, 0) less the guard band."""
    found = {}
    for column, _ in enumerate(SCENES):
        setup_wns = min(SLACK[e][column][0] for e in SLACK)
        hold_wns = min(SLACK[e][column][1] for e in SLACK)
        for endpoint in SLACK:
            setup, hold = SLACK[endpoint][column]
            found[(endpoint, "setup", column)] = max(setup - max(setup_wns, 0) - GUARD_PS, 0.0)
            found[(endpoint, "hold", column)] = max(hold - max(hold_wns, 0) - GUARD_PS, 0.0)
    return found


def farads(net, picoseconds):
    """Coupling whose estimated delay on the net is the given figure."""
    return picoseconds * PS / (DRIVER_OHMS[net] * (1 + DERATE))


def group(number, couplings, joins=()):
    """couplings are (net, estimated delay in ps)."""
    return SimpleNamespace(id=number, joins=tuple(joins), estimate=dict(couplings),
                           couplings=[(NETS.index(net), 1000, 24, "parallel", farads(net, delay))
                                      for net, delay in couplings])


def charges(groups):
    """Summed estimated delay of the groups at each (endpoint, check, scene), ps."""
    setup_cone, hold_cone = cones()
    found = {}
    for item in groups:
        for net, delay in item.estimate.items():
            for column, _ in enumerate(SCENES):
                for endpoint in setup_cone[net]:
                    found[(endpoint, "setup", column)] = found.get((endpoint, "setup", column), 0.0) + delay
                for endpoint in hold_cone[net]:
                    found[(endpoint, "hold", column)] = found.get((endpoint, "hold", column), 0.0) + delay
    return found


def within(groups, share=SHARE):
    budget = budgets()
    return all(charge <= share * budget[key] + 1e-9 for key, charge in charges(groups).items())


def landings(item, by_id, present=()):
    """The group and every group whose metal it lands on, transitively, leaving out those present."""
    found, frontier = {}, [item]
    while frontier:
        current = frontier.pop()
        if current.id in found or current.id in present:
            continue
        found[current.id] = current
        frontier += [by_id[number] for number in current.joins]
    return list(found.values())


def shared():
    return critical.SharedGuard(context(), GUARD_PS, DERATE)


def ids(groups):
    return sorted(item.id for item in groups)


# the review's case

FIVE = [group(number, [("b", 0.75)]) for number in range(1, 6)]
GAINS = {1: 5e-4, 2: 4e-4, 3: 3e-4, 4: 2e-4, 5: 1e-4}


def test_five_groups_of_0_75_ps_on_an_endpoint_with_4_ps_of_budget():
    assert budgets()[("E1", "setup", 0)] == pytest.approx(4.0)
    assert charges(FIVE)[("E1", "setup", 0)] == pytest.approx(3.75)
    # each group is under a quarter of the budget, all five at 1.33 times the estimate are not under the budget
    assert within(FIVE[:1]) and not within(FIVE)
    assert MEASURED * charges(FIVE)[("E1", "setup", 0)] > budgets()[("E1", "setup", 0)]

    found = critical.fallback_set(FIVE, shared(), GAINS)
    assert found.groups and within(found.groups)
    assert MEASURED * charges(found.groups)[("E1", "setup", 0)] <= budgets()[("E1", "setup", 0)]


# the rule over many drawn sets

def drawn_sets(count=150, seed=7):
    """Chosen groups drawn at random, each coupled to one to three nets with an estimate of 0.05 to 1.2 ps, some
    landing on the metal of a group drawn before them."""
    generator = random.Random(seed)
    sets = []
    for _ in range(count):
        groups = []
        for number in range(1, generator.randint(2, 9) + 1):
            nets = generator.sample(NETS[:-2], generator.randint(1, 3))
            joins = [generator.randint(1, number - 1)] if number > 1 and generator.random() < 0.3 else []
            groups.append(group(number, [(net, round(generator.uniform(0.05, 1.2), 3)) for net in nets], joins))
        gains = {item.id: generator.uniform(1e-5, 1e-3) for item in groups}
        sets.append((groups, gains))
    return sets


SETS = drawn_sets()


@pytest.mark.parametrize("number", range(len(SETS)))
def test_summed_charge_of_the_fallback_stays_within_a_quarter_of_every_budget(number):
    groups, gains = SETS[number]
    by_id = {item.id: item for item in groups}
    found = critical.fallback_set(groups, shared(), gains)
    taken = {item.id for item in found.groups}

    assert within(found.groups)
    assert all(set(item.joins) <= taken for item in found.groups)
    # extraction at 1.33 times the estimate keeps every endpoint inside its budget
    budget = budgets()
    assert all(MEASURED * charge <= budget[key] + 1e-9 for key, charge in charges(found.groups).items())

    # non-empty wherever one group fits with the metal it lands on, and no group left out would still fit
    fits_alone = [item for item in groups if within(landings(item, by_id))]
    assert bool(taken) == bool(fits_alone)
    for item in groups:
        if item.id not in taken:
            assert not within(found.groups + landings(item, by_id, taken)), item.id


def test_a_group_enters_with_the_chain_of_groups_that_it_lands_on():
    # 4 lands on 3, which lands on 2. 4 gains most for its charge, and 2 and 3 gain nothing of their own
    chosen = [group(1, [("b", 0.6)]), group(2, [("b", 0.2)]), group(3, [("b", 0.2)], joins=[2]),
              group(4, [("b", 0.1)], joins=[3])]
    found = critical.fallback_set(chosen, shared(), {1: 1e-4, 2: 0.0, 3: 0.0, 4: 5e-3})
    assert ids(found.groups) == [2, 3, 4]
    assert within(found.groups) and not within(chosen)


# verification where extraction reads a third above the estimate

class Extraction:
    """Timing stood in for: each group moves every endpoint that the guard charges by MEASURED times its estimate."""

    def __init__(self, monkeypatch, groups):
        self.by_id = {item.id: item for item in groups}
        self.written = {}
        self.timed = {}
        self.lock = threading.Lock()
        monkeypatch.setattr(verify, "time_database", self.time_database)

    def write_copy(self, groups, folder):
        Path(folder).mkdir(parents=True, exist_ok=True)
        database = Path(folder) / "edited.odb"
        self.written[str(database)] = [item.id for item in groups]
        return database

    def time_database(self, config, database, folder, thresholds=None):
        numbers = self.written[str(database)]
        with self.lock:
            self.timed[Path(folder).name] = numbers
        charge = charges([self.by_id[number] for number in numbers])
        found = {}
        for column, scene in enumerate(SCENES):
            slack = {check: {endpoint: (SLACK[endpoint][column][index] -
                                        MEASURED * charge.get((endpoint, check, column), 0.0)) * PS
                             for endpoint in SLACK}
                     for index, check in enumerate(("setup", "hold"))}
            figures = {f"{check}_wns": min(slack[check].values()) for check in slack}
            figures.update({f"{check}_tns": sum(min(value, 0.0) for value in slack[check].values()) for check in slack})
            start_wns = {check: min(SLACK[e][column][index] for e in SLACK) * PS
                         for index, check in enumerate(("setup", "hold"))}
            paths = {check: {endpoint: {"data": [ENDS[endpoint]], "launch": ["clk1"],
                                        "capture": [CAPTURES[endpoint]]}
                             for endpoint, value in slack[check].items() if value < start_wns[check]}
                     for check in slack}
            found[scene] = SceneTiming(scene, figures, slack, paths)
        return found


def start_timing():
    found = {}
    for column, scene in enumerate(SCENES):
        slack = {check: {endpoint: SLACK[endpoint][column][index] * PS for endpoint in SLACK}
                 for index, check in enumerate(("setup", "hold"))}
        figures = {f"{check}_wns": min(slack[check].values()) for check in slack}
        figures.update({f"{check}_tns": 0.0 for check in slack})
        found[scene] = SceneTiming(scene, figures, slack)
    return found


def no_extraction(*args, **kwargs):
    raise RuntimeError("no per-group extraction in this case")


def test_round_one_fails_and_the_fallback_drawn_by_summed_charge_passes_and_ships(monkeypatch, tmp_path):
    # the review's five groups on b, and groups on clk1 and clk2 that charge setup and hold at other endpoints
    chosen = FIVE + [group(6, [("clk2", 0.6)]), group(7, [("clk1", 0.4), ("c", 0.3)]), group(8, [("d", 1.2)], [6])]
    gains = GAINS | {6: 3e-4, 7: 2e-4, 8: 4e-4}
    fallback = critical.fallback_set(chosen, shared(), gains).groups
    assert fallback and within(fallback)

    bench = Extraction(monkeypatch, chosen)
    config = SimpleNamespace(rounds=1, guard_ps=GUARD_PS, derate=DERATE, jobs=2)
    outcome = verify.verify_and_back_out(config, context(), chosen, bench.write_copy, tmp_path, start=start_timing(),
                                         fallback=fallback, couplings=no_extraction)

    assert sorted(bench.timed["round1"]) == list(range(1, 9))
    assert outcome.rounds[0].name == "round1" and not outcome.rounds[0].passed
    assert sorted(bench.timed["fallback"]) == ids(fallback)
    assert outcome.shipped_from == "fallback" and ids(outcome.groups) == ids(fallback)
    assert not any(row["worse"] for row in outcome.rows)
