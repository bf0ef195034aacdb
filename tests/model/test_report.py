import pytest

from jessamine.report import (barred_counts, DropFigures, HotspotRow, ReportError, Summary, UnfixableRow, read_hotspots,
                              read_tsv, UNFIXABLE_COLUMNS, write_all, write_hotspots)


def rows():
    return [
        HotspotRow("H1", (10.0, 20.0, 14.5, 22.25), 12, "u_core/alu_7", 25.1, 14.2, 39.3, 30.1, [7, 9], "left",
                   "below-tool-layers"),
        HotspotRow("H2", (60.0, 20.0, 61.0, 21.0), 3, "u_port/fifo_2", 14.0, 8.0, 22.0, 18.5, [12], "fixed", "-"),
    ]


def summary():
    return Summary(
        design="packet_buffer", volts=0.7, limit_pct=5.0, threshold_pct=3.0,
        before=DropFigures(0.0251, 0.0142, 0.0393, 40, 200),
        after=DropFigures(0.0190, 0.0120, 0.0301, 0, 35),
        shapes={"M5": 14, "V4": 20}, barred={"protection": 31, "reserve": 4, "timing": 2, "legality": 120},
        timing=[{"scene": "func/slow", "setup_wns": (-1.5e-12, -1.5e-12), "setup_tns": (-3e-12, -3e-12),
                 "hold_wns": (2e-12, 1.9e-12), "hold_tns": (0.0, 0.0)}],
        runtime_s=812, hotspots=rows(),
        unfixable=[UnfixableRow("u_core/alu_7", 12.1, 21.0, 36.0, 35.4, "anchors-at-feed")])


def test_report_files_round_trip(tmp_path):
    write_all(tmp_path, summary())
    read = read_hotspots(tmp_path / "hotspots.tsv")
    assert [row["id"] for row in read] == ["H1", "H2"]
    assert read[0]["groups"] == "7,9" and read[0]["reason"] == "below-tool-layers"
    assert read[1]["reason"] == "-"
    unfixable = read_tsv(tmp_path / "unfixable.tsv", UNFIXABLE_COLUMNS)
    assert unfixable[0]["best_possible_mv"] == "35.400"
    text = (tmp_path / "report.txt").read_text()
    assert "worst combined drop" in text and "39.30 mV (5.61%)" in text and "30.10 mV (4.30%)" in text
    assert "func/slow" in text and "-1.5" in text
    assert "23.4%" in text


def test_left_hot_spot_needs_a_listed_reason(tmp_path):
    bad = rows()
    bad[0].reason = "-"
    with pytest.raises(ReportError, match="needs a reason"):
        write_hotspots(tmp_path / "hotspots.tsv", bad)
    assert not (tmp_path / "hotspots.tsv").exists()


def test_hotspot_file_with_unknown_status_is_refused(tmp_path):
    write_hotspots(tmp_path / "hotspots.tsv", rows())
    text = (tmp_path / "hotspots.tsv").read_text().replace("\tfixed\t", "\tgone\t")
    (tmp_path / "hotspots.tsv").write_text(text)
    with pytest.raises(ReportError):
        read_hotspots(tmp_path / "hotspots.tsv")


def test_barred_counts_join_generation_and_selection():
    counts = barred_counts({1: {"protected": 3, "legality": 5}, 2: {"reserve": 2, "no-free-track": 1}},
                           {"slack-budget": 4, "limit": 1, "spare-reserve": 1, "conflict": 2})
    assert counts["protection"] == 3 and counts["reserve"] == 3 and counts["timing"] == 4
    assert counts["legality"] == 5 and counts["no free track"] == 1 and counts["drop limit"] == 1
    assert counts["spacing to a chosen candidate"] == 2
