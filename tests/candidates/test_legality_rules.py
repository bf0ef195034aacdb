import numpy as np
import pytest

from jessamine.legality import (MACRO_SUPPLY_PIN, OBSTRUCTION, POWER_NET, Occupancy, ShapeSet, cut_conflicts,
                                metal_conflicts, via_box, via_shapes)
from synthetic import Builder

GROUND_NET = -3


@pytest.fixture(scope="module")
def rules():
    return Builder(size=10800).layout().rules


def conflict(rules, layer, new, old, old_net=0, net=POWER_NET):
    verdict, _ = metal_conflicts(rules.metal(layer), np.array([new]), net,
                                 ShapeSet(np.array(old), np.full(len(old), old_net)))
    return verdict[0]


def test_m5_neighbour_on_the_next_track(rules):
    strap = (9996, 2016, 10020, 7992)
    # a long signal wire on the next track: 24 nm apart and a long parallel run
    assert conflict(rules, "M5", strap, [(10044, 1008, 10068, 9000)]) == ""
    # a 40 nm wire piece beside the strap: parallel run under 44 nm (M5.S.5)
    assert conflict(rules, "M5", strap, [(10044, 4008, 10068, 4048)]) == "parallel-run"
    # a wire on the next track that runs along the strap and ends 38 nm past its end (end-of-line keep-out)
    assert conflict(rules, "M5", strap, [(10044, 7000, 10068, 8030)]) == "end-keepout"
    assert conflict(rules, "M5", strap, [(10044, 7000, 10068, 8040)]) == ""


def test_m5_line_ends(rules):
    strap = (9996, 2016, 10020, 7992)
    assert conflict(rules, "M5", strap, [(9996, 8024, 10020, 9000)]) in ("end-spacing", "end-keepout")
    assert conflict(rules, "M5", strap, [(9996, 8040, 10020, 9000)]) == ""
    # tip to tip two tracks over, 30 nm apart along the track (M5.S.3)
    assert conflict(rules, "M5", strap, [(10092, 8022, 10116, 9000)]) == "end-spacing"
    # three tracks over the tips may meet
    assert conflict(rules, "M5", strap, [(10140, 8022, 10164, 9000)]) == ""


def test_wide_strap_needs_wide_spacing(rules):
    wide = (9948, 2016, 10068, 7992)
    assert conflict(rules, "M5", wide, [(10116, 1008, 10140, 9000)]) == "spacing"
    assert conflict(rules, "M5", wide, [(10140, 1008, 10164, 9000)]) == ""


def test_short_to_other_net_and_merge_with_own(rules):
    strap = (9996, 2016, 10020, 7992)
    assert conflict(rules, "M5", strap, [(9996, 4000, 10020, 4400)], old_net=3) == "short"
    assert conflict(rules, "M5", strap, [(9996, 4000, 10020, 4400)], old_net=POWER_NET) == ""


def test_pad_on_a_macro_pin_ignores_the_obstruction(rules):
    occupancy = Occupancy(rules, {"M4": ShapeSet(np.array([[0, 0, 8360, 42000], [48, 384, 8312, 480]]),
                                                 np.array([-1, POWER_NET]),
                                                 np.array([OBSTRUCTION, MACRO_SUPPLY_PIN]))}, {})
    on_pin = (1000, 420, 1046, 444)
    assert occupancy.check_metal("M4", [on_pin], POWER_NET) == [None]
    (problem,) = occupancy.check_metal("M4", [on_pin], GROUND_NET)
    assert problem is not None and problem.rule == "short"
    off_pin = (1000, 600, 1096, 624)
    (problem,) = occupancy.check_metal("M4", [off_pin], POWER_NET)
    assert problem is not None and problem.kind == OBSTRUCTION


def test_cut_spacing(rules):
    rule = rules.cut("V4")
    old = ShapeSet(np.array([[1000, 1000, 1024, 1024]]), np.array([5]))
    near = np.array([[1054, 1000, 1078, 1024]])
    far = np.array([[1058, 1000, 1082, 1024]])
    assert cut_conflicts(rule, near, POWER_NET, old)[0][0] == "cut-spacing"
    assert cut_conflicts(rule, far, POWER_NET, old)[0][0] == ""


def test_via_rows_round_trip(rules):
    # V5 under a 288 nm M6 strap takes the cut class as long as the strap is wide
    box = via_box(rules, "V5", (10008, 5000), 288)
    shapes = via_shapes(rules, "V5", box)
    (cut,) = shapes.cuts
    assert (cut[2] - cut[0], cut[3] - cut[1]) == (24, 288)
    assert shapes.below == (9996, 4845, 10020, 5155)
    assert shapes.above == (9985, 4856, 10031, 5144)

    # a two-cut V4 on a 120 nm M5 strap
    box = via_box(rules, "V4", (10008, 5000), 24, 1, 2)
    shapes = via_shapes(rules, "V4", box, 1, 2)
    assert [c[2] - c[0] for c in shapes.cuts] == [24, 24] and shapes.cuts[1][0] - shapes.cuts[0][2] == 34

    with pytest.raises(Exception):
        via_shapes(rules, "V4", (10000, 5000, 10003, 5003))


def test_stack_pads_reach_minimum_area_on_grid(rules):
    from jessamine.candidates import stack_rows

    wires, vias = stack_rows(rules, 10020, 5130, 2, 6, y_high=5274, top_width=288)
    pads = dict(wires)
    assert set(pads) == {"M3", "M4", "M5"}
    for layer, (x0, y0, x1, y1) in pads.items():
        rule = rules.metal(layer)
        assert (x1 - x0) * (y1 - y0) >= rule.min_area
        if rule.grid:
            ends = (x0, x1) if rule.direction == "H" else (y0, y1)
            assert all(end % rule.grid == 0 for end in ends), (layer, ends)
    # the M5 pad bridges the rail's V4 and the V5 bar under the 288 nm strap
    assert [via[0] for via in vias] == ["V2", "V3", "V4", "V5"]
    v5 = via_shapes(rules, "V5", vias[3][1])
    assert pads["M5"][1] <= v5.below[1] and pads["M5"][3] >= v5.below[3]
