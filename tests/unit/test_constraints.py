import re
import shutil
import subprocess

import pytest

from unit_cases import ROOT

SDC = ROOT / "designs" / "packet_buffer" / "constraint.sdc"

# every timer command is recorded with its arguments; object queries return their patterns
RECORDER = r"""
proc unknown {args} { puts "CALL [join $args { }]"; return "" }
foreach query {get_ports get_clocks get_pins get_lib_cells all_inputs all_outputs all_clocks} {
    proc $query {args} "return \"<$query \[join \$args { }\]>\""
}
proc get_full_name {object} { return $object }
proc at_mean_arrival {clock} { return [list -clock $clock] }
rename source tcl_source
proc source {args} { return "" }
if {[lindex $argv 1] ne "-"} { set ::env(CLOCK_SELECT) [lindex $argv 1] }
tcl_source [lindex $argv 0]
foreach name {port_period core_period bypass_period} { puts "VAR $name [set $name]" }
"""


def read(select, path=SDC):
    if shutil.which("tclsh") is None:
        pytest.fail("tclsh is not on PATH")
    result = subprocess.run(["tclsh", "/dev/stdin", str(path), select], input=RECORDER, capture_output=True,
                            text=True, timeout=60)
    assert result.returncode == 0, result.stdout + result.stderr
    calls = [line[5:] for line in result.stdout.splitlines() if line.startswith("CALL ")]
    periods = {}
    for line in result.stdout.splitlines():
        if line.startswith("VAR "):
            _, name, value = line.split()
            periods[name] = float(value)
    return calls, periods


@pytest.mark.parametrize("select", ["-", "0", "1"])
def test_reset_release_is_bounded_by_the_fastest_clock(select):
    calls, periods = read(select)
    bounds = [call for call in calls if call.startswith("set_max_delay") and "rst_n" in call]
    assert len(bounds) == 1, calls
    assert float(bounds[0].split()[-1]) == min(periods.values())


@pytest.mark.parametrize("select", ["-", "0", "1"])
def test_crossings_are_bounded_by_the_receiving_clock(select):
    calls, periods = read(select)
    receiving = {"core_clk": periods["core_period"], "bypass_clk": periods["bypass_period"],
                 "port_clk": periods["port_period"]}
    crossings = [call for call in calls if call.startswith("set_max_delay -ignore_clock_latency")]
    assert crossings
    for call in crossings:
        target = re.search(r"-to <get_clocks ([^>]*)>", call)
        assert target, call
        clocks = [name for name in target[1].replace("{", " ").replace("}", " ").split() if name in receiving]
        assert clocks, call
        assert float(call.split()[-1]) <= min(receiving[name] for name in clocks), call


def test_derates_are_five_percent():
    calls, _ = read("0")
    derates = [call for call in calls if call.startswith("set_timing_derate") and len(call.split()) == 4]
    assert sorted(derates) == sorted(["set_timing_derate -early -cell_delay 0.95",
                                      "set_timing_derate -late -cell_delay 1.05",
                                      "set_timing_derate -early -net_delay 0.95",
                                      "set_timing_derate -late -net_delay 1.05"])
