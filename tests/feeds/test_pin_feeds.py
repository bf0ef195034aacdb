import tomllib
from pathlib import Path

import numpy as np
import pytest

from jessamine.compare import solve_drop
from jessamine.feeds import FeedError, pin_sources
from jessamine.odb import discretize
from jessamine.odb.discretize import Geometry, Metal
from jessamine.snapshot import Grid

ROOT = Path(__file__).resolve().parents[2]
CASE = tomllib.loads((ROOT / "tests/cases/feeds/strap_and_rail.toml").read_text())
DBU = 1000
LEVELS = {"M1": 1, "M2": 2, "M5": 5, "M6": 6}


def metals():
    return {
        5: Metal(5, "M5", False, 48, 0.463, 11.8),
        6: Metal(6, "M6", True, 64, 0.380, 8.2),
    }


def geometry():
    """The case's net as the snapshot reads it: its wires, its pins as plain wires, one via and the cell pin."""
    shapes = Geometry()
    shapes.rects += [tuple(rect) for rect in CASE["rects"]]
    shapes.rects += [(LEVELS[layer], *box) for layer, *box in CASE["block_pins"]]
    for bottom, top, x, y, cuts in CASE["vias"]:
        cut = np.array([(x - 12, y - 12, x + 12, y + 12)], dtype=np.int64)
        shapes.vias.append((bottom, top, (x - 60, y - 144, x + 60, y + 144), (x, y), cut, np.array([cuts])))
    level, x, y = CASE["cell_pin"]
    shapes.terminals.append((level, x, y, 0))
    shapes.iterms.append((0, x, y))
    wires = [(rect[0], tuple(rect[1:])) for rect in shapes.rects]
    return shapes, wires


def cell_drop_mv(network):
    grid = Grid("VDD", network.node_x, network.node_y, network.node_level, network.edge_a, network.edge_b,
                network.edge_g, network.edge_kind, network.edge_layer, network.feed_node, network.load_node,
                network.load_inst, network.load_share)
    drop = solve_drop(grid, np.array([CASE["current_ma"] * 1e-3]))
    return float(grid.instance_value(drop, 1)[0]) * 1e3


def pin_fed():
    shapes, wires = geometry()
    pins = pin_sources("VDD", [(layer, box) for layer, *box in CASE["block_pins"]], LEVELS)
    boxes = [(LEVELS[layer], *box) for layer, box in pins]
    return discretize.build_held(shapes, metals(), DBU, boxes, wires)


def test_pins_on_the_top_pin_layer_are_the_sources():
    pins = pin_sources("VDD", [(layer, box) for layer, *box in CASE["block_pins"]], LEVELS)
    assert pins == [("M6", (0, 10000, 20000, 10288))]


def test_only_pins_on_a_pad_count_where_any_lies_on_one():
    pins = [("M6", (0, 0, 100, 10)), ("M6", (0, 50, 100, 60)), ("M5", (0, 200, 10, 300))]
    assert pin_sources("VDD", pins, LEVELS, pads=[(-5, 40, 120, 70)]) == [("M6", (0, 50, 100, 60))]
    assert pin_sources("VDD", pins, LEVELS, pads=[(-5, 190, 20, 310)]) == [("M5", (0, 200, 10, 300))]


def test_every_node_on_the_pin_shapes_is_held_and_none_elsewhere():
    network = pin_fed()
    on_pin = np.flatnonzero(network.node_level == 6)
    assert len(on_pin) > 20
    assert sorted(network.feed_node.tolist()) == sorted(on_pin.tolist())


def test_drop_of_a_pin_fed_cell_is_one_cut_and_its_rail():
    assert cell_drop_mv(pin_fed()) == pytest.approx(CASE["pins_drop_mv"], abs=0.001)


def test_point_feed_holds_only_the_nodes_under_its_square():
    shapes, wires = geometry()
    layer, x_um, y_um = CASE["point"]
    network = discretize.build_fed(shapes, metals(), DBU, [(LEVELS[layer], round(x_um * DBU), round(y_um * DBU))],
                                   wires)
    held = network.feed_node.tolist()
    assert len(held) == 1 and abs(int(network.node_x[held[0]]) - 15000) <= 144
    # the M6 strap from the held node to the node that took the via's top adds its own share
    via_top = next(int(network.node_x[a if network.node_level[a] == 6 else b])
                   for a, b, kind in zip(network.edge_a, network.edge_b, network.edge_kind) if kind == 1)
    strap_ohms = 0.380 * abs(int(network.node_x[held[0]]) - via_top) / 288
    assert cell_drop_mv(network) == pytest.approx(CASE["pins_drop_mv"] + strap_ohms * CASE["current_ma"], abs=0.001)


def test_net_without_pins_is_an_error_naming_the_net():
    with pytest.raises(FeedError, match=r"^VSS has no block pin and no feed point"):
        pin_sources("VSS", [], LEVELS)
    # a pin on a layer the technology does not route counts as none
    with pytest.raises(FeedError, match=r"^VSS has no block pin"):
        pin_sources("VSS", [("AP", (0, 0, 10, 10))], LEVELS)


def test_network_with_no_source_pin_is_an_error():
    shapes, wires = geometry()
    with pytest.raises(discretize.GridError, match="no grid node lies under any source pin"):
        discretize.build_held(shapes, metals(), DBU, [], wires)
