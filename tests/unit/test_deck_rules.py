import json

import numpy as np
import pytest

from jessamine.legality import Rules, shape_rules
from unit_cases import CASES


@pytest.fixture(scope="module")
def rules():
    return Rules.from_meta(json.loads((CASES / "deck" / "asap7_layers.json").read_text()))


def verdicts(rules, layer, boxes):
    return list(shape_rules(rules.metal(layer), np.array(boxes, dtype=np.int64)))


def test_strap_ends_on_grid_pass(rules):
    assert verdicts(rules, "M5", [[9984, 1992, 10008, 7392]]) == [""]
    assert verdicts(rules, "M4", [[40032, 7968, 46008, 7992]]) == [""]
    assert verdicts(rules, "M6", [[1024, 1008, 6016, 1040]]) == [""]


def test_strap_end_off_grid_is_rejected(rules):
    # a signal wire ends at y = 2400 nm on the 24 nm grid; a strap that stops 40 nm short of it ends 8 nm off
    (verdict,) = verdicts(rules, "M5", [[9984, 1992, 10008, 2400 - 40]])
    assert "grid" in verdict
    (verdict,) = verdicts(rules, "M4", [[40040, 7968, 46008, 7992]])
    assert "grid" in verdict


def test_m6_ends_on_the_32nm_grid(rules):
    # 1008 nm lies on the 24 nm grid of M4 and M5 but not on the 32 nm grid of M6
    (verdict,) = verdicts(rules, "M6", [[1008, 1008, 6016, 1040]])
    assert "grid" in verdict
    assert verdicts(rules, "M4", [[1008, 7968, 6024, 7992]]) == [""]


def test_stack_pad_min_area(rules):
    # sized by the enclosure alone, an M4 landing pad of 48 x 24 nm has 0.00115 um2, under 0.002 um2
    (verdict,) = verdicts(rules, "M4", [[9984, 2160, 10032, 2184]])
    assert "area" in verdict
    (verdict,) = verdicts(rules, "M5", [[9984, 2160, 10008, 2208]])
    assert "area" in verdict

    # 96 x 24 nm (0.0023 um2) with both ends on the grid is legal
    assert verdicts(rules, "M4", [[9960, 2160, 10056, 2184]]) == [""]
    assert verdicts(rules, "M5", [[9984, 2136, 10008, 2232]]) == [""]


def test_m6_width_table(rules):
    # the technology LEF's M6 width table: 32, 160, 288, 416 and 544 nm; widths between them are illegal
    for width in (32, 160, 288, 416, 544):
        assert verdicts(rules, "M6", [[1024, 1024, 6016, 1024 + width]]) == [""], width
    (verdict,) = verdicts(rules, "M6", [[1024, 1024, 6016, 1024 + 352]])
    assert verdict == "width"
