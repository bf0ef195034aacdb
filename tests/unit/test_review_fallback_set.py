import pytest

from jessamine import critical
from jessamine.timing import assemble

PS = 1e-12
SCENES = ["func/slow", "func/fast", "test/slow", "test/fast"]
CLOCK = critical.Clock("clk", 500 * PS, ports=["clk"])

# Each data net ends at its own register, captured by clk, with the register's slack equal to the net's. Setup
# slacks are in ps for func/slow, func/fast, test/slow, test/fast; a tenth of the 500 ps period is 50 ps. Hold
# WNS is 10 ps in func/fast and 30 ps in the other scenes (set by the register of hold_wns).
SETUP = {
    "setup_near": (40, 45, 300, 300),
    "setup_edge_in": (49, 200, 300, 300),
    "setup_edge_out": (51, 200, 300, 300),
    "setup_fast_only": (200, 20, 300, 300),
    "setup_test_mode": (300, 300, 45, 300),
    "hold_near": (300, 300, 300, 300),
    "hold_far": (300, 300, 300, 300),
    "hold_slow_scene": (300, 300, 300, 300),
    "hold_wns": (300, 300, 300, 300),
    "calm": (300, 300, 300, 300),
}
HOLD = {
    "hold_near": (100, 14, 100, 100),
    "hold_far": (100, 16, 100, 100),
    "hold_slow_scene": (34, 100, 100, 100),
    "hold_wns": (30, 10, 30, 30),
}
SETUP_CRITICAL = {"setup_near", "setup_edge_in", "setup_test_mode"}
HOLD_CRITICAL = {"hold_near", "hold_slow_scene", "hold_wns"}
NETS = ["clk", *SETUP]


def hold_of(net):
    return HOLD.get(net, (100, 100, 100, 100))


def context():
    tables = []
    for column in range(len(SCENES)):
        rows = [["net", "clk", "inf", "inf", "500", "1"], ["clock", "clk"]]
        for number, net in enumerate(SETUP):
            setup, hold = SETUP[net][column] * PS, hold_of(net)[column] * PS
            pin = f"r{number}/D"
            rows += [["net", net, repr(setup), repr(hold), "1000", "0"], ["check", "clk", pin],
                     ["end", "setup", pin, repr(setup), net], ["end", "hold", pin, repr(hold), net]]
        rows += [["figure", "setup", repr(min(SETUP[net][column] for net in SETUP) * PS), "0.0"],
                 ["figure", "hold", repr(min(hold_of(net)[column] for net in SETUP) * PS), "0.0"], ["done"]]
        tables.append(rows)
    return assemble(SCENES, tables, nets=NETS)


def names(ids):
    return {NETS[index] for index in ids}


@pytest.fixture(scope="module")
def found():
    return critical.critical_nets(context(), set(range(1, len(NETS))), [CLOCK])


def test_slow_corner_setup_under_a_tenth_of_the_period_is_critical(found):
    assert names(found.setup) == SETUP_CRITICAL


def test_hold_within_five_ps_of_the_scene_hold_wns_is_critical(found):
    assert [value / PS for value in context().scene_hold_wns] == pytest.approx([30, 10, 30, 30])
    assert names(found.hold) == HOLD_CRITICAL


def test_fast_corner_setup_alone_is_not_critical(found):
    assert "setup_fast_only" not in names(found.setup | found.hold)


def test_other_nets_are_not_critical(found):
    assert not names(found.setup | found.hold) & {"setup_edge_out", "hold_far", "calm"}


def test_period_of_the_capturing_clock_sets_the_setup_share():
    # the same 40 ps of slack is under a tenth of 500 ps and not of 300 ps
    tables = []
    for _ in SCENES:
        rows = [["net", "clk", "inf", "inf", "500", "1"], ["net", "clk_fast", "inf", "inf", "500", "1"],
                ["clock", "clk"], ["clock", "clk_fast"]]
        for pin, net, clock in (("r0/D", "slow_path", "clk"), ("r1/D", "fast_path", "clk_fast")):
            rows += [["net", net, repr(40 * PS), repr(100 * PS), "1000", "0"], ["check", clock, pin],
                     ["end", "setup", pin, repr(40 * PS), net], ["end", "hold", pin, repr(100 * PS), net]]
        rows += [["figure", "setup", repr(40 * PS), "0.0"], ["figure", "hold", repr(100 * PS), "0.0"], ["done"]]
        tables.append(rows)
    nets = ["clk", "clk_fast", "slow_path", "fast_path"]
    found = critical.critical_nets(assemble(SCENES, tables, nets=nets), {2, 3},
                                   [CLOCK, critical.Clock("clk_fast", 300 * PS, ports=["clk_fast"])])
    assert {nets[index] for index in found.setup} == {"slow_path"}
