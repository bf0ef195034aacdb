import tomllib
from dataclasses import dataclass, field

import numpy as np

from jessamine.model import DropModel, NetGraph
from jessamine.selection import Settings, hotspots_of
from unit_cases import CASES, Candidate


@dataclass
class Case:
    model: DropModel
    candidates: list
    settings: Settings
    cell_x: np.ndarray
    cell_y: np.ndarray

    def hotspots(self):
        return hotspots_of(self.model, self.cell_x, self.cell_y, self.settings)


def graph(name, nodes, resistors, feeds, loads):
    """A supply net from nodes (x_um, y_um, level), resistors (a, b, ohms) and loads (node, instance, share)."""
    return NetGraph(
        name=name,
        node_x=np.array([round(node[0] * 1000) for node in nodes], dtype=np.int64),
        node_y=np.array([round(node[1] * 1000) for node in nodes], dtype=np.int64),
        node_layer=np.array([node[2] for node in nodes], dtype=np.int8),
        edge_a=np.array([edge[0] for edge in resistors], dtype=np.int32),
        edge_b=np.array([edge[1] for edge in resistors], dtype=np.int32),
        edge_g=np.array([1.0 / edge[2] for edge in resistors]),
        edge_kind=np.zeros(len(resistors), dtype=np.int8),
        edge_layer=np.array([min(nodes[edge[0]][2], nodes[edge[1]][2]) for edge in resistors], dtype=np.int8),
        feed_node=np.array(feeds, dtype=np.int32),
        load_node=np.array([load[0] for load in loads], dtype=np.int32),
        load_inst=np.array([load[1] for load in loads], dtype=np.int32),
        load_share=np.array([load[2] for load in loads], dtype=np.float64),
    )


def load_case(name):
    """A VDD network of tests/cases/networks/NAME.toml; every cell sits on the VSS feed, so VSS adds nothing."""
    data = tomllib.loads((CASES / "networks" / f"{name}.toml").read_text())
    cells = data["cells"]
    power = graph("power", data["nodes"], data["resistors"], data["feeds"],
                  [(node, index, 1.0) for index, (node, _) in enumerate(cells)])
    ground = graph("ground", [(0.0, 0.0, 6), (1.0, 0.0, 6)], [(0, 1, 1.0)], [0],
                   [(0, index, 1.0) for index in range(len(cells))])
    currents = np.array([milliamps * 1e-3 for _, milliamps in cells])
    model = DropModel(power, ground, currents, np.zeros(len(cells), dtype=np.int8), 0.7)
    candidates = [Candidate(number, "power", [(a, b, 1.0 / ohms)], hotspot=hotspot)
                  for number, a, b, ohms, hotspot in data["candidates"]]
    settings = Settings(limit=data["limit_mv"] * 1e-3, threshold=data["threshold_mv"] * 1e-3,
                        link=round(data["link_um"] * 1000))
    positions = [data["nodes"][node] for node, _ in cells]
    cell_x = np.array([round(position[0] * 1000) for position in positions], dtype=np.int64)
    cell_y = np.array([round(position[1] * 1000) for position in positions], dtype=np.int64)
    return Case(model, candidates, settings, cell_x, cell_y)
