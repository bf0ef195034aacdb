import pytest

from baseline import (RULES, Strap, connected, constraints, fill_layer, free_runs, patches, place_ends, plan_vias,
                      region_around, tracks_inside, CutIndex, Via)

M5, M6 = RULES["M5"], RULES["M6"]


def m5_box(x, y0, y1, width=24):
    return (x - width // 2, y0, x + width - width // 2, y1)


def test_free_runs_skip_blocked_spans():
    assert free_runs(0, 1000, [(100, 200), (150, 300), (900, 1100)]) == [(0, 100), (300, 900)]
    assert free_runs(0, 1000, [(-50, 1050)]) == []


def test_ends_land_on_the_line_end_grid():
    assert place_ends((5, 500), [], [], M5) == (24, 480)
    assert place_ends((5, 500), [], [], M6) == (32, 480)
    assert place_ends((5, 90), [], [], M5) is None


def test_ends_leave_the_zones():
    assert place_ends((0, 1000), [(-40, 50)], [(900, 990)], M5) == (72, 888)
    assert place_ends((0, 1000), [], [(900, 984)], M5) == (0, 984)
    assert place_ends((0, 200), [(-40, 150)], [], M5) is None


def test_same_track_wire_blocks_with_end_space():
    blocked, starts, ends = constraints(12, [m5_box(12, 1000, 1046)], M5, "M5")
    assert blocked == [(1000 - 48, 1046 + 48)] and starts == [] and ends == []


def test_wide_strap_next_door_needs_wide_spacing():
    # a 120 nm stock strap whose edge is 48 nm from a minimum-width track: the track is blocked along it
    stock = (12 + 12 + 48, 0, 12 + 12 + 48 + 120, 5000)
    blocked, _, _ = constraints(12, [stock], M5, "M5")
    assert blocked == [(-72, 5072)]
    farther = (12 + 12 + 72, 0, 12 + 12 + 72 + 120, 5000)
    assert constraints(12, [farther], M5, "M5") == ([], [], [])


def test_neighbour_on_the_next_track_only_limits_ends():
    blocked, starts, ends = constraints(12, [m5_box(60, 1000, 2000)], M5, "M5")
    assert blocked == []
    assert ends == [(1000 - 40, 1000 + 44)]
    assert starts == [(2000 - 44, 2000 + 40)]


def test_short_neighbour_blocks():
    # a neighbour shorter than the 44 nm short-run length cannot be run alongside at all
    blocked, _, _ = constraints(12, [m5_box(60, 1000, 1030)], M5, "M5")
    assert blocked == [(1000 - 48, 1030 + 48)]


def test_fill_alternates_nets_and_respects_a_signal_wire():
    tracks = [12, 60, 108]
    nets = ["VDD", "VSS", "VDD"]
    straps = fill_layer("M5", tracks, (0, 2400), [m5_box(60, 1000, 1046)], nets)
    by_track = {}
    for strap in straps:
        by_track.setdefault(strap.centre, []).append((strap.net, strap.start, strap.end))
    assert by_track[12] == [("VDD", 0, 2400)]
    assert by_track[60] == [("VSS", 0, 936), ("VSS", 1104, 2400)]
    assert by_track[108] == [("VDD", 0, 2400)]
    for strap in straps:
        assert strap.start % 24 == 0 and strap.end % 24 == 0


def test_fill_keeps_ends_apart_on_adjacent_tracks():
    # a wire on the next track starts at 1000; the strap beside it may not end within 40 nm below or 44 nm above that
    existing = [m5_box(12, 1000, 2400), m5_box(60, 1080, 1200)]
    (first, second) = fill_layer("M5", [60], (0, 2400), existing, ["VSS"])
    assert first.start == 0 and first.end == 960
    assert (second.start, second.end) == (1248, 2400)


def test_vias_only_join_the_same_net():
    m5 = [Strap("M5", "VDD", 0, 1012, 0, 2400), Strap("M5", "VSS", 1, 1060, 0, 2400)]
    m6 = [Strap("M6", "VDD", 0, 1016, 0, 2400), Strap("M6", "VSS", 1, 1080, 0, 2400)]
    vias = plan_vias(m5, m6, [1016, 1080], [], [], CutIndex([]))
    assert sorted((via.x, via.y, via.net) for via in vias) == [(1012, 1016, "VDD"), (1060, 1080, "VSS")]


def test_no_via_where_the_pad_would_overhang():
    m5 = [Strap("M5", "VDD", 0, 12, 0, 40)]
    m6 = [Strap("M6", "VDD", 0, 16, 0, 2400)]
    assert plan_vias(m5, m6, [16], [], [], CutIndex([])) == []


def test_vias_to_stock_straps():
    m5 = [Strap("M5", "VDD", 0, 1012, 0, 4800)]
    m6 = [Strap("M6", "VSS", 0, 3016, 0, 4800)]
    stock_m6 = [("VDD", (0, 2000, 6000, 2288)), ("VSS", (0, 2400, 6000, 2688))]
    stock_m5 = [("VSS", (2000, 0, 2120, 6000)), ("VDD", (2192, 0, 2312, 6000))]
    vias = plan_vias(m5, m6, [3016], stock_m5, stock_m6, CutIndex([]))
    assert sorted((via.kind, via.x, via.y, via.net) for via in vias) == [("stock_m5", 2060, 3016, "VSS"), ("stock_m6", 1012, 2144, "VDD")]
    tall = [via for via in vias if via.kind == "stock_m6"][0]
    assert tall.height == 288 and tall.cut() == (1000, 2000, 1024, 2288)


def test_via_too_close_to_an_existing_cut_is_left_out():
    m5 = [Strap("M5", "VDD", 0, 1012, 0, 2400)]
    m6 = [Strap("M6", "VDD", 0, 1016, 0, 2400)]
    assert len(plan_vias(m5, m6, [1016], [], [], CutIndex([]))) == 1
    near = CutIndex([(1040, 1000, 1064, 1032)])
    assert plan_vias(m5, m6, [1016], [], [], near) == []


def test_new_vias_keep_the_cut_spacing_among_themselves():
    # a VDD and a VSS crossing one track apart diagonally are 24 nm by 32 nm apart, which is legal
    m5 = [Strap("M5", "VDD", 0, 1012, 0, 2400), Strap("M5", "VSS", 1, 1060, 0, 2400)]
    m6 = [Strap("M6", "VDD", 0, 1016, 0, 2400), Strap("M6", "VSS", 1, 1080, 0, 2400)]
    assert len(plan_vias(m5, m6, [1016, 1080], [], [], CutIndex([]))) == 2
    # a cut already 20 nm to the side of the VSS crossing takes that via out
    assert len(plan_vias(m5, m6, [1016, 1080], [], [], CutIndex([(1092, 1064, 1116, 1096)]))) == 1


def test_floating_straps_are_dropped():
    m5 = [Strap("M5", "VDD", 0, 12, 0, 2400), Strap("M5", "VDD", 2, 108, 0, 2400)]
    m6 = [Strap("M6", "VDD", 0, 16, 0, 2400)]
    vias = [Via("stock_m6", 12, 500, "VDD", m5[0], None, 288), Via("new", 12, 16, "VDD", m5[0], m6[0], 32)]
    keep = connected(m5, m6, vias)
    assert id(m5[0]) in keep and id(m6[0]) in keep and id(m5[1]) not in keep


def test_region_is_clipped_to_the_core():
    core = (1080, 1080, 108920, 108920)
    assert region_around((20000, 90000), 100000, core) == (1080, 40000, 70000, 108920)
    assert tracks_inside([12, 60, 1068, 1092, 1116], 1080, 1200, 24) == [1092, 1116]


def test_router_patches_are_read_from_the_nets_section():
    text = ("VIAS 1 ;\n    - v + RECT M5 ( -12 -144 ) ( 12 144 ) ;\nEND VIAS\n"
            "NETS 1 ;\n    - n1 ( u1 A ) + USE SIGNAL\n      + ROUTED M5 ( 79260 101580 ) ( * 101584 )\n"
            "      NEW M5 ( 79260 101584 ) RECT ( -12 0 12 57 ) \n      NEW M2 ( 79389 101565 ) RECT ( -23 -9 0 9 )  ;\n"
            "END NETS\n")
    assert patches(text, ["M5", "M6"]) == {"M5": [(79248, 101584, 79272, 101641)], "M6": []}
    assert patches("no nets here", ["M5"]) == {"M5": []}


def test_patch_beside_a_track_moves_the_strap_end():
    # the router's 57 nm patch above a via pad on the next track reaches 101641; a strap that restarts after a
    # wire on its own track may not start at 101664, 23 nm past the patch's end
    patch = (79248, 101584, 79272, 101641)
    pad = (79248, 101557, 79272, 101611)
    own = (79200, 101500, 79224, 101600)
    (first, second) = fill_layer("M5", [79212], (101000, 102400), [pad, patch, own], ["VDD"])
    assert second.start == 101688
    assert fill_layer("M5", [79212], (101000, 102400), [pad, own], ["VDD"])[1].start == 101664
