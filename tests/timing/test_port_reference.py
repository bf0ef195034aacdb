import json

import numpy as np
import pytest

from jessamine.timing import TimingContext, TimingError, TimingGuard, TreeReach, assemble
from hand_contexts import FF, PS, candidate, crossing, parallel

GUARD_PS = 2.0
DERATE = 0.05
SCENES = ["func/slow", "func/fast"]
OHMS = [800.0, 500.0]


def delay(ohms, farads):
    return np.asarray(ohms, float) * farads * (1 + DERATE)


# The port clock's tree has a root and two leaves. Leaf ref_leaf clocks the register that the port delays name as
# their reference pin, leaf other_leaf clocks reg_in (which captures the input in_valid) and reg_out (which drives
# the output out_valid). core_clk is a second clock with one leaf. reg_worst/D sets the WNS of both checks unless
# in_setup goes below it. Slacks are in ps, one a scene.
def port_context(in_setup=(40.0, 30.0), later=(0.0, 0.0), earlier=(0.0, 0.0), reference=True):
    tree, core = ((50.0, 50.0), (15.0, 15.0)), ((30.0, 30.0), (25.0, 25.0))
    nets = {"port_clk": tree, "ref_leaf": tree, "other_leaf": tree, "core_clk": core, "core_leaf": core,
            "in_valid": (in_setup, (20.0, 20.0)), "d_in": (in_setup, (20.0, 20.0)),
            "q_out": ((60.0, 60.0), (15.0, 15.0)), "out_valid": ((60.0, 60.0), (15.0, 15.0)), "q_core": core,
            "q_worst": ((8.0, 8.0), (2.0, 2.0))}
    clocks = ("port_clk", "ref_leaf", "other_leaf", "core_clk", "core_leaf")
    arcs = [("port_clk", "ref_leaf"), ("port_clk", "other_leaf"), ("core_clk", "core_leaf"), ("in_valid", "d_in"),
            ("other_leaf", "q_out"), ("q_out", "out_valid"), ("core_leaf", "q_core")]
    checks = [("other_leaf", "reg_in/D"), ("core_leaf", "reg_core/D")]
    ends = {"reg_in/D": ("d_in", in_setup, (20.0, 20.0)), "out_valid": ("out_valid", (60.0, 60.0), (15.0, 15.0)),
            "reg_core/D": ("q_core", (30.0, 30.0), (25.0, 25.0)), "reg_worst/D": ("q_worst", (8.0, 8.0), (2.0, 2.0))}
    tables = []
    for column in range(len(SCENES)):
        rows = [["net", name, repr(setup[column] * PS), repr(hold[column] * PS), repr(OHMS[column]),
                 "1" if name in clocks else "0"] for name, (setup, hold) in nets.items()]
        rows += [["arc", source, sink] for source, sink in arcs]
        rows += [["check", clock, pin] for clock, pin in checks]
        rows += [["clock", name] for name in clocks]
        for pin, (net, setup, hold) in ends.items():
            rows.append(["end", "setup", pin, repr(setup[column] * PS), net])
            rows.append(["end", "hold", pin, repr(hold[column] * PS), net])
        for check, index in (("setup", 1), ("hold", 2)):
            rows.append(["figure", check, repr(min(end[index][column] for end in ends.values()) * PS), "0.0"])
        if reference:
            rows += [["reference", "input", "port_clk", "in_valid", "in_valid"],
                     ["reference", "output", "port_clk", "out_valid", "out_valid"],
                     ["shift", "port_clk", repr(later[column] * PS), repr(earlier[column] * PS)]]
            rows += [["tree", "port_clk", name] for name in ("port_clk", "ref_leaf", "other_leaf")]
        rows.append(["done"])
        tables.append(rows)
    return assemble(SCENES, tables)


def exactly(value):
    return pytest.approx(value, rel=1e-9, abs=0)


def guard_of(context):
    return TimingGuard(context, GUARD_PS, DERATE)


def names(context, endpoints):
    return sorted(context.endpoints[index] for index in endpoints)


def row(charge_endpoints, charge_delay, context, pin):
    return charge_delay[list(charge_endpoints).index(context.endpoints.index(pin))]


# the context as read from the timer

def test_context_holds_the_reference_tree_and_its_ports():
    context = port_context(later=(3.0, 4.0), earlier=(1.0, 2.0))
    assert context.references == ["port_clk"]
    assert sorted(context.nets[net] for net in context.reference(0, "tree")) == ["other_leaf", "port_clk", "ref_leaf"]
    assert names(context, context.reference(0, "input")) == ["reg_in/D"]
    assert names(context, context.reference(0, "output")) == ["out_valid"]
    assert context.reference_later[0] / PS == pytest.approx([3.0, 4.0])
    assert context.reference_earlier[0] / PS == pytest.approx([1.0, 2.0])


# charges

def test_clock_net_on_the_reference_path_charges_input_setup_and_output_hold():
    context = port_context()
    guard = guard_of(context)
    item = candidate(1, crossing(context.nets.index("ref_leaf")))
    charge = guard.charge(item)
    expected = delay(OHMS, 0.01 * FF)

    assert names(context, charge.setup_endpoints) == ["reg_in/D"]
    assert row(charge.setup_endpoints, charge.setup_delay, context, "reg_in/D") == exactly(expected)
    assert names(context, charge.hold_endpoints) == ["out_valid"]
    assert row(charge.hold_endpoints, charge.hold_delay, context, "out_valid") == exactly(expected)

    # the tree's own slack lends the port path nothing
    assert np.all(np.isneginf(charge.setup_relief))
    assert guard.allows(item)
    assert guard.setup_charge[context.endpoints.index("reg_in/D")] == exactly(expected)
    assert guard.hold_charge[context.endpoints.index("out_valid")] == exactly(expected)


def test_clock_net_elsewhere_in_the_tree_charges_the_ports_as_well():
    context = port_context()
    guard = guard_of(context)
    charge = guard.charge(candidate(1, crossing(context.nets.index("other_leaf"))))

    # other_leaf launches out_valid and captures reg_in/D, and the reference may move with it
    assert names(context, charge.setup_endpoints) == ["out_valid", "reg_in/D"]
    assert names(context, charge.hold_endpoints) == ["out_valid", "reg_in/D"]
    expected = delay(OHMS, 0.01 * FF)
    for pin in ("out_valid", "reg_in/D"):
        assert row(charge.setup_endpoints, charge.setup_delay, context, pin) == exactly(expected)
        assert row(charge.hold_endpoints, charge.hold_delay, context, pin) == exactly(expected)


def test_clock_net_of_another_clock_charges_no_port():
    context = port_context()
    guard = guard_of(context)
    charge = guard.charge(candidate(1, crossing(context.nets.index("core_leaf"))))
    assert names(context, charge.setup_endpoints) == ["reg_core/D"]
    assert names(context, charge.hold_endpoints) == ["reg_core/D"]


def test_context_without_references_charges_the_tree_as_before():
    context = port_context(reference=False)
    assert context.references == []
    charge = guard_of(context).charge(candidate(1, crossing(context.nets.index("ref_leaf"))))
    assert len(charge.setup_endpoints) == 0 and len(charge.hold_endpoints) == 0


# budgets

def test_wns_input_endpoint_refuses_any_load_on_its_reference_tree():
    # reg_in/D at 5 ps sets the fast scene's setup WNS, so its budget there is zero
    context = port_context(in_setup=(40.0, 5.0))
    guard = guard_of(context)
    for net in ("port_clk", "ref_leaf", "other_leaf"):
        item = candidate(net, crossing(context.nets.index(net), 0.0001))
        assert guard.reason(item) == "slack-budget", net
        assert not guard.allows(item)
    assert np.all(guard.setup_charge == 0) and np.all(guard.hold_charge == 0)
    assert guard.culprit(candidate(9, crossing(context.nets.index("ref_leaf")))) == "ref_leaf"

    # the other clock's tree is free
    assert guard.allows(candidate(2, crossing(context.nets.index("core_leaf"))))


def test_load_on_a_loaded_tree_gets_no_relief_from_the_tree_slack():
    # reg_in/D keeps 0.5 ps of fast-scene budget, while the tree nets' own slack would lend it 40 ps
    context = port_context(in_setup=(40.0, 10.5))
    guard = guard_of(context)
    assert guard.allows(candidate("first", crossing(context.nets.index("ref_leaf"), 0.0001)))
    second = candidate("second", parallel(context.nets.index("other_leaf"), 1 * PS / (OHMS[1] * (1 + DERATE))))
    assert guard.reason(second) == "slack-budget"


def test_move_of_the_reference_is_kept_in_reserve_while_its_tree_carries_load():
    # reg_in/D keeps 8 ps of fast-scene budget (18 - 8 - 2), and the reference may move 6 ps later
    context = port_context(in_setup=(40.0, 18.0), later=(6.0, 6.0), earlier=(1.0, 1.0))
    guard = guard_of(context)
    tree = candidate("tree", crossing(context.nets.index("ref_leaf")))
    data = candidate("data", parallel(context.nets.index("d_in"), 3 * PS / (OHMS[1] * (1 + DERATE))))

    # 3 ps of data delay fits the budget alone, not beside the reserve
    assert guard.allows(tree)
    assert guard.loaded.tolist() == [True]
    assert guard.reason(data) == "slack-budget"

    # with the tree's load released the reserve goes too
    guard.release(tree)
    assert guard.loaded.tolist() == [False]
    assert np.all(guard.setup_reserve == 0)
    assert guard.allows(data)

    # and the first load on the tree must now leave the reserve free
    assert guard.reason(tree) == "slack-budget"


def test_reserve_larger_than_the_budget_bars_the_tree():
    context = port_context(in_setup=(40.0, 18.0), later=(9.0, 9.0))
    guard = guard_of(context)
    assert guard.reason(candidate(1, crossing(context.nets.index("other_leaf"), 0.0001))) == "slack-budget"


def test_earlier_move_is_kept_at_input_hold_and_output_setup():
    # reg_in/D keeps 16 ps of hold budget (20 - 2 - 2) and out_valid 50 ps of setup budget
    context = port_context(earlier=(0.0, 17.0))
    guard = guard_of(context)
    assert guard.reason(candidate(1, crossing(context.nets.index("port_clk")))) == "slack-budget"
    guard = guard_of(port_context(earlier=(0.0, 10.0)))
    assert guard.allows(candidate(1, crossing(guard.context.nets.index("port_clk"))))
    inputs = guard.context.endpoints.index("reg_in/D")
    outputs = guard.context.endpoints.index("out_valid")
    assert guard.hold_reserve[inputs] / PS == pytest.approx([0.0, 10.0])
    assert guard.setup_reserve[outputs] / PS == pytest.approx([0.0, 10.0])


def test_rebase_keeps_the_tree_charge_on_port_paths():
    context = port_context(in_setup=(60.0, 60.0))
    guard = guard_of(context)
    item = candidate(1, crossing(context.nets.index("ref_leaf"), 0.5))
    assert guard.allows(item)
    before = guard.setup_charge[context.endpoints.index("reg_in/D")].copy()
    guard.rebase()
    assert guard.setup_charge[context.endpoints.index("reg_in/D")] == exactly(before)
    assert np.all(before > 0)


def test_measured_caps_keep_the_tree_loaded():
    context = port_context(in_setup=(40.0, 18.0), later=(1.0, 1.0))
    guard = guard_of(context)
    assert guard.allows(candidate(1, crossing(context.nets.index("ref_leaf"))))
    guard.measured({context.nets.index("ref_leaf"): 0.02 * FF})
    assert guard.loaded.tolist() == [True]
    guard.measured({context.nets.index("ref_leaf"): 0.0})
    assert guard.loaded.tolist() == [False]


# saved contexts

def test_context_with_references_saves_and_loads(tmp_path):
    context = port_context(later=(3.0, 4.0))
    context.save(tmp_path)
    again = TimingContext.load(tmp_path)
    assert again.references == ["port_clk"]
    for key, value in context.arrays.items():
        assert np.array_equal(again.arrays[key], value), key


def test_context_saved_before_references_fails_clearly(tmp_path):
    context = port_context()
    context.save(tmp_path)
    names_file = tmp_path / "timing.json"
    stored = json.loads(names_file.read_text())
    del stored["references"]
    names_file.write_text(json.dumps(stored))
    arrays = {key: value for key, value in context.arrays.items() if not key.startswith("reference_")}
    np.savez(tmp_path / "timing.npz", **arrays)
    with pytest.raises(TimingError, match="build the context again"):
        TimingContext.load(tmp_path)


def test_context_with_part_of_the_reference_arrays_is_refused():
    context = port_context()
    arrays = dict(context.arrays)
    del arrays["reference_later"]
    with pytest.raises(TimingError, match="reference_later"):
        TimingContext(context.scenes, context.nets, context.endpoints, arrays, context.references).validate()


# couplings beyond the table

def reach_of(context):
    # one wire of each tree net, 10 um long on one row, 2 um apart; the core clock's leaf beside them
    names = ["port_clk", "ref_leaf", "other_leaf", "core_leaf"]
    boxes = np.array([[0, 2000 * row, 10000, 2000 * row + 24] for row in range(len(names))], np.int64)
    owners = np.array([context.nets.index(name) for name in names], np.int64)
    trees = {context.nets.index(name) for name in ("port_clk", "ref_leaf", "other_leaf")}
    return TreeReach(boxes, owners, trees, reach=1000, farads=0.03 * FF)


def strap(number, box):
    item = candidate(number)
    item.metal = [("M5", box)]
    return item


def test_a_strap_within_reach_of_a_tree_wire_is_charged_to_the_reference_though_its_table_is_empty():
    # reg_in/D sets the fast scene's setup WNS; the strap runs two layers above ref_leaf with no row of its own table
    context = port_context(in_setup=(40.0, 5.0))
    guard = guard_of(context)
    over = strap(1, (4000, 1500, 4024, 2600))
    assert guard.allows(strap(0, (4000, 1500, 4024, 2600)))
    guard = guard_of(context)
    guard.near = reach_of(context)
    assert guard.couplings(over) == {context.nets.index("ref_leaf"): 0.03 * FF}
    assert guard.reason(over) == "slack-budget"


def test_a_strap_out_of_reach_of_every_tree_wire_takes_no_tree_charge():
    context = port_context(in_setup=(40.0, 5.0))
    guard = guard_of(context)
    guard.near = reach_of(context)
    far = strap(2, (20000, 0, 20024, 6000))
    beside_core = strap(3, (4000, 6500, 4024, 7000))
    assert guard.couplings(far) == {}
    assert guard.couplings(beside_core) == {}
    assert guard.allows(far) and guard.allows(beside_core)
