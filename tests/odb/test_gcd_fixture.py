import hashlib
from pathlib import Path

import numpy as np
import pytest

from jessamine import openroad
from jessamine.changes import ChangeRow
from jessamine.compare import compare
from jessamine.legality import Rules, via_box
from jessamine.odb import connectivity, read_snapshot, write_shapes

ROOT = Path(__file__).resolve().parents[2]
FIXTURE = ROOT / "build/fixtures/gcd60/results/asap7/gcd60/base/6_final.odb"
SUPPLY = {"power": "VDD", "ground": "VSS", "volts": 0.7}
OHMS = {"M1": 1.268, "M2": 0.832, "M3": 0.654, "M4": 0.487, "M5": 0.463, "M6": 0.380, "M7": 0.401,
        "V1": 17.2, "V2": 17.2, "V3": 17.2, "V4": 11.8, "V5": 11.8, "V6": 8.2}
# the feed lattice on this 62 um die: one VDD pad at (25, 25) and one VSS pad at (50, 50), each
# feeding the three M6 straps of its net that cross its 16 um footprint
FEEDS = [("VDD", "M6", 25.0, 18.177), ("VDD", "M6", 25.0, 23.577), ("VDD", "M6", 25.0, 28.977),
         ("VSS", "M6", 50.0, 44.793), ("VSS", "M6", 50.0, 50.193), ("VSS", "M6", 50.0, 55.593)]

if not FIXTURE.is_file():
    pytest.fail(f"fixture database {FIXTURE} is not built (make fixtures)", pytrace=False)


def digest(path):
    return hashlib.sha256(Path(path).read_bytes()).hexdigest()


@pytest.fixture(scope="module")
def snapshot(tmp_path_factory):
    folder = tmp_path_factory.mktemp("gcd") / "snapshot"
    taken = read_snapshot.run(FIXTURE, folder, SUPPLY, OHMS, FEEDS, None, folder.with_suffix(".log"))
    # a spread of cell currents stands in for the workload's power
    random = np.random.default_rng(7)
    kinds = taken.arrays["inst_kind"]
    taken.arrays["inst_current"] = np.where(kinds == 2, 0.0, random.uniform(2e-6, 3e-5, len(kinds)) / 0.7)
    return taken


def test_snapshot_holds_both_grids_and_the_occupancy(snapshot):
    for name in ("power", "ground"):
        grid = snapshot.grid(name)
        assert grid.nodes > 10000 and len(grid.feed_node) >= 3
        assert set(np.unique(grid.node_layer).tolist()) == {1, 2, 3, 4, 5, 6}
    assert (snapshot.arrays["shape_kind"] == 0).sum() > 1000
    assert snapshot.meta["fingerprint"] == digest(FIXTURE)


def test_model_agrees_with_psm_within_one_percent_of_the_worst_drop(snapshot, tmp_path):
    summary = compare(snapshot, FIXTURE, tmp_path / "compare", dump=True)
    for net in ("VDD", "VSS"):
        entry = summary["nets"][net]
        assert entry["cells"] > 300 and entry["psm_worst_mv"] > 1.0
        assert entry["max_error_pct_of_worst"] < 1.0, entry
        assert entry["resistors"] == {"psm_only": 0, "model_only": 0, "different": 0}


def test_comparison_fails_on_a_model_with_the_wrong_rail_resistance(snapshot, tmp_path):
    arrays = dict(snapshot.arrays)
    rails = (arrays["power_edge_kind"] == 0) & (arrays["power_edge_layer"] == 1)
    arrays["power_edge_g"] = np.where(rails, arrays["power_edge_g"] * 0.5, arrays["power_edge_g"])
    wrong = type(snapshot)(snapshot.meta, arrays)
    summary = compare(wrong, FIXTURE, tmp_path / "compare")
    assert not summary["pass"]
    assert summary["nets"]["VDD"]["max_error_pct_of_worst"] > 2.0


def test_written_copy_holds_the_rows_and_a_stray_row_is_reported(snapshot, tmp_path):
    rules = Rules.from_meta(snapshot.meta)
    rows = [ChangeRow(1, 1, "VDD", "wire", "M5", (1512, 10000, 1632, 12000), None, (), None),
            ChangeRow(2, 2, "VDD", "via", "V5", via_box(rules, "V5", (1572, 23577), None, 1, 1), (1, 1), (), None),
            ChangeRow(3, 3, "VSS", "wire", "M5", (30000, 30000, 30024, 31000), None, (), None)]
    before = digest(FIXTURE)
    out = write_shapes.write(FIXTURE, tmp_path / "augmented.odb", rows, snapshot.meta, tmp_path / "write.log")
    assert digest(FIXTURE) == before
    faults = connectivity.check(out, write_shapes.plan(rows, snapshot.meta), tmp_path / "connectivity.log")
    assert faults == [(3, 3, "VSS", "not connected to the grid")]
    kept = write_shapes.remove(FIXTURE, tmp_path / "backed_out.odb", rows, snapshot.meta, {3}, tmp_path / "remove.log")
    assert connectivity.check(kept, write_shapes.plan(rows[:2], snapshot.meta), tmp_path / "again.log") == []


def test_writer_refuses_a_row_on_a_signal_net(snapshot, tmp_path):
    rows = [ChangeRow(1, 1, "clk", "wire", "M5", (1512, 10000, 1632, 12000), None, (), None)]
    with pytest.raises(write_shapes.WriteError):
        write_shapes.write(FIXTURE, tmp_path / "augmented.odb", rows, snapshot.meta, tmp_path / "write.log")
    assert not (tmp_path / "augmented.odb").exists()


def test_power_table_has_every_instance(snapshot, tmp_path):
    flow = Path(__import__("os").environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
    libs = [flow / f"asap7sc7p5t_{part}_RVT_TT_nldm_{tail}" for part, tail in (
        ("AO", "211120.lib.gz"), ("INVBUF", "220122.lib.gz"), ("OA", "211120.lib.gz"), ("SEQ", "220123.lib"),
        ("SIMPLE", "211120.lib.gz"))]
    saif = tmp_path / "workload.saif"
    nets = "".join(f"({name} (T0 500) (T1 500) (TX 0) (TC 20) (IG 0))\n" for name in snapshot.nets
                   if "[" not in name)
    saif.write_text('(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DIVIDER / )\n(TIMESCALE 1 ns)\n'
                    f"(DURATION 1000)\n(INSTANCE tb\n(INSTANCE dut\n(NET\n{nets})\n)\n)\n)\n")
    loads = tmp_path / "loads.sdc"
    loads.write_text("set_load 3 [all_outputs]\n")
    pins, unannotated = openroad.run_power(FIXTURE, libs, [], [FIXTURE.with_suffix(".sdc"), loads], {}, saif, "tb/dut",
                                           tmp_path / "power.tsv", spef=FIXTURE.with_suffix(".spef"))
    # 3 fF in the Liberty's units comes back as 0.003 pF
    assert "set_load -pin_load 0.003000000" in (tmp_path / "ports.sdc").read_text()
    rows = (tmp_path / "power.tsv").read_text().splitlines()
    assert rows[0].split("\t")[-1] == "total_w"
    assert len(rows) - 1 == len(snapshot.instances)
    assert pins > 1000 and sum(float(row.split("\t")[-1]) for row in rows[1:]) > 0


def test_power_without_parasitics_is_an_input_error(tmp_path):
    with pytest.raises(openroad.ToolError) as raised:
        openroad.run_power(FIXTURE, [], [], [], {}, tmp_path / "none.saif", "tb", tmp_path / "power.tsv")
    assert raised.value.status == 2
