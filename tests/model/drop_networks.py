from dataclasses import dataclass, field

import numpy as np

from jessamine.model import DropModel, NetGraph


def net_graph(name, positions, resistors, feeds, loads, vias=()):
    """A grid graph from (x, y, level) positions, (a, b, ohms) wires, feed ids and (node, inst, share) loads.

    A wire takes the lower level of its two nodes."""
    positions = np.asarray(positions, dtype=np.int64).reshape(-1, 3)
    edges = [(a, b, ohms, 0, min(positions[a][2], positions[b][2])) for a, b, ohms in resistors]
    edges += [(a, b, ohms, 1, level) for a, b, ohms, level in vias]
    loads = list(loads)
    return NetGraph(
        name=name,
        node_x=positions[:, 0], node_y=positions[:, 1], node_layer=positions[:, 2].astype(np.int8),
        edge_a=np.array([e[0] for e in edges], dtype=np.int32),
        edge_b=np.array([e[1] for e in edges], dtype=np.int32),
        edge_g=np.array([1.0 / e[2] for e in edges]),
        edge_kind=np.array([e[3] for e in edges], dtype=np.int8),
        edge_layer=np.array([e[4] for e in edges], dtype=np.int8),
        feed_node=np.array(feeds, dtype=np.int32),
        load_node=np.array([l[0] for l in loads], dtype=np.int32),
        load_inst=np.array([l[1] for l in loads], dtype=np.int32),
        load_share=np.array([l[2] for l in loads], dtype=float),
    )


def quiet_ground(count):
    """A VSS net whose every cell sits on its feed, so the combined drop is the VDD drop alone."""
    return net_graph("ground", [(0, 0, 6), (1, 0, 6)], [(0, 1, 1.0)], [0],
                     [(0, i, 1.0) for i in range(count)])


@dataclass
class Row:
    kind: str
    layer: str
    x0: int
    y0: int
    x1: int
    y1: int
    net: str = "VDD"


@dataclass
class Candidate:
    id: int
    net: str
    edges: list
    hotspot: int = 1
    kind: str = "strap"
    rows: list = field(default_factory=list)
    anchors: list = field(default_factory=list)
    track_use: dict = field(default_factory=dict)
    layer: str = "M5"
    new_nodes: list = field(default_factory=list)
    couplings: list = field(default_factory=list)


def two_branch_model(current_a_total=0.015, current_m=0.011, current_c=0.018):
    """Feed f; node a 1 ohm from f; cell m 2 ohm below a; node c 2 ohm from f.

    Instances: 0 the cell at a, 1 the cell m, 2 the cell at c."""
    # nodes: 0 feed, 1 a, 2 m, 3 c
    positions = [(0, 0, 6), (1000, 0, 2), (1000, 1000, 1), (3000, 0, 2)]
    resistors = [(0, 1, 1.0), (1, 2, 2.0), (0, 3, 2.0)]
    loads = [(1, 0, 1.0), (2, 1, 1.0), (3, 2, 1.0)]
    power = net_graph("power", positions, resistors, [0], loads)
    currents = np.array([current_a_total - current_m, current_m, current_c])
    return DropModel(power, quiet_ground(3), currents, np.zeros(3, dtype=np.int8), 0.7)
