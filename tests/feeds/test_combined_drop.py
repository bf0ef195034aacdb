import json

import pytest

import combined_drop
from combined_drop import DropError, combine, main, read_cells, read_rows, read_voltages

HEADER = "Instance,Terminal,Layer,X location,Y location,Voltage\n"
CELLS = "# cells\nu1\tstandard\t10.0\t10.0\nu2\tstandard\t30.0\t12.0\nram\tmacro\t50.0\t50.0\nfill_1\tphysical\t5.0\t5.0\n"


def write_case(folder, power_rows, ground_rows, cells=CELLS):
    (folder / "ir").mkdir(parents=True, exist_ok=True)
    (folder / "ir" / "VDD.voltage.csv").write_text(HEADER + power_rows)
    (folder / "ir" / "VSS.voltage.csv").write_text(HEADER + ground_rows)
    (folder / "cells.tsv").write_text(cells)


GOOD_POWER = ("u1,VDD,M1,10,10,0.690\nu2,VDD,M1,30,12,0.680\nram,VDD,M4,50,50,0.600\nram,VDD,M4,51,50,0.650\n"
              "fill_1,VDD,M1,5,5,0.500\n")
GOOD_GROUND = "u1,VSS,M1,10,10,0.004\nu2,VSS,M1,30,12,0.021\nram,VSS,M4,50,50,0.080\nfill_1,VSS,M1,5,5,0.2\n"


def run(folder, *extra):
    return main(["--signoff", str(folder), "--cells", str(folder / "cells.tsv"), "--volts", "0.7",
                 "--out", str(folder / "drop.tsv"), "--summary", str(folder / "drop.json"), *extra])


def test_combined_drop_counts_standard_cells_only(tmp_path, capsys):
    write_case(tmp_path, GOOD_POWER, GOOD_GROUND)
    assert run(tmp_path) == 0
    rows = read_rows(tmp_path / "drop.tsv")
    assert [row["cell"] for row in rows] == ["u2", "u1"]
    assert rows[0]["vdd_drop_mv"] == pytest.approx(20.0)
    assert rows[0]["vss_rise_mv"] == pytest.approx(21.0)
    assert rows[0]["combined_mv"] == pytest.approx(41.0)
    assert rows[0]["combined_pct"] == pytest.approx(100 * 0.041 / 0.7, abs=1e-4)
    summary = json.loads((tmp_path / "drop.json").read_text())
    assert summary["cells_above_limit"] == 1 and summary["worst_cell"] == "u2"
    out = capsys.readouterr().out
    assert "41.00 mV" in out and "above 5%" in out


def test_worst_inside_a_region(tmp_path, capsys):
    write_case(tmp_path, GOOD_POWER, GOOD_GROUND)
    assert run(tmp_path, "--region", "0", "0", "20", "20") == 0
    summary = json.loads((tmp_path / "drop.json").read_text())
    assert summary["region_worst_cell"] == "u1"
    assert summary["region_worst_combined_mv"] == pytest.approx(14.0)


def test_worst_row_of_a_cell_with_several_pins():
    power = {"u1": [0.69, 0.66]}
    ground = {"u1": [0.01, 0.03]}
    (row,) = combine({"u1": ("standard", 1.0, 1.0)}, power, ground, 0.7)
    assert row["combined_mv"] == pytest.approx(70.0)


@pytest.mark.parametrize("power, ground, message", [
    (GOOD_POWER.replace("u2,VDD,M1,30,12,0.680\n", ""), GOOD_GROUND, "missing from the power"),
    (GOOD_POWER, GOOD_GROUND.replace("u1,VSS,M1,10,10,0.004\n", ""), "missing from the ground"),
    (GOOD_POWER + "ghost,VDD,M1,1,1,0.7\n", GOOD_GROUND, "not in the database"),
    (GOOD_POWER.replace("0.680", "n/a"), GOOD_GROUND, "not a number"),
    (GOOD_POWER.replace("0.680", "nan"), GOOD_GROUND, "not finite"),
    (GOOD_POWER + "u3,VDD,M1\n", GOOD_GROUND, "fields"),
])
def test_bad_voltage_files_fail_loudly(tmp_path, capsys, power, ground, message):
    write_case(tmp_path, power, ground)
    assert run(tmp_path) == 1
    captured = capsys.readouterr()
    assert message in captured.err
    assert captured.out == ""
    assert not (tmp_path / "drop.tsv").exists()


def test_missing_file_and_column_fail(tmp_path, capsys):
    write_case(tmp_path, GOOD_POWER, GOOD_GROUND)
    (tmp_path / "ir" / "VSS.voltage.csv").unlink()
    assert run(tmp_path) == 1
    assert "no voltage file for VSS" in capsys.readouterr().err

    write_case(tmp_path, GOOD_POWER, GOOD_GROUND)
    (tmp_path / "ir" / "VDD.voltage.csv").write_text(HEADER.replace("Voltage", "Volts") + GOOD_POWER)
    with pytest.raises(DropError, match="no Voltage column"):
        read_voltages(tmp_path / "ir" / "VDD.voltage.csv")
    assert run(tmp_path) == 1


def test_region_without_cells_fails(tmp_path, capsys):
    write_case(tmp_path, GOOD_POWER, GOOD_GROUND)
    assert run(tmp_path, "--region", "100", "100", "110", "110") == 1
    assert "no standard cell inside the region" in capsys.readouterr().err


def test_escaped_names_match(tmp_path):
    write_case(tmp_path, GOOD_POWER.replace("u1,", "u\\[1\\],"), GOOD_GROUND.replace("u1,", "u[1],"),
               CELLS.replace("u1\t", "u\\[1\\]\t"))
    assert run(tmp_path) == 0
    assert {row["cell"] for row in read_rows(tmp_path / "drop.tsv")} == {"u[1]", "u2"}


def test_cell_list_is_checked(tmp_path):
    (tmp_path / "cells.tsv").write_text("u1\tlogic\t1\t1\n")
    with pytest.raises(DropError, match="expected name, kind"):
        read_cells(tmp_path / "cells.tsv")


def test_signoff_file_names(tmp_path):
    (tmp_path / "ir").mkdir()
    (tmp_path / "ir" / "VDD_A.voltage.csv").write_text(HEADER)
    assert combined_drop.voltage_file(tmp_path, "VDD A").name == "VDD_A.voltage.csv"
