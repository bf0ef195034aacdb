import json
import shutil
import subprocess
import sys

import pytest

from unit_cases import CASES, ROOT

RUNS = CASES / "slew_violators"


def compare(start, edited, *more):
    command = [sys.executable, str(ROOT / "flow" / "compare_runs.py"), str(start), str(edited), *map(str, more)]
    return subprocess.run(command, capture_output=True, text=True, timeout=60)


def copy(name, tmp_path):
    return shutil.copytree(RUNS / name, tmp_path / name)


def test_same_violators_as_the_start_pass():
    done = compare(RUNS / "start", RUNS / "same")
    assert done.returncode == 0, done.stdout + done.stderr
    assert "edited slew violators func/SS                16           16" in done.stdout
    assert "edited slew violators func/TT                 5            5" in done.stdout
    assert "every compared bar holds" in done.stdout


def test_violator_that_the_start_lacks_fails():
    done = compare(RUNS / "start", RUNS / "extra")
    assert done.returncode == 1, done.stdout + done.stderr
    assert "_473_/B 130.368 ps over 130.360 ps in func/SS, not over at the start" in done.stdout
    missed = done.stdout.splitlines()[-1]
    assert missed == "missed: edited slew func/SS _473_/B; edited slew func/TT _485_/A1"


def test_pin_over_in_another_scene_at_the_start_fails():
    # _485_/A1 is over its limit at SS in the start, and only at TT is it new
    assert "_485_/A1 " in (RUNS / "start" / "timing" / "func" / "SS" / "max_slew.rpt").read_text()
    done = compare(RUNS / "start", RUNS / "extra")
    assert done.returncode == 1
    assert "  _485_/A1 94.490 ps over 94.400 ps in func/TT, not over at the start" in done.stdout


def test_baseline_with_a_new_violator_fails(tmp_path):
    baseline = copy("extra", tmp_path)
    (baseline / "drop.json").write_text('{"worst_combined_mv": 8.0, "cells_above_limit": 0}\n')
    done = compare(RUNS / "start", RUNS / "same", "--baseline", baseline)
    assert done.returncode == 1, done.stdout + done.stderr
    assert done.stdout.splitlines()[-1] == "missed: baseline slew func/SS _473_/B; baseline slew func/TT _485_/A1"


@pytest.mark.parametrize("start, edited", [("start", "no_electrical"), ("no_electrical", "same")])
def test_missing_electrical_check_fails(start, edited):
    done = compare(RUNS / start, RUNS / edited)
    assert done.returncode == 1, done.stdout + done.stderr
    assert "no_electrical: report.json has no electrical check" in done.stderr
    assert "every compared bar holds" not in done.stdout


def drop_report(folder):
    (folder / "timing" / "func" / "TT" / "max_slew.rpt").unlink()


def garble_row(folder):
    path = folder / "timing" / "func" / "SS" / "max_slew.rpt"
    path.write_text(path.read_text().replace("(VIOLATED)", "(VIOL)", 1))


def miscount(folder):
    path = folder / "report.json"
    report = json.loads(path.read_text())
    item = report["checks"]["electrical"]["items"][0]
    item["text"] = item["text"].replace("16 pins", "15 pins")
    path.write_text(json.dumps(report))


def error_item(folder):
    path = folder / "report.json"
    report = json.loads(path.read_text())
    report["checks"]["electrical"]["items"][0].update(status="error", text="cannot read max_slew.rpt")
    path.write_text(json.dumps(report))


def no_slew_item(folder):
    path = folder / "report.json"
    report = json.loads(path.read_text())
    items = report["checks"]["electrical"]["items"]
    items[:] = [item for item in items if not item["name"].startswith("slew/")]
    path.write_text(json.dumps(report))


@pytest.mark.parametrize("damage, says", [
    (drop_report, "func/TT/max_slew.rpt: no slew report"),
    (garble_row, "func/SS/max_slew.rpt: cannot read"),
    (miscount, "slew/func/SS counts 15 pins over and is fail, but its max_slew.rpt has 16"),
    (error_item, "slew/func/SS was not judged"),
    (no_slew_item, "the electrical check has no slew item"),
])
@pytest.mark.parametrize("side", ["start", "edited"])
def test_unreadable_slews_fail(tmp_path, damage, says, side):
    start, edited = copy("start", tmp_path), copy("same", tmp_path)
    damage(start if side == "start" else edited)
    done = compare(start, edited)
    assert done.returncode == 1, done.stdout + done.stderr
    assert says in done.stderr
