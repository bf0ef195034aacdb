import numpy as np
import pytest

from jessamine.hotspots import GridError, strap_pitch
from jessamine.legality import PIN, SUPPLY_WIRE, VIA_METAL
from jessamine.snapshot import GROUND_NET, POWER_NET

CORE = [1000, 1000, 61000, 41000]
LAYERS = [{"name": f"M{level}", "level": level, "direction": "H" if level % 2 == 0 else "V"} for level in range(1, 7)]


def snapshot_arrays(shapes):
    """Arrays of a snapshot's shape table from (level, x0, y0, x1, y1, net, kind) rows."""
    rows = np.asarray(shapes, dtype=np.int64).reshape(-1, 7)
    keys = ("shape_layer", "shape_x0", "shape_y0", "shape_x1", "shape_y1", "shape_net", "shape_kind")
    return {key: rows[:, column] for column, key in enumerate(keys)}


def stock_grid(m5_pitch=5400, m6_pitch=5400):
    """Rails on M1 and M2 every 0.27 um, M3 patches, M5 and M6 straps of both nets with VSS half a pitch over."""
    shapes = []
    for row, y in enumerate(range(1000, 41000, 270)):
        net = POWER_NET if row % 2 == 0 else GROUND_NET
        shapes += [(1, 1000, y - 9, 61000, y + 9, net, SUPPLY_WIRE), (2, 1000, y - 9, 61000, y + 9, net, SUPPLY_WIRE)]
    for x in range(2000, 61000, m5_pitch):
        for net, shift in ((POWER_NET, 0), (GROUND_NET, m5_pitch // 2)):
            shapes.append((5, x + shift - 60, 1300, x + shift + 60, 40700, net, SUPPLY_WIRE))
            shapes.append((3, x + shift - 45, 5000, x + shift + 45, 5034, net, SUPPLY_WIRE))
    for y in range(2000, 41000, m6_pitch):
        for net, shift in ((POWER_NET, 0), (GROUND_NET, m6_pitch // 2)):
            shapes.append((6, 1000, y + shift - 144, 61000, y + shift + 144, net, PIN))
            shapes.append((6, 1000, y + shift - 144, 61000, y + shift + 144, net, SUPPLY_WIRE))
    return shapes


def test_link_is_the_pitch_of_the_lowest_straps_on_the_tool_layers():
    meta = {"core": CORE, "layers": LAYERS}
    assert strap_pitch(meta, snapshot_arrays(stock_grid()), 3) == 5400
    # a block whose M5 straps stand at 10.8 um is linked at 10.8 um, whatever its M6 pitch
    assert strap_pitch(meta, snapshot_arrays(stock_grid(m5_pitch=10800, m6_pitch=4320)), 3) == 10800
    assert strap_pitch(meta, snapshot_arrays(stock_grid(m5_pitch=10800, m6_pitch=4320)), 6) == 4320


def test_short_pieces_and_gaps_over_macros_do_not_move_the_pitch():
    shapes = stock_grid()
    # an M4 macro ring and M5 straps broken over a macro on two of the lines
    shapes += [(4, 20000, 20000, 30000, 20100, POWER_NET, SUPPLY_WIRE),
               (4, 20000, 29900, 30000, 30000, POWER_NET, SUPPLY_WIRE)]
    shapes = [shape for shape in shapes if not (shape[0] == 5 and shape[1] in (7340, 12740))]
    shapes += [(5, 7340, 1300, 7460, 18000, POWER_NET, SUPPLY_WIRE),
               (5, 7340, 31000, 7460, 40700, POWER_NET, SUPPLY_WIRE)]
    assert strap_pitch({"core": CORE, "layers": LAYERS}, snapshot_arrays(shapes), 3) == 5400


def test_a_grid_without_straps_on_the_tool_layers_is_an_error():
    # rails, and an M5 shape that is via metal, not a strap
    shapes = [shape for shape in stock_grid() if shape[0] <= 2] + [(5, 2000, 1300, 2120, 40700, POWER_NET, VIA_METAL)]
    with pytest.raises(GridError, match="no supply straps from level 3 up"):
        strap_pitch({"core": CORE, "layers": LAYERS}, snapshot_arrays(shapes), 3)
