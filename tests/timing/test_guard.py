import math
from pathlib import Path
from types import SimpleNamespace

import numpy as np
import pytest

from jessamine import timing
from jessamine.timing import Spef, TimingContext, TimingError, TimingGuard, assemble, endpoint_budgets, reach

CASES = Path(__file__).resolve().parents[1] / "cases" / "timing"
PS = 1e-12
DRIVE = 1000.0


def scene_rows(nets, arcs, checks, ends, wns, drive=DRIVE, clocks=()):
    """Rows as timing_context.tcl writes them: ends is {pin: (net, setup slack, hold slack)}."""
    rows = [["net", net, "inf", "inf", str(drive), "1" if net in clocks else "0"] for net in nets]
    rows += [["arc", a, b] for a, b in arcs]
    rows += [["check", clock, pin] for clock, pin in checks]
    rows += [["clock", net] for net in clocks]
    for pin, (net, setup, hold) in ends.items():
        rows.append(["end", "setup", pin, repr(setup), net])
        rows.append(["end", "hold", pin, repr(hold), net])
    for check, index in (("setup", 1), ("hold", 2)):
        slacks = [entry[index] for entry in ends.values()]
        rows.append(["figure", check, repr(wns.get(check, min(slacks))), repr(sum(s for s in slacks if s < 0))])
    rows.append(["done"])
    return rows


def coupling(net, delay_s, derate=0.05, drive=DRIVE):
    return (net, 1000, 24, "parallel", delay_s / (drive * (1 + derate)))


def candidate(number, *couplings):
    return SimpleNamespace(id=number, couplings=list(couplings))


def chain_context(path_slack, wns_slack, stages=12):
    nets = [f"s{index}" for index in range(stages)] + ["other"]
    arcs = [(f"s{index}", f"s{index + 1}") for index in range(stages - 1)]
    ends = {"capture/D": (f"s{stages - 1}", path_slack, 50 * PS), "worst/D": ("other", wns_slack, 50 * PS)}
    return assemble(["func/slow"], [scene_rows(nets, arcs, [], ends, {})])


# endpoint budgets

def test_twelve_stage_path_endpoint_budget_rejects_what_per_net_budgets_pass():
    wns = 20 * PS
    context = chain_context(wns + 10 * PS, wns)
    guard = TimingGuard(context, guard_ps=2.0)
    candidates = [candidate(index, coupling(index, 1.5 * PS)) for index in range(12)]

    # a per-net budget (net slack less WNS less guard) passes every one of them
    per_net = (wns + 10 * PS) - wns - 2 * PS
    assert all(1.5 * PS <= per_net for _ in candidates)

    taken = [item for item in candidates if guard.allows(item)]
    endpoint = context.endpoints.index("capture/D")
    assert len(taken) == 5
    assert guard.setup_charge[endpoint, 0] <= guard.setup_budget[endpoint, 0] + 1e-18
    assert guard.setup_budget[endpoint, 0] == pytest.approx(8 * PS, abs=1e-18)
    assert guard.barred["slack-budget"] == 7
    assert (wns + 10 * PS) - guard.setup_charge[endpoint, 0] >= wns + 2 * PS - 1e-18


def test_endpoint_with_negative_start_slack_has_no_budget():
    context = chain_context(-10 * PS, -20 * PS)
    guard = TimingGuard(context, guard_ps=2.0)
    assert np.all(guard.setup_budget == 0)
    assert not guard.allows(candidate(1, coupling(3, 0.01 * PS)))


def test_negative_scene_keeps_tns_but_lets_positive_endpoints_spend_above_zero():
    nets = ["a", "b", "c"]
    ends = {"fail/D": ("a", -20 * PS, 30 * PS), "good/D": ("b", 5 * PS, 30 * PS), "free/D": ("c", 50 * PS, 30 * PS)}
    context = assemble(["func/slow"], [scene_rows(nets, [], [], ends, {})])
    setup, _ = endpoint_budgets(context, 2 * PS)
    budget = dict(zip(context.endpoints, setup[:, 0]))
    assert budget["fail/D"] == 0
    assert budget["good/D"] == pytest.approx(3 * PS, abs=1e-18)
    assert budget["free/D"] == pytest.approx(48 * PS, abs=1e-18)


def test_endpoint_failing_in_another_scene_has_no_budget_anywhere():
    nets = ["a"]
    slow = scene_rows(nets, [], [], {"x/D": ("a", 40 * PS, 30 * PS), "y/D": ("a", 10 * PS, 40 * PS)}, {})
    fast = scene_rows(nets, [], [], {"x/D": ("a", 40 * PS, -1 * PS), "y/D": ("a", 10 * PS, 40 * PS)}, {})
    context = assemble(["func/slow", "func/fast"], [slow, fast])
    setup, hold = endpoint_budgets(context, 2 * PS)
    row = context.endpoints.index("x/D")
    assert np.all(setup[row] == 0) and np.all(hold[row] == 0)
    assert np.all(setup[context.endpoints.index("y/D")] == 0)
    assert hold[context.endpoints.index("y/D"), 0] == pytest.approx(8 * PS, abs=1e-18)


def test_estimated_wns_and_tns_never_worsen():
    generator = np.random.default_rng(7)
    for trial in range(20):
        count = 40
        nets = [f"n{index}" for index in range(count)]
        arcs = [(f"n{a}", f"n{b}") for a in range(count) for b in range(a + 1, count) if generator.random() < 0.06]
        ends = {f"e{index}/D": (f"n{generator.integers(count)}", float(generator.normal(30, 40)) * PS,
                                float(generator.normal(30, 20)) * PS) for index in range(15)}
        scenes = [scene_rows(nets, arcs, [], ends, {}), scene_rows(nets, arcs, [], {
            pin: (net, setup + 15 * PS, hold - 5 * PS) for pin, (net, setup, hold) in ends.items()}, {})]
        context = assemble(["a/slow", "a/fast"], scenes)
        guard = TimingGuard(context, guard_ps=2.0)
        for number in range(200):
            guard.allows(candidate(number, coupling(int(generator.integers(count)), float(generator.uniform(0.1, 6)) * PS)))
        for slack, charge, wns, tns in ((context.endpoint_setup_slack, guard.setup_charge, context.scene_setup_wns,
                                         context.scene_setup_tns),
                                        (context.endpoint_hold_slack, guard.hold_charge, context.scene_hold_wns,
                                         context.scene_hold_tns)):
            after = slack - charge
            assert np.all(after.min(axis=0) >= wns - 1e-18)
            assert np.allclose(np.minimum(after, 0).sum(axis=0), tns, atol=1e-18)


# direction of the charge

def clocked_context():
    nets = ["clk", "q1", "d2", "q2", "d1"]
    arcs = [("clk", "q1"), ("q1", "d2"), ("clk", "q2"), ("q2", "d1")]
    checks = [("clk", "reg1/D"), ("clk", "reg2/D")]
    ends = {"reg1/D": ("d1", 30 * PS, 30 * PS), "reg2/D": ("d2", 30 * PS, 30 * PS)}
    return assemble(["func/slow"], [scene_rows(nets, arcs, checks, ends, {"setup": 0.0, "hold": 0.0},
                                               clocks=("clk",))])


def test_data_net_charges_setup_only():
    context = clocked_context()
    guard = TimingGuard(context, guard_ps=2.0)
    charge = guard.charge(candidate(1, coupling(context.nets.index("q1"), 1 * PS)))
    assert [context.endpoints[index] for index in charge.setup_endpoints] == ["reg2/D"]
    assert len(charge.hold_endpoints) == 0


def test_clock_net_charges_launch_to_setup_and_capture_to_hold():
    context = clocked_context()
    assert context.net_is_clock[context.nets.index("clk")]
    guard = TimingGuard(context, guard_ps=2.0)
    charge = guard.charge(candidate(1, coupling(context.nets.index("clk"), 1 * PS)))
    assert sorted(context.endpoints[index] for index in charge.setup_endpoints) == ["reg1/D", "reg2/D"]
    assert sorted(context.endpoints[index] for index in charge.hold_endpoints) == ["reg1/D", "reg2/D"]
    assert charge.hold_delay.max() == pytest.approx(1 * PS, abs=1e-18)


def test_hold_budget_bars_capture_clock_load():
    nets = ["clk", "q1", "d2"]
    arcs = [("clk", "q1"), ("q1", "d2")]
    ends = {"reg2/D": ("d2", 300 * PS, 4 * PS)}
    context = assemble(["func/fast"], [scene_rows(nets, arcs, [("clk", "reg2/D")], ends, {"setup": 100 * PS,
                                                                                            "hold": 0.0})])
    guard = TimingGuard(context, guard_ps=2.0)
    assert guard.allows(candidate(1, coupling(0, 1.5 * PS)))
    assert not guard.allows(candidate(2, coupling(0, 1.5 * PS)))
    assert guard.allows(candidate(3, coupling(1, 100 * PS)))


def test_release_returns_the_budget():
    context = chain_context(40 * PS, 20 * PS)
    guard = TimingGuard(context, guard_ps=2.0)
    first = candidate(1, coupling(0, 10 * PS))
    assert guard.allows(first)
    assert not guard.allows(candidate(2, coupling(1, 10 * PS)))
    guard.release(first)
    assert np.all(guard.setup_charge == 0)
    assert guard.allows(candidate(3, coupling(1, 10 * PS)))


def test_locked_net_and_protected_cap():
    context = clocked_context()
    guard = TimingGuard(context, guard_ps=2.0, protected_cap_ff=0.5)
    clock = context.nets.index("clk")
    assert guard.reason(candidate(1, (clock, 0, 0, "crossing", 0.3e-15))) is None
    guard.take(candidate(1, (clock, 0, 0, "crossing", 0.3e-15)))
    assert guard.reason(candidate(2, (clock, 0, 0, "crossing", 0.3e-15))) == "protected"
    guard.lock([context.nets.index("q2")])
    assert guard.reason(candidate(3, coupling(context.nets.index("q2"), 0.001 * PS))) == "slack-budget"


# incremental check

class FakeTimer:
    """Worse in func/slow once more than limit farads are annotated in all."""

    def __init__(self, limit):
        self.limit = limit
        self.start = {"func/slow": {"setup_wns": 10 * PS, "setup_tns": 0.0, "hold_wns": 5 * PS, "hold_tns": 0.0}}
        self.state = {}
        self.calls = 0

    def check(self, changes):
        self.calls += 1
        self.state.update(changes)
        total = sum(self.state.values())
        figures = dict(self.start["func/slow"])
        if total > self.limit:
            figures["setup_wns"] -= 1 * PS
        return {"func/slow": figures}


def test_confirm_keeps_the_longest_prefix_that_times_clean():
    nets = [f"n{index}" for index in range(10)]
    ends = {f"e{index}/D": (net, 500 * PS, 500 * PS) for index, net in enumerate(nets)}
    context = assemble(["func/slow"], [scene_rows(nets, [], [], ends, {"setup": 10 * PS, "hold": 5 * PS})])
    timer = FakeTimer(limit=3.5e-15)
    guard = TimingGuard(context, guard_ps=2.0, timer=timer)
    batch = [candidate(index, (index, 0, 0, "parallel", 1e-15)) for index in range(8)]
    assert all(guard.allows(item) for item in batch)
    kept = guard.confirm(batch)
    assert len(kept) == 3
    assert set(guard.taken) == {item.id for item in kept}
    assert sum(timer.state.values()) == pytest.approx(3e-15, abs=1e-21)


def test_confirm_without_a_timer_fails():
    context = chain_context(40 * PS, 20 * PS)
    guard = TimingGuard(context, guard_ps=2.0)
    with pytest.raises(TimingError):
        guard.confirm([])


def test_worse_figures_uses_the_tolerance():
    start = {"s": {"setup_wns": 1e-11, "setup_tns": 0.0}}
    assert timing.worse_figures(start, {"s": {"setup_wns": 1e-11 - 5e-15, "setup_tns": 0.0}}, 1e-14) == []
    assert timing.worse_figures(start, {"s": {"setup_wns": 1e-11 - 5e-14, "setup_tns": 0.0}}, 1e-14)


# fan-out cones

def test_reach_through_a_loop():
    # 0 -> 1 -> 2 -> 1 (loop), 2 -> 3; endpoint 0 on net 3, endpoint 1 on net 1, endpoint 2 on net 4 (isolated)
    pointer, members = reach(5, [0, 1, 2, 2], [1, 2, 1, 3], [3, 1, 4], [0, 1, 2], 3)
    cones = [sorted(members[pointer[net]:pointer[net + 1]].tolist()) for net in range(5)]
    assert cones == [[0, 1], [0, 1], [0, 1], [0], [2]]


def test_reach_matches_a_breadth_first_search():
    generator = np.random.default_rng(3)
    count, endpoints = 60, 25
    arcs = [(a, b) for a in range(count) for b in range(count) if a != b and generator.random() < 0.03]
    seeds = [(int(generator.integers(count)), index) for index in range(endpoints)]
    pointer, members = reach(count, [a for a, _ in arcs], [b for _, b in arcs], [n for n, _ in seeds],
                             [e for _, e in seeds], endpoints)
    children = {net: [b for a, b in arcs if a == net] for net in range(count)}
    for net in range(count):
        seen, stack = {net}, [net]
        while stack:
            for child in children[stack.pop()]:
                if child not in seen:
                    seen.add(child)
                    stack.append(child)
        expected = sorted(e for n, e in seeds if n in seen)
        assert sorted(members[pointer[net]:pointer[net + 1]].tolist()) == expected


# context files

def test_context_round_trip_and_validation(tmp_path):
    context = clocked_context()
    context.save(tmp_path)
    loaded = TimingContext.load(tmp_path)
    assert loaded.nets == context.nets and loaded.endpoints == context.endpoints
    assert np.array_equal(loaded.fanout_ptr, context.fanout_ptr)

    arrays = dict(context.arrays)
    arrays["net_driver_res"] = arrays["net_driver_res"][:-1]
    np.savez(tmp_path / "timing.npz", **arrays)
    with pytest.raises(TimingError, match="net_driver_res"):
        TimingContext.load(tmp_path)


def test_snapshot_net_ids_are_kept():
    nets = ["clk", "q1", "d2", "q2", "d1"]
    rows = scene_rows(nets, [("q1", "d2")], [], {"reg2/D": ("d2", 1 * PS, 1 * PS)}, {})
    snapshot = ["unused", "d2", "q1"]
    context = assemble(["func/slow"], [rows], nets=snapshot)
    assert context.nets == snapshot
    assert context.cone(2).tolist() == [0]
    assert context.cone(0).tolist() == []


def test_port_driven_nets_take_the_median_drive():
    rows = scene_rows(["a", "b", "c"], [], [], {"x/D": ("a", 1 * PS, 1 * PS)}, {})
    rows[0][4] = "-1"
    rows[1][4] = "2000"
    rows[2][4] = "4000"
    context = assemble(["func/slow"], [rows])
    assert context.net_driver_res[:, 0].tolist() == [3000.0, 2000.0, 4000.0]


def test_cut_off_scene_file_fails(tmp_path):
    path = tmp_path / "scene.tsv"
    path.write_text("net\ta\tinf\tinf\t1\t0\n")
    with pytest.raises(TimingError, match="cut off"):
        timing.read_rows(path)


# parasitics

def test_spef_names_resistance_and_patch():
    spef = Spef(CASES / "two_nets.spef")
    assert set(spef.blocks) == {"data[3]", "short"}
    assert spef.wire_res["data[3]"] == pytest.approx(60.5)
    assert spef.wire_res["short"] == pytest.approx(10.0)

    text = spef.patched("data\\[3\\]", 3e-15)
    lines = text.splitlines()
    assert lines[0] == "*D_NET data\\[3\\] 0.005"
    added = [line for line in lines if line.split()[:1] in (["5"], ["6"], ["7"])]
    assert [line.split()[1] for line in added] == ["data\\[3\\]:1", "data\\[3\\]:2", "u1:A"]
    assert sum(float(line.split()[2]) for line in added) == pytest.approx(0.003)
    assert lines.index(added[-1]) < lines.index("*RES")
    assert "4 data\\[3\\]:2 short:1 0.0005" in lines


def test_spef_patch_of_an_unchanged_net_is_the_original(tmp_path):
    spef = Spef(CASES / "two_nets.spef")
    text = spef.patch_file(tmp_path / "patch.spef", {"short": 0.0}).read_text()
    assert "*D_NET short 0.001" in text
    assert "*NAME_MAP" not in text
    assert text.startswith("*SPEF")


def test_spef_without_nets_fails(tmp_path):
    path = tmp_path / "empty.spef"
    path.write_text("*SPEF \"ieee 1481-1999\"\n*DIVIDER /\n")
    with pytest.raises(TimingError, match="D_NET"):
        Spef(path)


# openroad plumbing

def test_tcl_words_are_quoted(tmp_path):
    assert timing.tcl_word("a b") == "a\\ b"
    assert timing.tcl_word("$x[1]") == "\\$x\\[1\\]"
    assert timing.tcl_word("") == "{}"
    settings = timing.write_settings(tmp_path / "s.tcl", {"libs": ["/a b/x.lib", "y"], "vars": {"MODE": "func"},
                                                          "derate": 0.05}, Path("/x/verify.tcl"))
    text = settings.read_text()
    assert "variable libs [list /a\\ b/x.lib y]" in text
    assert "variable vars [list MODE func]" in text
    assert text.rstrip().endswith("source /x/verify.tcl")


def test_clock_gate_liberty_is_mended_in_a_copy(tmp_path):
    library = tmp_path / "seq.lib"
    library.write_text('pin (GCLK) { timing () { timing_type : combinational_fall;\n when : "(ENA) + (!ENA * SE)"; } }')
    plain = tmp_path / "plain.lib"
    plain.write_text("cell (INV) { }")
    found = timing.timer_libraries([library, plain], tmp_path / "run")
    assert found[1] == plain
    assert found[0] != library and "when" not in found[0].read_text()
    assert "when" in library.read_text()


def test_net_delay_is_elmore_with_the_late_derate():
    context = chain_context(40 * PS, 20 * PS)
    context.arrays["net_wire_res"][0] = 200.0
    guard = TimingGuard(context, guard_ps=2.0, derate=0.05)
    assert guard.net_delay(0, 1e-15)[0] == pytest.approx(1e-15 * (DRIVE + 100.0) * 1.05, abs=1e-21)
    assert math.isinf(context.endpoint_setup_slack.max()) is False


def test_replay_admit_names_the_net_that_bars_it():
    context = chain_context(30 * PS, 20 * PS)
    guard = TimingGuard(context, guard_ps=2.0)
    ok, culprit = guard.admit(candidate(1, coupling(0, 1 * PS), coupling(4, 20 * PS)))
    assert not ok and culprit == "s4"
    assert np.all(guard.setup_charge == 0)
    assert guard.admit(candidate(2, coupling(4, 5 * PS))) == (True, None)
    guard.accept(candidate(2, coupling(4, 5 * PS)))
    assert guard.admit(candidate(3, coupling(5, 5 * PS)))[0] is False


def test_protected_nets_take_clocks_dont_touch_and_patterns():
    context = clocked_context()
    mask = timing.protected_nets(context, ["q*"])
    assert [name for name, flag in zip(context.nets, mask) if flag] == ["clk", "q1", "q2"]

