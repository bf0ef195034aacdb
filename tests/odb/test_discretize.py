import numpy as np
import pytest

from jessamine.odb import discretize
from jessamine.odb.discretize import Geometry, GridError, Metal

DBU = 1000
RAIL = (0, -9, 500, 9)


def metals():
    return {
        1: Metal(1, "M1", False, 36, 1.268, 17.2),
        2: Metal(2, "M2", True, 36, 0.832, 17.2),
        5: Metal(5, "M5", False, 48, 0.463, 11.8),
        6: Metal(6, "M6", True, 64, 0.380, 8.2),
    }


def rail_geometry():
    """An M1 and an M2 rail joined by one long via array of 14 cuts on a 36 nm pitch."""
    cuts = np.array([(x - 9, -9, x + 9, 9) for x in range(18, 500, 36)], dtype=np.int64)
    geometry = Geometry()
    geometry.rects += [(1, *RAIL), (2, *RAIL)]
    geometry.vias.append((1, 2, RAIL, (250, 0), cuts, np.ones(len(cuts), dtype=np.int64)))
    return geometry


def edges(network, kind):
    pick = network.edge_kind == kind
    return sorted((int(network.node_x[a]), int(network.node_level[a]), int(network.node_x[b]),
                   int(network.node_level[b]), round(float(g), 9))
                  for a, b, g in zip(network.edge_a[pick], network.edge_b[pick], network.edge_g[pick]))


def test_long_via_array_folds_cuts_within_half_a_node_pitch():
    # node pitch on M1 and M2 is ten tracks (360 nm): each kept node takes the cuts within 180 nm
    # after it, the rail centre (250) included, so nodes stay at 18, 234 and 450
    network = discretize.build(rail_geometry(), metals(), DBU)
    assert sorted(set(network.node_x.tolist())) == [18, 234, 450]
    assert edges(network, 1) == [(18, 1, 18, 2, round(6 / 17.2, 9)), (234, 1, 234, 2, round(6 / 17.2, 9)),
                                 (450, 1, 450, 2, round(2 / 17.2, 9))]
    rail = [edge for edge in edges(network, 0) if edge[1] == 1]
    assert rail == [(18, 1, 234, 1, round(18 / (216 * 1.268), 9)), (234, 1, 450, 1, round(18 / (216 * 1.268), 9))]


def test_small_via_is_one_resistor_at_its_origin_with_all_cuts():
    geometry = Geometry()
    geometry.rects += [(5, 940, 0, 1060, 3000), (6, 0, 1356, 5000, 1644)]
    cuts = np.array([(959, 1356, 983, 1644), (1017, 1356, 1041, 1644)], dtype=np.int64)
    geometry.vias.append((5, 6, (940, 1356, 1060, 1644), (1000, 1500), cuts, np.array([8, 8])))
    network = discretize.build(geometry, metals(), DBU)
    vias = edges(network, 1)
    assert len(vias) == 1 and vias[0][4] == round(16 / 11.8, 9)


def test_cell_pin_loads_the_node_that_absorbed_its_terminal():
    geometry = rail_geometry()
    geometry.terminals.append((1, 100, 0, 0))
    geometry.iterms.append((7, 100, 0))
    network = discretize.build(geometry, metals(), DBU)
    assert network.load_inst.tolist() == [7]
    node = network.load_node[0]
    assert (network.node_x[node], network.node_level[node]) == (18, 1)


def test_pin_spread_over_several_nodes_gets_its_own_node():
    geometry = rail_geometry()
    geometry.terminals += [(1, 30, 0, 0), (1, 460, 0, 0)]
    geometry.iterms.append((3, 245, 0))
    network = discretize.build(geometry, metals(), DBU)
    node = network.load_node[0]
    assert node == len(network.node_x) - 1
    links = network.edge_kind == 2
    assert links.sum() == 2 and np.allclose(network.edge_g[links], 1000.0)


def test_feed_pin_is_stretched_to_the_nearest_node_as_the_sign_off_script_does():
    # M6 fill nodes stand at 320, 960, 1600, ...; the pin centred at 1200 folds into 960,
    # so the pin holds no node until it is stretched left to 959
    strap = (0, 0, 5000, 288)
    geometry = Geometry()
    geometry.rects.append((6, *strap))
    network = discretize.build_fed(geometry, metals(), DBU, [(6, 1200, 144)], [(6, strap)])
    assert [int(network.node_x[node]) for node in network.feed_node] == [960]
    assert geometry.sources == [(6, 959, 0, 1344, 288)]


def test_feed_point_off_the_net_is_an_input_error():
    geometry = Geometry()
    geometry.rects.append((6, 0, 0, 5000, 288))
    with pytest.raises(GridError):
        discretize.build_fed(geometry, metals(), DBU, [(6, 1200, 900)], [(6, (0, 0, 5000, 288))])


def test_bumps_slice_a_vertical_layer_across_and_a_horizontal_layer_along():
    # checked against PSM's node dump: an M1 rail stays whole under a bump, an M6 strap is cut at one
    rail = discretize.slice_shapes([(1, 0, -9, 2000, 9), (1, 1000, -9, 1200, 60)], metals())[0]
    assert sorted(map(tuple, rail.tolist())) == [(1, 0, -9, 2000, 9), (1, 1000, 9, 1200, 60)]
    strap = discretize.slice_shapes([(6, 0, 0, 5000, 288), (6, 2000, 200, 2400, 500)], metals())[0]
    assert sorted(map(tuple, strap.tolist())) == [(6, 0, 0, 2000, 288), (6, 2000, 0, 2400, 500),
                                                  (6, 2400, 0, 5000, 288)]
