from types import SimpleNamespace

import pytest

from jessamine import critical
from jessamine.critical import Clock, PeriodError
from jessamine.timing import assemble

PS = 1e-12
SCENES = ["func/slow", "func/fast", "bypass/slow", "bypass/fast"]
CLOCKS = [Clock("port_clk", 760 * PS, ["port_clk"]), Clock("core_clk", 1000 * PS, ["core_clk"])]

# net: (capturing clock net, endpoint, setup slack and hold slack in ps for each scene)
NETS = {
    "a": ("port_clk", "r1/D", (80, 200, 80, 200), (30, 20, 30, 20)),
    "b": ("core_leaf", "r2/D", (90, 200, 120, 200), (30, 20, 30, 20)),
    "c": ("quiet_leaf", "r3/D", (300, 20, 300, 20), (30, 20, 30, 20)),
    "d": ("port_clk", "r4/D", (200, 200, 70, 200), (30, 20, 30, 20)),
    "h": ("hold_leaf", "r5/D", (400, 400, 400, 400), (30, 11.5, 30, 12.5)),
}
# clock nets: (driver, setup slack in ps of their own pins); launch_leaf clocks the register that drives d
CLOCK_NETS = {"port_clk": (None, 150), "core_clk": (None, 150), "core_leaf": ("core_clk", 150),
              "quiet_leaf": ("port_clk", 150), "hold_leaf": ("core_clk", 150), "launch_leaf": ("port_clk", 150)}
NAMES = [*CLOCK_NETS, *NETS]


def context():
    """Port-clock paths at 760 ps and core-clock paths at 1000 ps, with hold WNS of 10 ps (slow) and 7 ps (fast).
    a sits at 10.5% of its period, b at 9%: a tenth of one period for both would get one of them wrong."""
    scene_rows = []
    for column, scene in enumerate(SCENES):
        rows = []
        for name, (driver, slack) in CLOCK_NETS.items():
            rows.append(["net", name, repr(slack * PS), repr(slack * PS), "500", "1"])
            if driver:
                rows.append(["arc", driver, name])
        rows.append(["arc", "launch_leaf", "d"])
        for net, (clock, pin, setup, hold) in NETS.items():
            rows.append(["net", net, repr(setup[column] * PS), repr(hold[column] * PS), "1000", "0"])
            rows.append(["end", "setup", pin, repr(setup[column] * PS), net])
            rows.append(["end", "hold", pin, repr(hold[column] * PS), net])
            rows.append(["check", clock, pin])
        wns = 10 if scene.endswith("slow") else 7
        rows += [["figure", "setup", repr(70 * PS), "0.0"], ["figure", "hold", repr(wns * PS), "0.0"]]
        scene_rows.append(rows)
    return assemble(SCENES, scene_rows, NAMES)


def net(name):
    return NAMES.index(name)


def row(kind, *nets):
    return SimpleNamespace(kind=kind, layer="M4", box=(0, 0, 10, 10), nets={net(name) for name in nets})


def group(number, nets, rows=()):
    return SimpleNamespace(id=number, couplings=[(net(name), 1000, 24, "parallel", 1e-16) for name in nets],
                           rows=list(rows) or [row("wire", *nets)])


def found():
    return critical.critical_nets(context(), range(len(NAMES)), CLOCKS)


def test_each_net_is_judged_against_the_period_of_its_own_clock():
    nets = found()
    assert net("b") in nets.setup
    assert net("a") not in nets.setup


def test_setup_counts_the_slow_corner_of_every_mode_and_no_fast_corner():
    nets = found()
    assert net("d") in nets.setup
    assert net("c") not in nets.setup
    assert {NAMES[number] for number in nets.setup} >= {"b", "d"} and net("a") not in nets.setup
    assert nets.slow_scenes == ["func/slow", "bypass/slow"]


def test_hold_is_near_within_five_picoseconds_of_the_scene_hold_wns():
    nets = found()
    assert net("h") in nets.hold
    assert not {net(name) for name in NETS if name != "h"} & nets.hold


def test_a_clock_net_counts_by_the_endpoints_that_it_captures_or_launches_to():
    nets = found()
    assert {NAMES[number] for number in nets.setup if number < len(CLOCK_NETS)} == {
        "core_leaf", "launch_leaf", "core_clk", "port_clk"}
    assert {NAMES[number] for number in nets.hold if number < len(CLOCK_NETS)} == {"hold_leaf", "core_clk"}
    assert net("quiet_leaf") not in nets.either


def test_clock_source_found_by_its_port_net():
    nets = found()
    assert nets.mapped == ["port_clk", "core_clk"]
    assert nets.default_s == pytest.approx(1000 * PS)


def test_an_unmapped_clock_leaves_its_endpoints_at_the_longest_period():
    clocks = [Clock("port_clk", 760 * PS, ["port_clk_pad"]), CLOCKS[1]]
    nets = critical.critical_nets(context(), [net("a")], clocks)
    assert nets.mapped == ["core_clk"]
    assert net("a") in nets.setup


def test_only_the_given_nets_are_judged():
    nets = critical.critical_nets(context(), [net("a"), net("b"), 999], CLOCKS)
    assert nets.setup == {net("b")} and nets.hold == set()


def test_no_clock_or_no_slow_scene_is_an_error():
    with pytest.raises(PeriodError, match="no clock period"):
        critical.critical_nets(context(), [net("a")], [])
    other = context()
    other.scenes = ["func/typical", "func/fast", "bypass/typical", "bypass/fast"]
    with pytest.raises(PeriodError, match="slow-corner"):
        critical.critical_nets(other, [net("a")], CLOCKS)


def test_counts_of_groups_and_shapes_beside_critical_nets():
    near = group(2, ["b", "c"], [row("wire", "b"), row("wire", "c"), row("via")])
    chosen = [group(1, ["a"]), near, group(3, ["h"]), group(5, ["d"])]
    counts = critical.beside_critical({"chosen": chosen, "shipped": chosen[:2]}, found(), lambda item: item.nets)
    assert counts["chosen"]["setup"] == (2, 2)
    assert counts["chosen"]["hold"] == (1, 1)
    assert counts["chosen"]["either"] == (3, 3)
    assert counts["shipped"]["setup"] == (1, 1)
    assert counts["shipped"]["hold"] == (0, 0)


def test_counts_table(tmp_path):
    counts = critical.beside_critical({"chosen": [group(2, ["b"])], "timed": [], "shipped": []}, found(),
                                      lambda item: item.nets)
    critical.write_counts(tmp_path / "critical.tsv", counts)
    lines = (tmp_path / "critical.tsv").read_text().splitlines()
    assert lines[0] == "set\tcheck\tgroups\tshapes"
    assert "chosen\tsetup\t1\t1" in lines and "shipped\teither\t0\t0" in lines
    assert len(lines) == 10


SDC = """\
###############################################################################
# Created by write_sdc
###############################################################################
current_design packet_buffer
###############################################################################
# Timing Constraints
###############################################################################
create_clock -name port_clk -period 0.760000050 [get_ports {port_clk}]
set_clock_uncertainty -setup 0.020000000 port_clk
create_clock -name core_clk -period 1.000000000 -waveform {0.000000000 0.500000000} [get_ports {core_clk}]
create_clock -name gen_clk -period 2.000000000 [get_pins {divider/q_reg/Q}]
"""


def test_periods_from_the_sdc_that_the_timer_wrote(tmp_path):
    path = tmp_path / "mode.sdc"
    path.write_text(SDC)
    clocks = critical.sdc_clocks(path)
    assert [clock.name for clock in clocks] == ["port_clk", "core_clk", "gen_clk"]
    assert clocks[0].period_s == pytest.approx(760 * PS, rel=1e-6)
    assert clocks[1].ports == ["core_clk"] and clocks[2].pins == ["divider/q_reg/Q"]


def test_sdc_units_are_honoured(tmp_path):
    path = tmp_path / "mode.sdc"
    path.write_text("set_units -time ps -capacitance fF\n" + SDC.replace("0.760000050", "760"))
    assert critical.sdc_clocks(path)[0].period_s == pytest.approx(760 * PS)


@pytest.mark.parametrize("text, match", [("current_design top\n", "no clock"),
                                         ("create_clock -name c -period $period [get_ports c]\n", "numeric period")])
def test_sdc_without_a_readable_clock_is_an_error(tmp_path, text, match):
    path = tmp_path / "mode.sdc"
    path.write_text(text)
    with pytest.raises(PeriodError, match=match):
        critical.sdc_clocks(path)


def test_report_section_of_straps_beside_critical_nets():
    from jessamine import report

    chosen = [group(2, ["b"]), group(3, ["h"])]
    counts = critical.beside_critical({"chosen": chosen, "timed": chosen, "shipped": chosen[:1]}, found(),
                                      lambda item: item.nets)
    summary = report.Summary(design="top", volts=0.7, limit_pct=5.0, threshold_pct=3.0,
                             before=report.DropFigures(0.01, 0.01, 0.02, 0, 1),
                             critical=report.CriticalFigures.of(found(), counts, True))
    text = report.report_text(summary)
    assert "port_clk 760 ps, core_clk 1000 ps" in text
    assert "6 are near the setup WNS and 3 near the hold WNS" in text
    shipped = [line for line in text.splitlines() if line.startswith("shipped with timing kept")]
    assert shipped and shipped[0].split()[-6:] == ["1", "1", "0", "0", "1", "1"]
