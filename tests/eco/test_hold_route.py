import json
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
FIXTURE = ROOT / "build/fixtures/gcd60/results/asap7/gcd60/base/6_final.odb"

if not FIXTURE.is_file():
    pytest.fail(f"fixture database {FIXTURE} is not built (make fixtures)", pytrace=False)


@pytest.fixture(scope="module")
def figures(tmp_path_factory):
    folder = tmp_path_factory.mktemp("hold")
    result = folder / "figures.json"
    argv = ["openroad", "-no_init", "-no_splash", "-exit", "-python", str(Path(__file__).with_name("hold_route.py")),
            str(FIXTURE), "12", str(result)]
    with open(folder / "hold_route.log", "w") as log:
        done = subprocess.run(argv, stdout=log, stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL, timeout=900)
    assert done.returncode == 0 and result.is_file(), (folder / "hold_route.log").read_text()[-3000:]
    return json.loads(result.read_text())


def test_every_other_net_is_held_as_an_exact_copy(figures):
    assert figures["listed"] == 12
    assert figures["held"] > 400
    assert figures["held_as_copies"] == figures["held"]


def test_listed_nets_route_clean_and_nothing_else_moves(figures):
    assert figures["violations"] == 0
    assert figures["listed_open"] == 0
    assert figures["others_changed"] == 0
    assert figures["supply_changed"] == []
    assert figures["special_after_release"]
    assert figures["guides_changed"] == 0


def test_planted_open_and_moved_net_are_seen(figures):
    assert figures["planted_listed_open"] == 1
    assert figures["planted_others_changed"] == 1
