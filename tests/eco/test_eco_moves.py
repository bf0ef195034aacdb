import shutil
from pathlib import Path

import pytest

from eco_moves import (REASON_NAMES, Facts, LayerIndex, Marker, MovesError, classify, counts_by_reason, describe,
                       iteration_reports, marker_list, parse_markers, read_listed, read_markers, read_names,
                       reason_rules, via_row_layers)

CASES = Path(__file__).resolve().parents[1] / "cases" / "eco_moves"
LISTED = {"net468", "net470"}
SUPPLIES = {"VDD", "VSS"}


def read_case(name):
    path = CASES / name
    return parse_markers(path.read_text(), "1", str(path))


# marker reports


def test_report_gives_every_marker_with_its_rule_sources_layer_and_box():
    markers = read_case("iteration.rpt")
    assert [marker.rule for marker in markers] == ["Metal Spacing", "Lef58EolKeepOut", "Corner Spacing", "Short"]
    first = markers[0]
    assert first.nets() == ("clknet_0_core.abort_sync.clk", "VDD")
    assert first.layer == "M1" and first.box == (61.902, 87.219, 61.93, 87.24) and first.iteration == "1"
    assert markers[1].box == (37.679, 98.694, 37.679, 98.718) and markers[1].layer == "M2"


def test_escaped_names_are_kept_as_the_database_holds_them():
    # the database names a hierarchical net core.port\[0\]..., with its brackets escaped, as the report does
    markers = read_case("iteration.rpt")
    assert markers[2].nets() == ("_0626_", r"core.port\[0\].egress_fifo.mem\[0\]\[28\]")


def test_sources_other_than_nets_are_kept_but_are_no_partner_net():
    short = read_case("iteration.rpt")[3]
    assert short.sources == (("net", "net12"), ("obs", "blockage"))
    assert short.nets() == ("net12",) and short.layer == "V1"


@pytest.mark.parametrize("case, words", [
    ("unparsed_line.rpt", "unparsed_line.rpt:4: not a marker's 'violation type' line: 'DRC - iter 2'"),
    ("missing_bbox.rpt", "missing_bbox.rpt:3: expected the marker's 'bbox"),
    ("bad_source.rpt", "bad_source.rpt:2: source 'net1' is not kind:name"),
    ("missing_srcs.rpt", "missing_srcs.rpt:2: expected the marker's 'srcs:' line"),
])
def test_a_line_that_is_not_read_is_an_error(case, words):
    with pytest.raises(MovesError) as caught:
        read_case(case)
    assert words in str(caught.value)


def test_empty_report_has_no_marker():
    assert parse_markers("", "final", "empty") == []


def test_reports_of_a_trial_are_every_iteration_in_order_then_the_last():
    reports = iteration_reports(CASES / "trial")
    assert [iteration for iteration, _ in reports] == ["1", "2", "3", "final"]
    markers = read_markers(CASES / "trial")
    assert [(marker.iteration, marker.rule) for marker in markers][-2:] == [("1", "Short"), ("2", "Lef58EolKeepOut")]


def test_a_missing_iteration_report_is_an_error():
    with pytest.raises(MovesError, match="iteration reports 2 are missing"):
        iteration_reports(CASES / "trial_gap")


def test_a_trial_without_iteration_reports_or_last_report_is_an_error(tmp_path):
    with pytest.raises(MovesError, match="no router report"):
        iteration_reports(tmp_path)
    (tmp_path / "route_drc.rpt").write_text("")
    with pytest.raises(MovesError, match="-drc_report_iter_step 1"):
        iteration_reports(tmp_path)


def test_trial_lists_are_read_and_a_missing_one_is_an_error(tmp_path):
    assert read_listed(CASES / "trial" / "nets.tsv") == {"net468": "rerouted", "net470": "as-before"}
    assert read_names(CASES / "trial" / "disturbed.txt", "moved") == ["net909", "clknet_0_core.abort_sync.clk"]
    with pytest.raises(MovesError, match="no list of clock nets"):
        read_names(CASES / "trial" / "clock_nets.txt", "list of clock nets")
    bad = tmp_path / "nets.tsv"
    shutil.copy(CASES / "trial" / "nets.tsv", bad)
    bad.write_text(bad.read_text() + "net471\tM4\n")
    with pytest.raises(MovesError, match="nets.tsv:4: expected 6 fields"):
        read_listed(bad)


# classification


def classify_cases():
    rows = []
    for line in (CASES / "classify.tsv").read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        net, ndr, listed, added, near, markers, reason = line.split("\t")
        rows.append(pytest.param(net, ndr, listed, added, near, markers, reason, id=f"{net}-{reason}"))
    return rows


CLASSIFY = classify_cases()
MOVED = {case.values[0] for case in CLASSIFY}


def gap(text):
    return None if text == "-" else float(text)


def markers_of(text):
    if text == "-":
        return []
    found = []
    for item in text.split(";"):
        iteration, rule, layer, nets = item.split(":")
        found.append(Marker(iteration, rule.replace("_", " "), tuple(("net", name) for name in nets.split(",")),
                            layer, (0.0, 0.0, 0.0, 0.0)))
    return found


@pytest.mark.parametrize("net, ndr, listed, added, near, markers, reason", CLASSIFY)
def test_each_case_gets_its_reason(net, ndr, listed, added, near, markers, reason):
    facts = Facts(net, None if ndr == "-" else ndr, gap(listed), gap(added), gap(near), markers_of(markers))
    assert classify(facts, LISTED, MOVED, SUPPLIES) == reason


def test_the_cases_cover_every_reason():
    assert {case.values[-1] for case in CLASSIFY} == set(REASON_NAMES)


def test_thresholds_can_be_set():
    facts = Facts("net1", None, 0.3, None, None, [])
    assert classify(facts, LISTED, MOVED, SUPPLIES) == "unexplained"
    assert classify(facts, LISTED, MOVED, SUPPLIES, beside=0.3) == "beside-listed-net"


def test_every_reason_has_a_written_rule_with_its_threshold():
    rules = dict(reason_rules(0.15, 0.5))
    assert list(rules) == list(REASON_NAMES)
    assert "0.15 um" in rules["beside-listed-net"] and "0.15 um" in rules["beside-added-metal"]
    assert "0.5 um" in rules["near-marker"] and "M1, V1, M2" in rules["ndr-pin-access-against-supply"]


def test_marker_list_names_each_marker_once_with_its_partner():
    # the router reports an end-of-line marker once for each edge, so one iteration names the same pair twice
    markers = markers_of("1:Lef58EolKeepOut:M2:net909,net468;1:Lef58EolKeepOut:M2:net468,net909;"
                         "2:Lef58EolKeepOut:M2:net909,net468;3:Short:M2:net909")
    assert marker_list(markers, "net909") == "1:Lef58EolKeepOut:M2:net468;2:Lef58EolKeepOut:M2:net468;3:Short:M2:-"
    assert marker_list([], "net909") == "-"
    assert describe(markers[1]) == "1:Lef58EolKeepOut:M2:net468,net909"


def test_counts_keep_the_list_order_and_unexplained():
    assert counts_by_reason(["unexplained", "marker-with-listed-net", "unexplained"]) == [
        ("marker-with-listed-net", 1), ("unexplained", 2)]


# geometry


def test_nearest_box_is_on_the_same_layer():
    index = LayerIndex()
    index.add("M2", (0.0, 0.0, 1.0, 0.018), "near-but-M2")
    index.add("M3", (0.0, 0.5, 1.0, 0.518), "far-M3")
    index.add("M3", (3.0, 0.0, 3.018, 1.0), "farther-M3")
    index.freeze()
    found = index.nearest([("M3", (0.0, 0.036, 1.0, 0.054))])
    assert found[1] == "far-M3" and found[2] == "M3" and found[0] == pytest.approx(0.446)
    assert index.nearest([("M5", (0.0, 0.0, 1.0, 1.0))]) is None
    corner = index.nearest([("M3", (3.318, 1.4, 5.0, 2.0))])
    assert corner[1] == "farther-M3" and corner[0] == pytest.approx(0.5)


def test_a_via_row_counts_on_its_cut_and_both_metals():
    assert via_row_layers("V4") == ("V4", "M4", "M5")
    assert via_row_layers("M5") == ("M5",)
