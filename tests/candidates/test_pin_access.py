import json
from pathlib import Path

import numpy as np
import pytest

from jessamine.candidates import Generator, Protection
from jessamine.legality import GROUND_NET
from jessamine.pin_access import PinAccess, blocked_cells, blocking, used_levels
from jessamine.report import barred_counts
from jessamine.selection import normal_cause
from synthetic import Builder, Spot

CASE = json.loads((Path(__file__).resolve().parents[1] / "cases/pin_access/flop_beside_pad.json").read_text())
LEVELS = {"M1": 1, "M2": 2, "M3": 3, "M4": 4}


def masks(cells):
    return [sum(1 << level for level in cell["pin_levels"]) for cell in cells]


def flagged(cells, wires):
    found = blocked_cells([cell["box"] for cell in cells], masks(cells), [LEVELS[layer] for layer, _ in wires],
                          [box for _, box in wires])
    return [cell["name"] for cell, bad in zip(cells, found) if bad]


def test_the_flop_above_the_pad_is_flagged_and_the_or3_below_is_not():
    pad = CASE["pad"]
    assert flagged(CASE["cells"], [(pad["layer"], pad["box"])]) == CASE["flagged"]


@pytest.mark.parametrize("pad", CASE["clear_pads"], ids=lambda pad: pad["why"])
def test_a_pad_clear_of_the_flop_blocks_nothing(pad):
    assert flagged(CASE["cells"], [(pad["layer"], pad["box"])]) == []


def test_what_counts_as_a_blocking_wire():
    cells = [{"name": "m1", "box": [0, 0, 540, 270], "pin_levels": [1]},
             {"name": "m2", "box": [540, 0, 1080, 270], "pin_levels": [1, 2]},
             {"name": "m4", "box": [1080, 0, 1620, 270], "pin_levels": [4]}]
    # a vertical M2 piece blocks cells with M1 pins, since they use M2 for access
    assert flagged(cells, [("M2", (100, 252, 118, 289))]) == ["m1"]
    assert flagged(cells, [("M3", (100, 252, 118, 289))]) == []
    assert flagged(cells, [("M3", (600, 252, 618, 289))]) == ["m2"]
    # wires as wide as they are tall, horizontal ones and those on M4 count for nothing
    assert flagged(cells, [("M3", (600, 252, 637, 289))]) == []
    assert flagged(cells, [("M3", (600, 252, 640, 289))]) == []
    assert flagged(cells, [("M4", (1200, 252, 1224, 289)), ("M2", (1200, 252, 1218, 289))]) == []
    # a wire spanning several cells blocks each of them
    assert flagged(cells, [("M2", (500, 100, 1100, 1000))]) == ["m1", "m2"]
    assert list(used_levels([0b10, 0b100, 0b1000, 0b10000])) == [0b110, 0b1100, 0b11000, 0]
    assert list(blocking([2, 3, 3, 4], [(0, 0, 18, 37), (0, 0, 18, 37), (0, 0, 37, 37), (0, 0, 24, 48)])) == [
        True, True, False, False]


def test_the_index_finds_cells_across_its_bins():
    # cells on a long row, one of them over a bin edge, and a tall wire over several bins
    boxes = [(x, 0, x + 270, 270) for x in range(0, 10000, 270)] + [(1900, 270, 2200, 540)]
    access = PinAccess(boxes, [0b110] * len(boxes))
    assert list(access.cells_under(3, (1990, 0, 2008, 4100))) == [7, len(boxes) - 1]
    assert list(access.cells_under(3, (2160, 260, 2178, 300))) == [8, len(boxes) - 1]
    assert list(access.first_blocked(3, [(2160, 260, 2178, 300), (20000, 0, 20018, 37)])) == [8, -1]


# the case on the synthetic block: its rail at y = 34.29 um moves onto the block's ground rail at 17.28 um

SHIFT = 34290 - 17280


def moved(box):
    return (box[0], box[1] - SHIFT, box[2], box[3] - SHIFT)


@pytest.fixture(scope="module")
def layout():
    builder = Builder()
    for cell in CASE["cells"]:
        builder.cell(moved(cell["box"]), cell["pin_levels"])
    return builder.layout()


def test_legality_refuses_the_pad_for_the_pin_access_of_the_flop(layout):
    occupancy = layout.occupancy
    before = occupancy.refused["pin-access"]
    problem = occupancy.check_metal("M3", [moved(CASE["pad"]["box"])], GROUND_NET)[0]
    assert problem is not None and problem.rule == "pin-access"
    assert problem.instance == [cell["name"] for cell in CASE["cells"]].index("flop")
    assert occupancy.refused["pin-access"] == before + 1
    for pad in CASE["clear_pads"]:
        assert occupancy.check_metal("M3", [moved(pad["box"])], GROUND_NET) == [None]
    # the same metal inside a via is not held to the rule
    assert occupancy.check_metal("M3", [moved(CASE["pad"]["box"])], GROUND_NET, drawn=[False]) == [None]


def generation(pin_levels):
    """Candidates around a hot spot on a block whose rows under it are filled with cells of the given pin
    levels, and the cells' boxes."""
    builder = Builder()
    cells = [(1080, y, 20520, y + 270) for y in range(2700, 6480, 270)]
    for box in cells:
        builder.cell(box, pin_levels)
    layout = builder.layout()
    generator = Generator(layout, Protection(layout, [], 0.5))
    return generator.generate([Spot(1, (4000, 4000, 4400, 4400))], 7.0), cells


def m3_wires(candidates):
    return [row.box for candidate in candidates for row in candidate.rows if row.kind == "wire" and row.layer == "M3"]


def test_generation_bars_pads_over_cells_with_m2_pins_under_its_own_cause():
    found, cells = generation({1, 2})
    assert found.barred[1]["pin-access"] > 0
    wires = m3_wires(found.candidates)
    assert not blocked_cells(cells, [0b110] * len(cells), [3] * len(wires), wires).any()

    # cells with M1 pins only leave the M3 pads free, and more of them are made
    free, _ = generation({1})
    assert free.barred[1].get("pin-access", 0) == 0
    assert blocked_cells(cells, [0b110] * len(cells), [3] * len(m3_wires(free.candidates)),
                         m3_wires(free.candidates)).any()
    assert len(m3_wires(free.candidates)) > len(wires)


def test_the_report_and_the_leftover_reasons_read_the_cause():
    assert barred_counts({1: {"pin-access": 3}, 2: {"pin-access": 4}}, {})["pin access (pad checks)"] == 7
    assert normal_cause("pin-access") == "no-free-track"
