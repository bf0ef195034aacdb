import dataclasses
import re

import numpy as np
import pytest

from jessamine import openroad
from jessamine.candidates import Generator, Layout, Protection, protected_nets
from jessamine.compare import compare, solve_drop
from jessamine.hotspots import find_hotspots
from jessamine.odb import connectivity, read_snapshot, write_shapes

from test_gcd_fixture import FEEDS, FIXTURE, OHMS, SUPPLY

if not FIXTURE.is_file():
    pytest.fail(f"fixture database {FIXTURE} is not built (make fixtures)", pytrace=False)

CHECK_DRC = """
read_db $::jessamine::odb
drt::check_drc -box $::jessamine::box -output_file $::jessamine::report -marker_name written
puts "MARKERS [[[ord::get_db_block] findMarkerCategory written] getMarkerCount]"
"""


def markers(database, folder, box):
    script = folder / "check_drc.tcl"
    script.write_text(CHECK_DRC)
    log = openroad.run_tcl(script, {"odb": str(database), "report": str(folder / "drc.rpt"), "box": box},
                           folder / "drc.log", threads=2)
    return int(re.search(r"^MARKERS (\d+)$", log, re.M)[1])


def test_candidate_rows_are_written_connected_clean_and_as_psm_sees_them(tmp_path):
    start = read_snapshot.run(FIXTURE, tmp_path / "start", SUPPLY, OHMS, FEEDS, None, tmp_path / "start.log")
    kinds = start.arrays["inst_kind"]
    current = np.where(kinds == 0, np.random.default_rng(5).uniform(2e-6, 3e-5, len(kinds)), 0.0) / 0.7
    start.arrays["inst_current"] = current
    count = len(start.instances)
    vdd, vss = (start.grid(role).instance_value(solve_drop(start.grid(role), current), count)
                for role in ("power", "ground"))
    cells = np.flatnonzero(kinds == 0)
    combined = np.nan_to_num(vdd + vss)
    hotspots = find_hotspots(cells, start.arrays["inst_x"], start.arrays["inst_y"], np.nan_to_num(vdd),
                             np.nan_to_num(vss), np.quantile(combined[cells], 0.95), 2000)
    layout = Layout.from_snapshot(start)
    generated = Generator(layout, Protection(layout, protected_nets(layout, ["*clk*"]), 0.5)).generate(hotspots[:1], 4.0)
    rows = []
    for group, candidate in enumerate(generated.candidates[:30], start=1):
        rows += [dataclasses.replace(row, id=len(rows) + index + 1, group=group)
                 for index, row in enumerate(candidate.rows)]
    assert len(rows) > 30

    written = write_shapes.write(FIXTURE, tmp_path / "augmented.odb", rows, start.meta, tmp_path / "write.log")
    assert connectivity.check(written, write_shapes.plan(rows, start.meta), tmp_path / "connectivity.log") == []
    before, after = tmp_path / "drc_before", tmp_path / "drc_after"
    before.mkdir()
    after.mkdir()
    # the router's checker on the edited region, grown by 2 um
    boxes = np.array([row.box for row in rows])
    region = [int(boxes[:, 0].min()) - 2000, int(boxes[:, 1].min()) - 2000,
              int(boxes[:, 2].max()) + 2000, int(boxes[:, 3].max()) + 2000]
    assert markers(written, after, region) == markers(FIXTURE, before, region)

    edited = read_snapshot.run(written, tmp_path / "edited", SUPPLY, OHMS, FEEDS, None, tmp_path / "edited.log")
    edited.arrays["inst_current"] = current
    summary = compare(edited, written, tmp_path / "compare", dump=True)
    for net in ("VDD", "VSS"):
        assert summary["nets"][net]["resistors"] == {"psm_only": 0, "model_only": 0, "different": 0}
        assert summary["nets"][net]["max_error_pct_of_worst"] < 1.0
