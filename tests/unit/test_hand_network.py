import numpy as np
import pytest

from jessamine.model import DropModel, reduce_edges
from networks import graph

# VDD: feed 0 -1 ohm- node 1 -2 ohm- node 2
# VSS: feed 0 -2 ohm- node 1, feed 0 -2 ohm- node 2, node 1 -1 ohm- node 2
# cell 0 draws 10 mA at node 1, cell 1 draws 5 mA at node 2 of each net
VDD_EDGES = [(0, 1, 1.0), (1, 2, 2.0)]
VSS_EDGES = [(0, 1, 2.0), (0, 2, 2.0), (1, 2, 1.0)]
CELL_LOADS = [(1, 0, 1.0), (2, 1, 1.0)]
NODES = [(0.0, 0.0, 1), (1.0, 0.0, 1), (2.0, 0.0, 1)]


def hand_model(loads=CELL_LOADS, currents=(0.010, 0.005), kinds=(0, 0)):
    power = graph("power", NODES, VDD_EDGES, [0], loads)
    ground = graph("ground", NODES, VSS_EDGES, [0], loads)
    return DropModel(power, ground, np.array(currents), np.array(kinds, dtype=np.int8), 0.7)


def test_both_nets_and_combined_drop():
    drops = hand_model().cell_drops()

    # VDD: 15 mA through 1 ohm, then 5 mA through 2 ohm
    assert drops.vdd == pytest.approx([0.015, 0.025], abs=1e-9)

    # VSS: [1.5 -1; -1 1.5] v = [10 5] mA gives v = [16 14] mV
    assert drops.vss == pytest.approx([0.016, 0.014], abs=1e-9)

    assert drops.combined == pytest.approx([0.031, 0.039], abs=1e-9)


def test_added_conductance_between_existing_nodes():
    start = hand_model()

    # a 2 ohm strap from the VDD feed to node 2: [1.5 -0.5; -0.5 1.0] v = [10 5] mA gives v = [10 10] mV
    update = reduce_edges("power", [(0, 2, 0.5)], 3)
    drops = start.extended([update]).cell_drops()
    assert drops.vdd == pytest.approx([0.010, 0.010], abs=1e-9)
    assert drops.vss == pytest.approx([0.016, 0.014], abs=1e-9)
    assert start.cell_drops().vdd == pytest.approx([0.015, 0.025], abs=1e-9)


def test_macro_current_raises_nearby_cells():
    # a macro (kind 1) draws 4 mA at node 2 of both nets
    loads = CELL_LOADS + [(2, 2, 1.0)]
    drops = hand_model(loads, currents=(0.010, 0.005, 0.004), kinds=(0, 0, 1)).cell_drops()

    # VDD: 19 mA through 1 ohm, then 9 mA through 2 ohm; VSS: [1.5 -1; -1 1.5] v = [10 9] mA
    assert drops.vdd[:2] == pytest.approx([0.019, 0.037], abs=1e-9)
    assert drops.vss[:2] == pytest.approx([0.0192, 0.0188], abs=1e-9)
    assert drops.combined[:2] == pytest.approx([0.0382, 0.0558], abs=1e-9)


def test_instance_spread_over_two_nodes():
    # cell 1 takes its 5 mA half at node 1 and half at node 2 of VDD
    loads = [(1, 0, 1.0), (1, 1, 0.5), (2, 1, 0.5)]
    power = graph("power", NODES, VDD_EDGES, [0], loads)
    ground = graph("ground", NODES, VSS_EDGES, [0], CELL_LOADS)
    drops = DropModel(power, ground, np.array([0.010, 0.005]), np.zeros(2, dtype=np.int8), 0.7).cell_drops()

    # node 1 at 15 mV, node 2 at 15 + 2.5 mA x 2 ohm = 20 mV; cell 1 sees the mean over its shares
    assert drops.vdd == pytest.approx([0.015, 0.0175], abs=1e-9)
