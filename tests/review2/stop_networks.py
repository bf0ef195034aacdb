import numpy as np

from jessamine.model import DropModel
from jessamine.selection import LayerRule, Rules

from drop_networks import Candidate, Row, net_graph, quiet_ground

# M5 tracks 36 nm apart, so straps 36 nm apart are neighbours on adjacent tracks
RULES = Rules(metals={"M5": LayerRule("V", 36, 18, 30)}, cuts={})
LIMIT = 0.035


def network(cells, volts=0.7):
    """Each cell on a node of its own, one ohm from the feed: cells are (x in dbu, current in A)."""
    positions = [(0, 0, 6)] + [(x, 0, 5) for x, _ in cells]
    resistors = [(0, number, 1.0) for number in range(1, len(cells) + 1)]
    loads = [(number, number - 1, 1.0) for number in range(1, len(cells) + 1)]
    power = net_graph("power", positions, resistors, [0], loads)
    currents = np.array([current for _, current in cells])
    return DropModel(power, quiet_ground(len(cells)), currents, np.zeros(len(cells), np.int8), volts)


def strap(number, node, siemens, hotspot=None, track=None, length=5000):
    """A strap across a cell's ohm to the feed. track places its M5 wire at x = 36 * track."""
    rows = [] if track is None else [Row("wire", "M5", 36 * track - 9, 0, 36 * track + 9, length)]
    return Candidate(number, "power", [(0, node, siemens)], hotspot=hotspot, rows=rows)


def siemens_for(start_mv, end_mv, ohms=1.0):
    """Conductance that, across a cell's ohms to the feed, takes its drop from start_mv to end_mv."""
    return start_mv / (end_mv * ohms) - 1.0 / ohms


def places(model):
    graph = model.graphs["power"]
    return graph.node_x[graph.load_node], graph.node_y[graph.load_node]


def drops_mv(model):
    return model.cell_drops().combined * 1e3


def read_batches(path):
    lines = path.read_text().splitlines()
    header = lines[1].split("\t")
    return lines[0], [dict(zip(header, line.split("\t"))) for line in lines[2:]]
