import numpy as np
import pytest

from jessamine import openroad
from jessamine.changes import ChangeRow
from jessamine.odb import pin_access_check, read_snapshot, write_shapes

from test_gcd_fixture import FEEDS, FIXTURE, OHMS, SUPPLY

if not FIXTURE.is_file():
    pytest.fail(f"fixture database {FIXTURE} is not built (make fixtures)", pytrace=False)

CHECK_PLACEMENT = """
read_db $::jessamine::odb
if {[catch {check_placement -verbose} message]} {
    puts "CHECK FAILED $message"
}
"""


def check_placement(database, folder):
    """Cells that OpenROAD's blocked-layers test flags, and whether check_placement failed at all."""
    script = folder / "check_placement.tcl"
    script.write_text(CHECK_PLACEMENT)
    log = openroad.run_tcl(script, {"odb": str(database)}, folder / f"{database.stem}.log")
    names = []
    listing = False
    for line in log.splitlines():
        if line.startswith("["):
            listing = "Blocked layers check failed" in line
        elif listing and line.startswith(" "):
            names.append(line.strip())
    return sorted(names), "CHECK FAILED" in log


@pytest.fixture(scope="module")
def cells(tmp_path_factory):
    folder = tmp_path_factory.mktemp("pins")
    snapshot = read_snapshot.run(FIXTURE, folder / "snapshot", SUPPLY, OHMS, FEEDS, None, folder / "snapshot.log")
    arrays = snapshot.arrays
    boxes = np.column_stack([arrays[key] for key in ("inst_x0", "inst_y0", "inst_x1", "inst_y1")])
    return snapshot.instances, boxes, arrays["inst_pin_levels"]


def pad(layer, box, number):
    return ChangeRow(number, number, "VSS", "wire", layer, tuple(int(v) for v in box), None, (), 1)


def test_supply_wires_flag_the_same_cells_as_check_placement(cells, tmp_path):
    names, boxes, levels = cells
    with_m2 = np.flatnonzero(levels & 0b100)
    with_m1 = np.flatnonzero(levels == 0b10)
    assert len(with_m2) >= 2 and len(with_m1) > 100

    # M3 pads across the bottom edge of a cell with M2 pins, one drawn square, one wholly below the edge;
    # a vertical M2 piece over a cell with M1 pins only
    first, second = boxes[with_m2[0]], boxes[with_m2[1]]
    plain = boxes[with_m1[len(with_m1) // 2]]
    rows = [pad("M3", (first[0] + 90, first[1] - 18, first[0] + 108, first[1] + 19), 1),
            pad("M3", (second[0] + 90, second[1] - 18, second[0] + 127, second[1] + 19), 2),
            pad("M3", (second[2] - 90, second[1] - 37, second[2] - 72, second[1]), 3),
            pad("M2", (plain[0] + 36, plain[1] + 100, plain[0] + 54, plain[1] + 137), 4)]
    written = write_shapes.write(FIXTURE, tmp_path / "pads.odb", rows, {"layers": [], "cuts": [], "supply": SUPPLY},
                                 tmp_path / "write.log")

    flagged, failed = check_placement(written, tmp_path)
    assert failed and names[with_m2[0]] in flagged and names[with_m1[len(with_m1) // 2]] in flagged
    assert names[with_m2[1]] not in flagged
    assert pin_access_check.run(written, tmp_path / "rule.log") == flagged


def test_the_fixture_itself_is_clean(tmp_path):
    assert check_placement(FIXTURE, tmp_path) == ([], False)
    assert pin_access_check.run(FIXTURE, tmp_path / "rule.log") == []


def test_a_database_that_cannot_be_read_is_an_error(tmp_path):
    with pytest.raises(openroad.ToolError):
        pin_access_check.run(tmp_path / "missing.odb", tmp_path / "rule.log")
