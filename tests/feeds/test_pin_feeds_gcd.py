import hashlib
import subprocess
from pathlib import Path
from types import SimpleNamespace

import numpy as np
import pytest

from jessamine import openroad, pipeline
from jessamine.compare import compare
from jessamine.config import ConfigError
from jessamine.odb import read_snapshot

ROOT = Path(__file__).resolve().parents[2]
FIXTURE = ROOT / "build/fixtures/gcd60/results/asap7/gcd60/base/6_final.odb"
STRIP = ROOT / "tests/cases/feeds/strip_pins.tcl"
SUPPLY = {"power": "VDD", "ground": "VSS", "volts": 0.7}
OHMS = {"M1": 1.268, "M2": 0.832, "M3": 0.654, "M4": 0.487, "M5": 0.463, "M6": 0.380, "M7": 0.401,
        "V1": 17.2, "V2": 17.2, "V3": 17.2, "V4": 11.8, "V5": 11.8, "V6": 8.2}
# the fixture's stock grid promotes its M6 straps to pins: 11 of each net
PIN_STRAPS = 11
# one VSS pad of the earlier bump lattice, over three VSS straps
VSS_POINTS = [("VSS", "M6", 50.0, 44.793), ("VSS", "M6", 50.0, 50.193), ("VSS", "M6", 50.0, 55.593)]
VDD_POINTS = [("VDD", "M6", 25.0, 18.177), ("VDD", "M6", 25.0, 23.577), ("VDD", "M6", 25.0, 28.977)]

if not FIXTURE.is_file():
    pytest.fail(f"fixture database {FIXTURE} is not built (make fixtures)", pytrace=False)


def digest(path):
    return hashlib.sha256(Path(path).read_bytes()).hexdigest()


def with_currents(snapshot):
    # a spread of cell currents stands in for the workload's power
    random = np.random.default_rng(7)
    kinds = snapshot.arrays["inst_kind"]
    snapshot.arrays["inst_current"] = np.where(kinds == 2, 0.0, random.uniform(2e-6, 3e-5, len(kinds)) / 0.7)
    return snapshot


@pytest.fixture(scope="module")
def pinned(tmp_path_factory):
    folder = tmp_path_factory.mktemp("pins") / "snapshot"
    return with_currents(read_snapshot.run(FIXTURE, folder, SUPPLY, OHMS, "pins", None, folder.with_suffix(".log")))


@pytest.fixture(scope="module")
def unpinned(tmp_path_factory):
    """A copy of the fixture whose VSS net has lost its block pins."""
    folder = tmp_path_factory.mktemp("unpinned")
    out = folder / "6_final.odb"
    openroad.run_tcl(STRIP, {"odb": str(FIXTURE), "net": "VSS", "out": str(out)}, folder / "strip.log")
    return out


def test_snapshot_records_the_pin_feed(pinned):
    assert pinned.meta["feed_source"] == "pins" and pinned.meta["feeds"] == []
    for net in ("VDD", "VSS"):
        shapes = pinned.meta["feed_shapes"][net]
        assert len(shapes) == PIN_STRAPS and {shape[0] for shape in shapes} == {"M6"}
        assert pinned.meta["feed_nodes"][net] > 500


def test_pin_fed_model_holds_the_nodes_psm_holds_and_agrees_with_it(pinned, tmp_path):
    summary = compare(pinned, FIXTURE, tmp_path / "compare", dump=True)
    assert summary["pass"]
    for role, net in (("power", "VDD"), ("ground", "VSS")):
        entry = summary["nets"][net]
        assert entry["feed_nodes"] == entry["psm_source_nodes"] == pinned.meta["feed_nodes"][net]
        assert entry["feed_nodes"] == len(pinned.grid(role).feed_node)
        assert entry["cells"] > 300 and entry["psm_worst_mv"] > 1.0
        assert entry["max_error_pct_of_worst"] < 0.1, entry
        assert entry["resistors"] == {"psm_only": 0, "model_only": 0, "different": 0}


def test_point_fed_model_holds_the_nodes_psm_holds(tmp_path):
    folder = tmp_path / "snapshot"
    taken = with_currents(read_snapshot.run(FIXTURE, folder, SUPPLY, OHMS, VDD_POINTS + VSS_POINTS, None,
                                            folder.with_suffix(".log")))
    assert taken.meta["feed_source"] == "points"
    assert [len(taken.meta["feed_shapes"][net]) for net in ("VDD", "VSS")] == [3, 3]
    summary = compare(taken, FIXTURE, tmp_path / "compare")
    assert summary["pass"]
    for net in ("VDD", "VSS"):
        entry = summary["nets"][net]
        assert entry["feed_nodes"] == entry["psm_source_nodes"] == taken.meta["feed_nodes"][net]


def test_net_without_pins_stops_the_snapshot_before_it_is_written(unpinned, tmp_path):
    folder = tmp_path / "snapshot"
    with pytest.raises(openroad.ToolError) as raised:
        read_snapshot.run(unpinned, folder, SUPPLY, OHMS, "pins", None, tmp_path / "snapshot.log")
    assert raised.value.status == 2
    assert "VSS has no block pin and no feed point" in (tmp_path / "snapshot.log").read_text()
    assert not folder.exists()


def test_net_without_pins_is_an_input_error_before_the_run(unpinned):
    config = SimpleNamespace(feed_source="pins", database=unpinned, power_net="VDD", ground_net="VSS", volts=0.7)
    with pytest.raises(ConfigError, match=r"^VSS has no block pin and no feed point"):
        pipeline.feed_points(config, check=True)
    assert pipeline.feed_points(SimpleNamespace(**(vars(config) | {"database": FIXTURE})), check=True) == "pins"
    assert read_snapshot.check_feeds(FIXTURE, SUPPLY, "pins", unpinned.with_name("check.log")) == {
        "VDD": PIN_STRAPS, "VSS": PIN_STRAPS}


def test_net_without_points_stops_the_snapshot_before_it_is_written(tmp_path):
    folder = tmp_path / "snapshot"
    before = digest(FIXTURE)
    with pytest.raises(openroad.ToolError) as raised:
        read_snapshot.run(FIXTURE, folder, SUPPLY, OHMS, VDD_POINTS, None, tmp_path / "snapshot.log")
    assert raised.value.status == 2
    assert "VSS has no feed point" in (tmp_path / "snapshot.log").read_text()
    assert not folder.exists() and digest(FIXTURE) == before


def test_command_refuses_a_net_without_pins_and_writes_nothing(unpinned, tmp_path):
    block = tmp_path / "block"
    (block / "start").mkdir(parents=True)
    text = (ROOT / "tests/cases/config/block.toml").read_text().replace('[feeds]\nfile = "start/feeds.tsv"\n', "")
    text = text.replace('database = "start/6_final.odb"', f'database = "{unpinned}"')
    (block / "block.toml").write_text(text)
    for name in ("start/6_final.v", "start/workload.saif", "lib/cells_slow.lib", "lib/cells_typical.lib",
                 "lib/cells_fast.lib", "constraint.sdc", "rcx.rules"):
        (block / name).parent.mkdir(parents=True, exist_ok=True)
        (block / name).write_text("")
    out = tmp_path / "out"
    done = subprocess.run([str(ROOT / "bin/jessamine"), "analyze", str(block / "block.toml"), "--out", str(out)],
                          capture_output=True, text=True, timeout=600)
    assert done.returncode == 2, done.stderr
    assert "VSS has no block pin and no feed point" in done.stderr
    assert not out.exists()
