import copy
import time

import numpy as np

from jessamine import candidates as build
from jessamine.model import NETS, DropModel, ModelError, NetGraph, Update, reduce_edges
from jessamine.odb import discretize, write_shapes
from jessamine.snapshot import PREFIXES


class RemodelError(Exception):
    pass


def effective_cuts(classes, box):
    """Cuts that the sign-off analysis counts for one cut box: the count of the LEF58 cut class that its size
    names, else one. classes are the snapshot's cut classes of the layer."""
    width, height = box[2] - box[0], box[3] - box[1]
    for rule in classes:
        if rule.get("cuts") is None:
            continue
        any_length = rule.get("length") is None
        if width == rule["width"] and (any_length or height == rule["length"]):
            return int(rule["cuts"])
        if height == rule["width"] and (any_length or width == rule["length"]):
            return int(rule["cuts"])
    return 1


class Rebuilt(DropModel):
    """A drop model built from the start's shapes and the chosen ones, as a snapshot of the written copy would
    be. Candidates are joined to its own nodes, so reduce() wires each one again from its rows."""

    def __init__(self, power, ground, inst_current, inst_kind, volts, updates=(), anchoring=None):
        super().__init__(power, ground, inst_current, inst_kind, volts, updates)
        self.anchoring = anchoring
        self.unanchored = set()

    def extended(self, updates):
        model = Rebuilt(self.graphs["power"], self.graphs["ground"], self.inst_current, self.inst_kind, self.volts,
                        self.updates + list(updates), self.anchoring)
        model.unanchored = self.unanchored
        return model

    def reduce(self, candidate, keep=()):
        net = candidate.net
        if net not in self.graphs:
            raise ModelError(f"candidate {candidate.id}: unknown net {net!r}")
        try:
            _, edges, _ = build.wiring(self.anchoring, candidate.rows, net)
        except build.CandidateError:
            # metal that no longer meets a node of the rebuilt grid scores nothing
            self.unanchored.add(candidate.id)
            return Update(net=net, nodes=np.zeros(0, dtype=np.int64), matrix=np.zeros((0, 0)), key=candidate.id)
        return reduce_edges(net, edges, self.graphs[net].node_count, key=candidate.id)


class Rebuilder:
    """Each supply net's network built again from the start's shapes as read and the shapes of a set of chosen
    candidates, as change rows would write them."""

    def __init__(self, snapshot, start, layout):
        meta, arrays = snapshot.meta, snapshot.arrays
        grid = meta.get("grid")
        missing = [PREFIXES[net] + key for net in NETS for key in discretize.RAW_KEYS
                   if PREFIXES[net] + key not in arrays]
        if grid is None or missing:
            raise RemodelError("the snapshot keeps no supply shapes as read (meta grid, arrays "
                               f"{', '.join(missing[:3]) or 'present'}); take it again with this release")
        self.meta = meta
        self.start = start
        self.layout = layout
        self.dbu = int(meta["dbu"])
        self.metals = discretize.metals_of(grid["metals"])
        self.runs = int(grid.get("runs", 4))
        self.level = {entry["name"]: int(entry["level"]) for entry in grid["metals"]}
        self.classes = {cut["name"]: cut.get("classes") or [] for cut in meta["cuts"]}
        self.names = {"power": meta["supply"]["power"], "ground": meta["supply"]["ground"]}
        self.raw = {net: {key: arrays[PREFIXES[net] + key] for key in discretize.RAW_KEYS} for net in NETS}
        self.cache = {net: ((), start.graphs[net]) for net in NETS}
        self.indexes = {}

    def shapes(self, planned):
        """(rectangles, vias, wires) of planned rows, as the snapshot reader reads them from the written copy."""
        rects, vias, wires = [], [], []
        for entry in planned:
            if entry["kind"] == "wire":
                shape = (self.level[entry["layer"]], *entry["box"])
                rects.append(shape)
                wires.append((shape[0], tuple(entry["box"])))
                continue
            cuts = np.asarray(entry["cuts"], dtype=np.int64).reshape(-1, 4)
            metals = [(self.level[layer], tuple(box)) for layer, box in (entry["below"], entry["above"])]
            # the writer places the via at the middle of its cuts, and the reader takes that as its origin
            x = (int(cuts[:, 0].min()) + int(cuts[:, 2].max())) // 2
            y = (int(cuts[:, 1].min()) + int(cuts[:, 3].max())) // 2
            every = [box for _, box in metals] + [tuple(box) for box in cuts.tolist()]
            bbox = (min(b[0] for b in every), min(b[1] for b in every), max(b[2] for b in every),
                    max(b[3] for b in every))
            levels = sorted(level for level, _ in metals)
            counts = np.array([effective_cuts(self.classes.get(entry["layer"], []), box) for box in cuts.tolist()],
                              dtype=np.int64)
            rects += [(level, *box) for level, box in metals]
            vias.append((levels[0], levels[-1], bbox, (x, y), cuts, counts))
        return rects, vias, wires

    def network(self, net, planned):
        geometry, boxes, wires = discretize.unpack(self.raw[net])
        rects, vias, added = self.shapes(planned)
        geometry.rects += rects
        geometry.vias += vias
        for level, *_ in rects:
            if not self.metals[level].ohms_square:
                raise RemodelError(f"no resistance is given for {self.metals[level].name}")
        try:
            return discretize.build_held(geometry, self.metals, self.dbu, boxes, wires + added, self.runs)
        except discretize.GridError as error:
            raise RemodelError(f"{self.names[net]}: {error}") from error

    def graph(self, net, planned):
        network = self.network(net, planned)
        counts = np.bincount(network.load_inst, minlength=len(self.start.inst_current))
        return NetGraph(name=net, node_x=network.node_x, node_y=network.node_y,
                        node_layer=network.node_level.astype(np.int8), edge_a=network.edge_a,
                        edge_b=network.edge_b, edge_g=network.edge_g, edge_kind=network.edge_kind,
                        edge_layer=network.edge_layer, feed_node=network.feed_node, load_node=network.load_node,
                        load_inst=network.load_inst, load_share=1.0 / counts[network.load_inst])

    def index(self, net, graph):
        key = (net, id(graph))
        if key not in self.indexes:
            arrays = {f"{net}_{name}": getattr(graph, name) for name in build.GRAPH_KEYS}
            self.indexes = {other: index for other, index in self.indexes.items() if other[0] != net}
            self.indexes[key] = (graph, build.GridIndex(arrays, net, self.layout))
        return self.indexes[key][1]

    def model(self, chosen):
        """The rebuilt model of the chosen candidates (a closed set: every metal that one lands on is in it)."""
        planned = write_shapes.plan(build.number_rows(chosen), self.meta)
        graphs = {}
        for net in NETS:
            mine = [entry for entry in planned if entry["net"] == self.names[net]]
            key = tuple(sorted(repr((entry["kind"], entry["layer"], entry.get("box"), entry.get("cuts")))
                               for entry in mine))
            if self.cache[net][0] != key:
                self.cache[net] = (key, self.graph(net, mine) if mine else self.start.graphs[net])
            graphs[net] = self.cache[net][1]
        anchoring = copy.copy(self.layout)
        anchoring.anchors = {}
        anchoring.graphs = {net: self.index(net, graphs[net]) for net in NETS}
        return Rebuilt(graphs["power"], graphs["ground"], self.start.inst_current, self.start.inst_kind,
                       self.start.volts, anchoring=anchoring)


def agreement(updated, rebuilt, names=None):
    """Largest difference at a standard cell between two models on each net: mV, share of the rebuilt net's worst
    drop (%), and the instance where it lies."""
    cells = rebuilt.cells
    first, second = updated.instance_drops(), rebuilt.instance_drops()
    found = {}
    for net, side in (("power", "vdd"), ("ground", "vss")):
        difference = np.abs(getattr(first, side)[cells] - getattr(second, side)[cells])
        worst = float(getattr(second, side)[cells].max()) if len(cells) else 0.0
        at = int(cells[int(np.argmax(difference))]) if len(cells) else -1
        largest = float(difference.max()) if len(cells) else 0.0
        found[net] = {"mv": largest * 1e3, "pct": 100.0 * largest / worst if worst > 0 else 0.0,
                      "cell": names[at] if names is not None and at >= 0 else at}
    found["updated_mv"] = float((first.vdd + first.vss)[cells].max()) * 1e3 if len(cells) else 0.0
    found["worst_mv"] = float((second.vdd + second.vss)[cells].max()) * 1e3 if len(cells) else 0.0
    return found


def remodeller(rebuilder, names):
    """The callback that selection calls after each batch: the rebuilt model of the chosen set, with its
    agreement with the updated model and the seconds that the rebuild took."""

    def remodel(updated, chosen):
        began = time.monotonic()
        rebuilt = rebuilder.model(chosen)
        figures = agreement(updated, rebuilt, names)
        figures["rebuild_s"] = time.monotonic() - began
        return rebuilt, figures

    return remodel
