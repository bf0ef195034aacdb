import json
from pathlib import Path

import pytest

from baseline import (RULES, Strap, blocking_stacks, placement_faults, plan_stacks, stack_change_rows,
                      track_nets)
from jessamine.legality import GROUND_NET, POWER_NET, Occupancy, Rules, ShapeSet

CASES = Path(__file__).resolve().parents[1] / "cases" / "baseline"
NET_IDS = {"VDD": POWER_NET, "VSS": GROUND_NET}
WIDTH = RULES["M5"]["width"]


@pytest.fixture(scope="module")
def rules():
    return Rules.from_meta(json.loads((CASES / "asap7_stack_rules.json").read_text()))


def scenarios():
    return json.loads((CASES / "stacks.json").read_text())


def occupancy_of(rules, case, common):
    metals = {layer: [list(row) for row in rows] for layer, rows in common["rails"].items()}
    metals.update(case.get("replace_rails", {}))
    for layer, rows in case.get("metals", {}).items():
        metals.setdefault(layer, []).extend(rows)
    shapes = {layer: ShapeSet([row[:4] for row in rows], [row[4] for row in rows], [row[5] for row in rows])
              for layer, rows in metals.items()}
    cuts = {layer: ShapeSet([row[:4] for row in rows], [row[4] for row in rows])
            for layer, rows in case.get("cuts", {}).items()}
    return Occupancy(rules, shapes, cuts)


def straps_of(case):
    return [Strap("M5", net, track, x, start, end) for net, track, x, start, end in case["straps"]]


@pytest.mark.parametrize("name", sorted(scenarios()["cases"]))
def test_stacks_against_blockers(rules, name):
    common = scenarios()
    case = common["cases"][name]
    stacks, skipped = plan_stacks(rules, occupancy_of(rules, case, common), straps_of(case), NET_IDS, WIDTH)
    assert [[stack.kind, stack.net, stack.x, stack.y] for stack in stacks] == case["stacks"]
    assert dict(skipped) == case["skipped"]


def test_a_rail_stack_runs_from_m2_to_m5(rules):
    common = scenarios()
    case = common["cases"]["rails_of_its_own_net"]
    stacks, _ = plan_stacks(rules, occupancy_of(rules, case, common), straps_of(case), NET_IDS, WIDTH)
    first = stacks[0]
    assert [cut for cut, *_ in first.vias] == ["V2", "V3", "V4"]
    assert [layer for layer, _ in first.wires] == ["M3", "M4"]

    # the bottom lands inside the rail at y = 1080 and the top inside the strap
    metals = first.metals(rules)
    m2 = [box for layer, box in metals if layer == "M2"]
    m5 = [box for layer, box in metals if layer == "M5"]
    assert m2 and all(0 <= x0 and 1071 <= y0 and x1 <= 20000 and y1 <= 1089 for x0, y0, x1, y1 in m2)
    assert m5 and all(1008 <= x0 and x1 <= 1032 for x0, _, x1, _ in m5)

    rows = stack_change_rows(stacks)
    assert [(row.kind, row.layer) for row in rows[:5]] == [("wire", "M3"), ("wire", "M4"), ("via", "V2"),
                                                          ("via", "V3"), ("via", "V4")]
    assert {row.net for row in rows} == {"VDD"}


def test_stacks_over_a_flagged_cell_are_found(rules):
    common = scenarios()
    case = common["cases"]["rails_of_its_own_net"]
    stacks, _ = plan_stacks(rules, occupancy_of(rules, case, common), straps_of(case), NET_IDS, WIDTH)

    # a cell in the row above the rail at 1080 lies under the first stack's M3 pad; one far off lies under none
    over, far = (900, 1080, 1200, 1350), (5000, 1080, 5300, 1350)
    hit, alone = blocking_stacks(stacks, rules, [over, far])
    assert hit == {0}
    assert alone == [far]


def test_tracks_alternate_by_their_index_in_the_grid():
    assert track_nets(0, 3, "VDD", "VSS") == ["VDD", "VSS", "VDD"]
    assert track_nets(3, 4, "VDD", "VSS") == ["VSS", "VDD", "VSS", "VDD"]


def test_placement_log_names_the_blocked_cells():
    faults = placement_faults((CASES / "blocked_layers.log").read_text())
    assert faults == {"Blocked layers": ["_40611_", "core[2].reader.busy$_DFFE_PN0P_"]}
    assert placement_faults("RESULT 0\n") == {}


def test_placement_log_without_a_verdict_is_an_error():
    with pytest.raises(RuntimeError):
        placement_faults("[WARNING DPL-0010] Blocked layers check failed (2).\n _40611_\n")
    with pytest.raises(RuntimeError):
        placement_faults("RESULT 1 DPL-0033\n")
