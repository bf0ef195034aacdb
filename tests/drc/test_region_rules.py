from pathlib import Path

import pytest

from jessamine import drc, openroad
from jessamine.changes import ChangeRow

CASES = Path(__file__).resolve().parents[1] / "cases" / "drc"
META = {"dbu": 1000, "gcell": {"x0": 0, "y0": 0, "step_x": 570, "step_y": 570, "nx": 200, "ny": 200}}


def wire(number, group, box, layer="M5"):
    return ChangeRow(number, group, "VDD", "wire", layer, box, None, (), None)


def test_flagged_groups_leave_whole_and_the_rest_stay():
    rows = [wire(1, 1, (0, 0, 24, 2000)), wire(2, 1, (0, 3000, 24, 5000)), wire(3, 2, (480, 0, 504, 2000)),
            wire(4, 3, (960, 0, 984, 2000))]
    flags = [drc.Flag("router", "Metal Spacing", "M5", (24, 100, 34, 1900), (1,), (1,), "VDD n1"),
             drc.Flag("deck", "M5.S.1", "M5", (24, 100, 34, 1900), (1,), (1,)),
             drc.Flag("deck", "M5.AUX.1", "M5", (960, 2000, 984, 2000), (4,), (3,))]
    kept, removed = drc.remove_flagged(rows, flags)
    assert [row.id for row in kept] == [3]
    assert removed == [(1, "M5.S.1", "M5 0.029,1.000"), (1, "Metal Spacing", "M5 0.029,1.000"),
                       (3, "M5.AUX.1", "M5 0.972,2.000")]
    assert drc.remove_flagged(rows, []) == (rows, [])


def test_far_clusters_get_their_own_checker_boxes_and_near_rows_share_one():
    near = [(10_000, 10_000, 10_100, 12_000), (10_480, 10_000, 10_580, 12_000), (11_000, 11_000, 11_100, 11_200)]
    far = [(90_000, 90_000, 90_100, 95_000)]
    boxes = drc.checker_boxes(near + far, META)
    assert len(boxes) == 2
    for box in near + far:
        assert any(b[0] <= box[0] and b[1] <= box[1] and b[2] >= box[2] and b[3] >= box[3] for b in boxes)
    assert drc.checker_boxes([], META) == []


def test_a_row_is_read_on_its_own_layers_and_only_near_its_shapes_on_the_layers_it_borders():
    shapes = [("V2", (1000, 1000, 1018, 1018), 1, 1), ("M2", (995, 991, 1023, 1027), 1, 1),
              ("M3", (991, 995, 1027, 1023), 1, 1)]
    found = drc.zones(shapes, 1000, 200)
    own = [[-9, -9, 2027, 2027]]
    assert found[20] == own and found[25] == own and found[30] == own
    assert found[19] == [[795, 791, 1223, 1227]] and found[21] == [[795, 791, 1223, 1227]]
    assert found[35] == [[791, 795, 1227, 1223]] and found[40] == [[791, 795, 1227, 1223]]
    assert set(found) == {19, 20, 21, 25, 30, 35, 40}


def test_router_report_is_read_whole():
    markers = drc.read_router_report(CASES / "router.rpt", 2, 1000)
    assert markers[0] == drc.Marker("router", "Short", "M5", (20010, 31200, 20034, 32400), "VDD _0412_")
    assert markers[1].rule == "Metal Spacing" and markers[1].nets == "VSS clknet_0_clk"
    with pytest.raises(openroad.ToolError, match="3 markers, 2 were read"):
        drc.read_router_report(CASES / "router.rpt", 3, 1000)
    with pytest.raises(openroad.ToolError):
        drc.read_router_report(CASES / "missing.rpt", 1, 1000)


def test_deck_report_names_every_rule_and_bounds_every_marker():
    rules, markers = drc.read_deck_report(CASES / "deck.lyrdb", "gcd", 1000)
    assert {"M5.S.1", "M1.S.2", "V4.AUX.1", "M5.AUX.1"} == rules
    assert markers[0].rule == "M5.S.1" and markers[0].layer == "M5" and markers[0].box == (20034, 31200, 20044, 32400)
    assert markers[1].rule == "M1.S.2" and markers[1].box == (1500, 2250, 1520, 2500)
    assert markers[2].rule == "V4.AUX.1" and markers[2].layer == "V4" and markers[2].box == (10000, 11000, 10024, 11024)
    with pytest.raises(openroad.ToolError, match="no report on"):
        drc.read_deck_report(CASES / "deck.lyrdb", "other", 1000)


def test_deck_report_with_a_marker_of_no_shape_fails(tmp_path):
    text = (CASES / "deck.lyrdb").read_text().replace("edge-pair: (20.034,31.2;20.034,32.4)/(20.044,32.4;20.044,31.2)",
                                                      "text: 'M5'")
    (tmp_path / "bad.lyrdb").write_text(text)
    with pytest.raises(openroad.ToolError, match="no shape"):
        drc.read_deck_report(tmp_path / "bad.lyrdb", "gcd", 1000)


def test_run_time_deck_is_flat_with_its_grid_rules_on(monkeypatch, tmp_path):
    text = drc.deck_text()
    assert "\nOFFGRID = true\n" in text and "\ndeep\n" not in text and "threads(" not in text
    assert 'm6.ongrid(32.nm, 0).output("M6.AUX.1", "M6.AUX.1 : M6 ' in text
    assert 'm7.ongrid(0, 32.nm).output("M7.AUX.1", "M7.AUX.1 : M7 ' in text
    assert text.rstrip().endswith(f'puts "{drc.DECK_FINISHED}"')

    changed = tmp_path / "asap7.lydrc"
    original = drc.expand(drc.DECK).read_text()
    changed.write_text(original.replace("OFFGRID = false", "OFFGRID = ENV"))
    monkeypatch.setattr(drc, "DECK", str(changed))
    with pytest.raises(openroad.ToolError, match="grid section moved"):
        drc.deck_text()


def test_only_new_judged_markers_at_an_added_shape_are_flagged():
    shapes = [("M5", (1000, 0, 1024, 5000), 7, 3), ("V4", (1000, 6000, 1024, 6024), 8, 4),
              ("M5", (1000, 5989, 1024, 6035), 8, 4)]
    old = drc.Marker("deck", "M4.AUX.1", "M4", (1000, 100, 1000, 124))
    touched = drc.Marker("router", "Metal Spacing", "M5", (1024, 200, 1034, 4800), "VDD n7")
    beside = drc.Marker("deck", "M5.S.3", "M5", (1088, 5000, 1088, 5024))
    far = drc.Marker("deck", "M5.S.1", "M5", (3000, 200, 3010, 4800))
    via_width = drc.Marker("deck", "V4.M5.AUX.2", "V4", (1000, 6000, 1024, 6024))
    flags, verdicts = drc.compare({old}, {old, touched, beside, far, via_width}, shapes, 1000)
    assert [(flag.rule, flag.rows, flag.groups) for flag in flags] == [("M5.S.3", (7,), (3,)),
                                                                       ("Metal Spacing", (7,), (3,))]
    assert dict((marker.rule, verdict) for marker, verdict in verdicts) == {
        "M4.AUX.1": "both", "M5.S.1": "new-untouched", "V4.M5.AUX.2": "not-judged"}
    gone, _ = drc.compare({old, far}, {old}, shapes, 1000)
    assert gone == []
