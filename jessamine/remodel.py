import copy
import multiprocessing
import time

import numpy as np

from jessamine import candidates as build
from jessamine.model import NETS, DropModel, ModelError, NetGraph, Update, reduce_edges
from jessamine.odb import discretize, write_shapes
from jessamine.snapshot import PREFIXES


# an update is carried over to a rebuilt grid by its node positions only where no edge changed within this reach
# of its landings (dbu), which covers the half width that an anchor may lie off a wire and a node pitch beyond
CARRY_REACH = 2000
CARRY_BIN = 500
CACHED_SETS = 6
# a build of one net of the full packet buffer peaks at about 1.2 GB, so at most this many run at once
PROCESSES = 4


class RemodelError(Exception):
    pass


_FORKED = None


def _forked_network(index):
    rebuilder, work = _FORKED
    net, planned = work[index]
    return rebuilder.network(net, planned)


def point_keys(graph):
    return ((graph.node_layer.astype(np.int64) << 56) | ((graph.node_x.astype(np.int64) + (1 << 27)) << 28)
            | (graph.node_y.astype(np.int64) + (1 << 27)))


class Transfer:
    """Node numbers of one net's previous grid on its rebuilt one, and by metal level the bins that lie within reach
    of an edge that is in one grid and not in the other."""

    def __init__(self, before, after):
        old, new = point_keys(before), point_keys(after)
        order = np.argsort(new, kind="stable")
        at = np.minimum(np.searchsorted(new[order], old), len(new) - 1)
        self.node = np.where(new[order][at] == old, order[at], -1)
        self.count = before.node_count

        rows = []
        for graph, keys in ((before, old), (after, new)):
            a, b = keys[graph.edge_a], keys[graph.edge_b]
            rows.append(np.column_stack([np.minimum(a, b), np.maximum(a, b), graph.edge_kind.astype(np.int64),
                                         graph.edge_layer.astype(np.int64),
                                         np.ascontiguousarray(graph.edge_g, dtype=np.float64).view(np.int64)]))
        _, first, counts = np.unique(np.concatenate(rows), axis=0, return_index=True, return_counts=True)
        changed = first[counts == 1]

        boxes = []
        for graph, picked in ((before, changed[changed < len(rows[0])]),
                              (after, changed[changed >= len(rows[0])] - len(rows[0]))):
            a, b = graph.edge_a[picked], graph.edge_b[picked]
            corners = [np.minimum(graph.node_x[a], graph.node_x[b]), np.minimum(graph.node_y[a], graph.node_y[b]),
                       np.maximum(graph.node_x[a], graph.node_x[b]), np.maximum(graph.node_y[a], graph.node_y[b])]
            for end in (a, b):
                boxes.append(np.column_stack([graph.node_layer[end]] + corners).astype(np.int64))
        boxes = np.concatenate(boxes)
        self.bins = {}
        for level in np.unique(boxes[:, 0]).tolist():
            mine = boxes[boxes[:, 0] == level, 1:]
            low = (mine[:, :2] - CARRY_REACH) // CARRY_BIN
            high = (mine[:, 2:] + CARRY_REACH) // CARRY_BIN
            origin = low.min(axis=0)
            mask = np.zeros(tuple(high.max(axis=0) - origin + 1), dtype=bool)
            for x0, y0, x1, y1 in np.column_stack([low - origin, high - origin]).tolist():
                mask[x0:x1 + 1, y0:y1 + 1] = True
            self.bins[level] = ((int(origin[0]), int(origin[1])), mask)

    def moved(self, points):
        """Whether any (level, x, y) point lies in a bin within reach of a changed edge."""
        for level, x, y in points:
            found = self.bins.get(level)
            if found is None:
                continue
            (x0, y0), mask = found
            bx, by = x // CARRY_BIN - x0, y // CARRY_BIN - y0
            if 0 <= bx < mask.shape[0] and 0 <= by < mask.shape[1] and mask[bx, by]:
                return True
        return False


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
        self.made_anchoring = anchoring
        self.transfers = {}
        self.unanchored = set()

    @property
    def anchoring(self):
        # the grid index is made on first use, since a leave-out's model is only solved
        if callable(self.made_anchoring):
            self.made_anchoring = self.made_anchoring()
        return self.made_anchoring

    def extended(self, updates):
        model = Rebuilt(self.graphs["power"], self.graphs["ground"], self.inst_current, self.inst_kind, self.volts,
                        self.updates + list(updates), self.made_anchoring)
        model.transfers = self.transfers
        model.unanchored = self.unanchored
        return model

    def follow(self, previous):
        """Node numbers and changed bins from the grids of the model that the open updates were formed on."""
        self.transfers = {net: Transfer(previous.graphs[net], self.graphs[net]) for net in NETS
                          if previous.graphs[net] is not self.graphs[net]}

    def carry(self, candidate, update):
        """The candidate's update on the previous grid, renumbered onto this one, where the grid is unchanged around
        every via of the candidate; None where it must be wired again."""
        if update is None or update.net != candidate.net:
            return None
        if candidate.net not in self.transfers:
            return update
        transfer = self.transfers[candidate.net]
        if len(update.nodes) and (update.nodes.max() >= transfer.count):
            return None
        nodes = transfer.node[update.nodes] if len(update.nodes) else update.nodes
        if np.any(nodes < 0):
            return None
        if transfer.moved(self.landings(candidate)):
            return None
        return Update(net=update.net, nodes=nodes, matrix=update.matrix, key=update.key)

    def landings(self, candidate):
        """(level, x, y) of both ends of every via of the candidate."""
        found = self.anchoring.landing_cache.get(candidate.id)
        if found is None:
            rules = self.anchoring.rules
            found = []
            for row in candidate.rows:
                if row.kind != "via":
                    continue
                cut = rules.cut(row.layer)
                x, y = (row.box[0] + row.box[2]) // 2, (row.box[1] + row.box[3]) // 2
                found += [(self.anchoring.level_of(layer), x, y) for layer in (cut.below, cut.above)]
            self.anchoring.landing_cache[candidate.id] = found
        return found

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

    def __init__(self, snapshot, start, layout, jobs=1):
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
        self.jobs = jobs
        self.read = {net: discretize.unpack({key: arrays[PREFIXES[net] + key] for key in discretize.RAW_KEYS})
                     for net in NETS}
        self.cache = {net: {(): start.graphs[net]} for net in NETS}
        self.indexes = {}
        self.landing_cache = {}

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
        read, boxes, wires = self.read[net]
        rects, vias, added = self.shapes(planned)
        geometry = discretize.Geometry(rects=read.rects + rects, vias=read.vias + vias,
                                       terminals=list(read.terminals), iterms=read.iterms)
        for level, *_ in rects:
            if not self.metals[level].ohms_square:
                raise RemodelError(f"no resistance is given for {self.metals[level].name}")
        try:
            return discretize.build_held(geometry, self.metals, self.dbu, boxes, wires + added, self.runs)
        except discretize.GridError as error:
            raise RemodelError(f"{self.names[net]}: {error}") from error

    def networks(self, work):
        """The networks of a list of (net, planned rows), each in a process of its own where jobs allow."""
        global _FORKED
        if self.jobs < 2 or len(work) < 2:
            return [self.network(net, planned) for net, planned in work]
        _FORKED = (self, work)
        try:
            with multiprocessing.get_context("fork").Pool(min(self.jobs, len(work), PROCESSES)) as pool:
                return pool.map(_forked_network, range(len(work)), chunksize=1)
        finally:
            _FORKED = None

    def graph(self, net, network):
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
        return self.models([chosen])[0]

    def models(self, sets):
        """The rebuilt model of each set of candidates. The nets that no earlier build holds are built side by side."""
        keys, work = [], {}
        for chosen in sets:
            planned = write_shapes.plan(build.number_rows(chosen), self.meta)
            keys.append({})
            for net in NETS:
                mine = [entry for entry in planned if entry["net"] == self.names[net]]
                key = tuple(sorted(repr((entry["kind"], entry["layer"], entry.get("box"), entry.get("cuts")))
                                   for entry in mine))
                keys[-1][net] = key
                if key not in self.cache[net]:
                    work[(net, key)] = mine
        for (net, key), network in zip(work, self.networks([(net, work[(net, key)]) for net, key in work])):
            self.cache[net][key] = self.graph(net, network)

        found = []
        for chosen_keys in keys:
            graphs = {net: self.cache[net][chosen_keys[net]] for net in NETS}
            found.append(Rebuilt(graphs["power"], graphs["ground"], self.start.inst_current, self.start.inst_kind,
                                 self.start.volts, anchoring=lambda graphs=graphs: self.anchoring(graphs)))

        # a few sets are kept, since a leave-out builds the batch's set less one candidate, then the set again
        for net in NETS:
            cache = self.cache[net]
            while len(cache) > CACHED_SETS:
                del cache[next(key for key in cache if key != ())]
        return found

    def anchoring(self, graphs):
        """The layout that candidates are wired on, with the grid index of the rebuilt graphs."""
        anchoring = copy.copy(self.layout)
        anchoring.anchors = {}
        anchoring.landing_cache = self.landing_cache
        anchoring.graphs = {net: self.index(net, graphs[net]) for net in NETS}
        return anchoring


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
    agreement with the updated model and the seconds that the rebuild took. Its attribute many gives the rebuilt
    models of several sets at once, built side by side."""

    def remodel(updated, chosen):
        began = time.monotonic()
        rebuilt = rebuilder.model(chosen)
        figures = agreement(updated, rebuilt, names)
        figures["rebuild_s"] = time.monotonic() - began
        return rebuilt, figures

    remodel.many = rebuilder.models
    return remodel
