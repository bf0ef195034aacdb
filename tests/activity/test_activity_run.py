import json
import re
from pathlib import Path

import pytest

import activity

ROOT = Path(__file__).resolve().parents[2]
CASE = ROOT / "tests/cases/activity"


def saif_nets(path, scope=("activity_top", "bench", "dut")):
    text = path.read_text()
    unit = {"fs": 1e-6, "ps": 1e-3, "ns": 1.0}
    scale = re.search(r"\(TIMESCALE (\d+)\s*(\w+)\)", text)
    duration_ns = int(re.search(r"\(DURATION (\d+)\)", text)[1]) * int(scale[1]) * unit[scale[2]]
    nets, stack, depth = {}, [], 0
    for line in text.splitlines():
        line = line.strip()
        instance = re.match(r"\(INSTANCE (\S+)", line)
        if instance:
            stack.append((instance[1], depth))
        net = re.match(r"\((\S+) \(T0 (\d+)\) \(T1 (\d+)\).*\(TC (\d+)\)", line)
        if net and tuple(name for name, _ in stack) == scope:
            nets[net[1]] = int(net[4])
        depth += line.count("(") - line.count(")")
        while stack and depth <= stack[-1][1]:
            stack.pop()
    return duration_ns, nets


def test_clock_plusargs_come_from_the_sdc_once():
    bench = json.loads((CASE / "design.json").read_text())["bench"]
    plusargs = activity.workload_plusargs(bench, activity.periods(CASE / "constraint.sdc"))
    assert plusargs == ["+test=workload", "+cycles=12", "+port_ps=600", "+core_ps=1000", "+bypass_ps=1000",
                        "+period_ns=0.6"]


def test_bench_without_one_workload_run_is_refused():
    with pytest.raises(SystemExit, match="exactly one run named workload"):
        activity.workload_plusargs({"plusargs": ["+test=smoke"]}, {"port": 600, "core": 1000, "bypass": 1000})


def test_workload_counts_every_edge_once_and_none_at_time_zero(tmp_path):
    out = tmp_path / "activity"
    activity.main(["--design-json", str(CASE / "design.json"), "--sdc", str(CASE / "constraint.sdc"),
                   "--netlist", str(CASE / "tiny.v"), "--out", str(out), "--jobs", "2"])
    assert "PERIODS port 600 core 1000" in (out / "workload.log").read_text()

    # twelve 600 ps cycles and the bench's 1 ns tail; the toggle flop on the inverted clock moves once a cycle
    duration_ns, nets = saif_nets(out / "workload.saif")
    assert duration_ns == pytest.approx(12 * 0.6 + 1.0)
    assert nets["clk"] == 24
    assert nets["q"] == 12
    # Verilator's SAIF writer counts a net that settles high at time zero as one toggle
    assert nets["clk_n"] == 24 + 1


def test_clock_plusargs_follow_the_sdc_of_a_one_clock_block(tmp_path):
    sdc = tmp_path / "constraint.sdc"
    sdc.write_text("set parser_period 700\nset bypass_period 1000\ncreate_clock -name parser_clk -period 700\n")
    bench = {"plusargs": ["+test=smoke", "+test=workload +seed=3 +parser_ps=900 +period_ns=0.9"]}
    assert activity.workload_plusargs(bench, activity.periods(sdc)) == [
        "+test=workload", "+seed=3", "+parser_ps=700", "+bypass_ps=1000", "+period_ns=0.7"]


def test_sdc_without_periods_is_refused(tmp_path):
    sdc = tmp_path / "constraint.sdc"
    sdc.write_text("create_clock -name clk -period 700 [get_ports clk]\n")
    with pytest.raises(SystemExit, match="set NAME_period"):
        activity.periods(sdc)
