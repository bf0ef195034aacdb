import fnmatch
import math
import multiprocessing
from collections import Counter
from dataclasses import dataclass, field

import numpy as np

from jessamine.changes import ChangeRow
from jessamine.pin_access import PinAccess
from jessamine.reserve import Reserve
from jessamine.legality import (GROUND_NET, HORIZONTAL, MACRO_SUPPLY_PIN, OBSTRUCTION, OBSTRUCTION_NET, PIN,
                                POWER_NET, SUPPLY_WIRE, VERTICAL, VIA_METAL, LegalityError, Occupancy, Rules,
                                ShapeSet,
                                Violation, along_cross, contains, cut_conflicts, inside_any, make_box,
                                metal_conflicts, shape_rules, via_box, via_shapes)

NETS = {"power": POWER_NET, "ground": GROUND_NET}

# tracks of a window are dealt out among this many pieces of work
PARTS = 8

# Coupling to a parallel signal wire, in farads per um of parallel run, by edge-to-edge spacing in um.
# Source: the asap7 platform's OpenRCX pattern rules, tables "Metal N OVER N-1", coupling column, for a
# minimum-width wire. Beyond the last spacing the rules give no coupling.
COUPLING = {
    "M3": ((0.018, 8.9604e-17), (0.036, 5.0523e-17), (0.045, 4.13146e-17), (0.054, 3.51781e-17),
           (0.063, 3.07918e-17), (0.072, 2.4553e-17)),
    "M4": ((0.024, 9.94599e-17), (0.048, 5.26693e-17), (0.060, 4.19461e-17), (0.072, 3.47949e-17),
           (0.084, 2.96893e-17), (0.096, 2.58577e-17), (0.108, 2.22418e-17), (0.120, 1.95877e-17)),
    "M5": ((0.024, 1.01928e-16), (0.048, 5.52764e-17), (0.060, 4.43941e-17), (0.072, 3.71422e-17),
           (0.084, 3.19611e-17), (0.096, 2.80743e-17), (0.108, 2.42899e-17), (0.120, 2.15084e-17)),
    "M6": ((0.024, 1.30228e-16), (0.048, 6.86508e-17), (0.060, 5.58032e-17), (0.072, 4.66967e-17),
           (0.084, 3.99595e-17), (0.096, 3.49079e-17), (0.108, 3.09775e-17), (0.120, 2.7833e-17),
           (0.144, 2.24311e-17), (0.192, 1.58099e-17)),
}
# A crossing on the layer above or below adds about 0.01 fF, taken as the upper estimate for every layer
# pair.
CROSSING_F = 0.01e-15


class CandidateError(Exception):
    pass


def coupling_per_um(layer, spacing_um):
    table = COUPLING.get(layer)
    if not table or spacing_um > table[-1][0]:
        return 0.0
    spacings = [point[0] for point in table]
    values = [point[1] for point in table]
    return float(np.interp(spacing_um, spacings, values))


@dataclass
class Candidate:
    id: int
    net: str
    kind: str
    rows: list
    anchors: list
    edges: list
    new_nodes: list
    track_use: dict
    couplings: list
    hotspot: int | None
    layer: str
    metal: list = field(default_factory=list)
    cuts: list = field(default_factory=list)
    usage: object = None
    protected_cap: dict = field(default_factory=dict)
    base: int = None
    joins: tuple = ()
    stacks: int = 0
    family: tuple = None

    @property
    def compound(self):
        """A strap that carries its own stacks down to the rails."""
        return self.stacks > 0 and self.kind in ("strap", "landing")

    def track_length(self):
        return sum(self.track_use.values())


# database view

class GridIndex:
    """Nodes and wire edges of one supply net's grid graph, to attach new metal to it."""

    def __init__(self, arrays, prefix, layout):
        self.layout = layout
        self.x = np.asarray(arrays[f"{prefix}_node_x"], dtype=np.int64)
        self.y = np.asarray(arrays[f"{prefix}_node_y"], dtype=np.int64)
        self.level = np.asarray(arrays[f"{prefix}_node_layer"], dtype=np.int64)
        self.node_count = len(self.x)
        a = np.asarray(arrays[f"{prefix}_edge_a"], dtype=np.int64)
        b = np.asarray(arrays[f"{prefix}_edge_b"], dtype=np.int64)
        g = np.asarray(arrays[f"{prefix}_edge_g"], dtype=float)
        kind = np.asarray(arrays[f"{prefix}_edge_kind"], dtype=np.int64)
        wire = (kind == 0) & (self.level[a] == self.level[b])
        self.edge_a, self.edge_b, self.edge_g = a[wire], b[wire], g[wire]
        self._index()

    def append(self, nodes, edges):
        """Adds new nodes (x, y, level), numbered on from node_count, and the wire edges among them
        (a, b, siemens) of metal chosen in a batch, so that later metal can land on it."""
        nodes = np.asarray(nodes, dtype=np.int64).reshape(-1, 3)
        self.x = np.concatenate([self.x, nodes[:, 0]])
        self.y = np.concatenate([self.y, nodes[:, 1]])
        self.level = np.concatenate([self.level, nodes[:, 2]])
        self.node_count = len(self.x)
        edges = [(int(a), int(b), float(g)) for a, b, g in edges]
        wires = [edge for edge in edges if self.level[edge[0]] == self.level[edge[1]]]
        if wires:
            self.edge_a = np.concatenate([self.edge_a, [edge[0] for edge in wires]]).astype(np.int64)
            self.edge_b = np.concatenate([self.edge_b, [edge[1] for edge in wires]]).astype(np.int64)
            self.edge_g = np.concatenate([self.edge_g, [edge[2] for edge in wires]])
        self._index()

    def _index(self):
        self.edge_level = self.level[self.edge_a]
        boxes = np.column_stack([np.minimum(self.x[self.edge_a], self.x[self.edge_b]),
                                 np.minimum(self.y[self.edge_a], self.y[self.edge_b]),
                                 np.maximum(self.x[self.edge_a], self.x[self.edge_b]),
                                 np.maximum(self.y[self.edge_a], self.y[self.edge_b])])
        self.segments = {}
        for level in np.unique(self.edge_level):
            index = np.flatnonzero(self.edge_level == level)
            self.segments[int(level)] = (ShapeSet(boxes[index], index), index)
        self.nodes = {}
        for level in np.unique(self.level):
            index = np.flatnonzero(self.level == level)
            boxes = np.column_stack([self.x[index], self.y[index], self.x[index], self.y[index]])
            self.nodes[int(level)] = ShapeSet(boxes, index)

        # wire edges grouped by the line they run on, sorted along it
        self.lines = {}
        xa, xb = self.x[self.edge_a], self.x[self.edge_b]
        ya, yb = self.y[self.edge_a], self.y[self.edge_b]
        flat = ya == yb
        upright = (xa == xb) & ~flat
        for mask, across, low, high in ((flat, ya, np.minimum(xa, xb), np.maximum(xa, xb)),
                                        (upright, xa, np.minimum(ya, yb), np.maximum(ya, yb))):
            horizontal = mask is flat
            picked = np.flatnonzero(mask)
            order = np.lexsort((low[picked], across[picked], self.edge_level[picked]))
            picked = picked[order]
            keys = np.column_stack([self.edge_level[picked], across[picked]])
            if len(picked) == 0:
                continue
            breaks = np.flatnonzero(np.any(keys[1:] != keys[:-1], axis=1)) + 1
            for chunk in np.split(np.arange(len(picked)), breaks):
                edges = picked[chunk]
                key = (int(self.edge_level[edges[0]]), horizontal, int(across[edges[0]]))
                self.lines[key] = (low[edges], high[edges], edges)

    def on_line(self, level, x, y):
        """Node and series ohms where (x, y) lies on a wire edge of the graph that runs through it."""
        for horizontal, across, along in ((True, y, x), (False, x, y)):
            found = self.lines.get((level, horizontal, across))
            if found is None:
                continue
            low, high, edges = found
            at = int(np.searchsorted(low, along, side="right")) - 1
            for index in (at, at - 1):
                if 0 <= index < len(edges) and low[index] <= along <= high[index]:
                    edge = edges[index]
                    a, b = self.edge_a[edge], self.edge_b[edge]
                    length = high[index] - low[index]
                    to_a = abs((self.x[a] if horizontal else self.y[a]) - along)
                    to_b = length - to_a
                    node, distance = (a, to_a) if to_a <= to_b else (b, to_b)
                    ohms = distance / length / self.edge_g[edge] if length else 0.0
                    return int(node), float(ohms)
        return None

    def attach(self, level, x, y, shape):
        """Node of this net to join at (x, y) on a metal level, inside the existing shape `shape`, and the
        resistance (ohms) of the metal between the point and that node. None where no node is in reach."""
        x0, y0, x1, y1 = shape
        tolerance = min(x1 - x0, y1 - y0) // 2
        nodes = self.nodes.get(level)
        if nodes is not None:
            exact = nodes.query((x, y, x, y))
            if len(exact):
                return int(nodes.net[exact[0]]), 0.0
        found = self.segments.get(level)
        if found is not None:
            segments, index = found
            near = segments.query((x, y, x, y), tolerance)
            if len(near):
                best = None
                for entry in near:
                    edge = index[entry]
                    a, b = self.edge_a[edge], self.edge_b[edge]
                    length = abs(self.x[a] - self.x[b]) + abs(self.y[a] - self.y[b])
                    if length == 0:
                        continue
                    to_a = abs(self.x[a] - x) + abs(self.y[a] - y)
                    to_b = abs(self.x[b] - x) + abs(self.y[b] - y)
                    node, distance = (a, to_a) if to_a <= to_b else (b, to_b)
                    ohms = distance / length / self.edge_g[edge]
                    if best is None or ohms < best[1]:
                        best = (int(node), float(ohms))
                if best is not None:
                    return best
        if nodes is None:
            return None
        inside = nodes.query(shape)
        if len(inside) == 0:
            return None
        node_ids = nodes.net[inside]
        distance = np.abs(self.x[node_ids] - x) + np.abs(self.y[node_ids] - y)
        pick = int(np.argmin(distance))
        rule = self.layout.rules.metal_by_level(level)
        width = max(1, min(x1 - x0, y1 - y0))
        return int(node_ids[pick]), rule.ohms_sq * float(distance[pick]) / width


def _array(snapshot, key):
    arrays = getattr(snapshot, "arrays", None)
    if arrays is not None and key in arrays:
        return np.asarray(arrays[key])
    if hasattr(snapshot, key):
        return np.asarray(getattr(snapshot, key))
    raise CandidateError(f"snapshot has no array {key}")


ARRAY_KEYS = ["shape_layer", "shape_x0", "shape_y0", "shape_x1", "shape_y1", "shape_net", "shape_kind",
              "cut_level", "cut_x0", "cut_y0", "cut_x1", "cut_y1", "cut_net", "inst_x", "inst_y", "inst_kind",
              "inst_x0", "inst_y0", "inst_x1", "inst_y1", "inst_pin_levels"]
GRAPH_KEYS = ["node_x", "node_y", "node_layer", "edge_a", "edge_b", "edge_g", "edge_kind", "edge_layer"]


class Layout:
    """The snapshot as the candidate generator sees it: rules, occupancy, grid graphs and gcells."""

    def __init__(self, meta, arrays):
        self.meta = meta
        self.dbu = int(meta.get("dbu", 1000))
        self.die = tuple(int(v) for v in meta["die"])
        self.core = tuple(int(v) for v in meta["core"])
        self.gcell = {key: int(value) for key, value in meta["gcell"].items()}
        self.net_names = list(meta["nets"])
        self.supply = meta["supply"]
        self.rules = Rules.from_meta(meta)
        self.level_name = {int(layer["level"]): layer["name"] for layer in meta["layers"]}
        self.levels = {name: level for level, name in self.level_name.items()}
        self.cut_name = {int(cut["level"]): cut["name"] for cut in meta.get("cuts", [])}

        boxes = np.column_stack([arrays[f"shape_{k}"] for k in ("x0", "y0", "x1", "y1")]).astype(np.int64)
        level = np.asarray(arrays["shape_layer"], dtype=np.int64)
        net = np.asarray(arrays["shape_net"], dtype=np.int64)
        kind = np.asarray(arrays["shape_kind"], dtype=np.int64)
        metals = {}
        for number, name in self.level_name.items():
            mask = level == number
            metals[name] = ShapeSet(boxes[mask], net[mask], kind[mask])
        cut_boxes = np.column_stack([arrays[f"cut_{k}"] for k in ("x0", "y0", "x1", "y1")]).astype(np.int64)
        cut_level = np.asarray(arrays["cut_level"], dtype=np.int64)
        cut_net = np.asarray(arrays["cut_net"], dtype=np.int64)
        cuts = {}
        for number, name in self.cut_name.items():
            mask = cut_level == number
            cuts[name] = ShapeSet(cut_boxes[mask], cut_net[mask])
        inst_boxes = np.column_stack([arrays[f"inst_{k}"] for k in ("x0", "y0", "x1", "y1")])
        pin_access = PinAccess(inst_boxes, arrays["inst_pin_levels"])
        self.occupancy = Occupancy(self.rules, metals, cuts, pin_access=pin_access)
        self.anchors = {}
        self.graphs = {name: GridIndex(arrays, name, self) for name in NETS}
        self.start_count = {name: graph.node_count for name, graph in self.graphs.items()}
        self.owners = {name: [] for name in NETS}
        self.inst_x = np.asarray(arrays.get("inst_x", np.zeros(0)), dtype=np.int64)
        self.inst_y = np.asarray(arrays.get("inst_y", np.zeros(0)), dtype=np.int64)
        self.inst_kind = np.asarray(arrays.get("inst_kind", np.zeros(0)), dtype=np.int64)

    @classmethod
    def from_snapshot(cls, snapshot):
        if isinstance(snapshot, cls):
            return snapshot
        meta = getattr(snapshot, "meta", None)
        if not isinstance(meta, dict):
            raise CandidateError("snapshot has no meta table")
        arrays = {key: _array(snapshot, key) for key in ARRAY_KEYS}
        for net in NETS:
            for key in GRAPH_KEYS:
                arrays[f"{net}_{key}"] = _array(snapshot, f"{net}_{key}")
        return cls(meta, arrays)

    def net_id(self, net):
        return NETS[net]

    def anchor(self, net, layer, level, x, y, box):
        """Node of the net's graph that metal landing on `box` of `layer` at (x, y) joins, with the series
        ohms of the existing metal up to it; None where no same-net shape holds the box."""
        key = (net, layer, x, y, box)
        if key in self.anchors:
            return self.anchors[key]
        found = self.graphs[net].on_line(level, x, y)
        if found is not None:
            self.anchors[key] = found
            return found
        existing = self.occupancy.metal(layer).near(box)
        inside = np.flatnonzero(contains(existing.boxes, box) & (existing.net == NETS[net]))
        found = None
        if len(inside):
            shape = tuple(int(v) for v in existing.boxes[inside[0]])
            found = self.graphs[net].attach(level, x, y, shape)
        self.anchors[key] = found
        return found

    def commit(self, candidates):
        """Metal chosen in a batch becomes part of the layout: occupancy for the metal that follows, and
        same-net metal with grid nodes to land on. Each candidate's new nodes must already be numbered on
        from the net's node count, in the order given, as the selection numbers them once chosen."""
        metal = {}
        cuts = {}
        by_net = {name: ([], []) for name in NETS}
        for candidate in candidates:
            graph = self.graphs[candidate.net]
            nodes, edges = by_net[candidate.net]
            expected = graph.node_count + len(nodes)
            if candidate.base != expected:
                raise CandidateError(f"candidate {candidate.id}: its nodes start at {candidate.base}, the "
                                     f"{candidate.net} grid continues at {expected}")
            nodes.extend(candidate.new_nodes)
            edges.extend(candidate.edges)
            self.owners[candidate.net].append((candidate.base, candidate.base + len(candidate.new_nodes),
                                               candidate.id))
            net_id = NETS[candidate.net]
            wires = {(row.layer, tuple(row.box)) for row in candidate.rows if row.kind == "wire"}
            for layer, box in candidate.metal:
                kind = SUPPLY_WIRE if (layer, tuple(box)) in wires else VIA_METAL
                metal.setdefault(layer, []).append((tuple(box), net_id, kind))
            for layer, box in candidate.cuts:
                cuts.setdefault(layer, []).append((tuple(box), net_id, 0))
        for name, (nodes, edges) in by_net.items():
            if nodes:
                self.graphs[name].append(nodes, edges)
        for layer, items in metal.items():
            old = self.occupancy.metal(layer)
            self.occupancy.metals[layer] = old.extended(*_columns(items))
        for layer, items in cuts.items():
            old = self.occupancy.cut(layer)
            self.occupancy.cuts[layer] = old.extended(*_columns(items))
        self.anchors = {}

    def owner_of(self, net, node):
        """Id of the chosen candidate whose new node this is, or None for a node of the start."""
        for low, high, number in self.owners[net]:
            if low <= node < high:
                return number
        return None

    def supply_name(self, net):
        return self.supply["power"] if net == "power" else self.supply["ground"]

    def net_of_supply(self, name):
        if name == self.supply["power"]:
            return "power"
        if name == self.supply["ground"]:
            return "ground"
        raise CandidateError(f"{name} is not a supply net of this design")

    def net_name(self, net_id):
        if net_id == POWER_NET:
            return self.supply["power"]
        if net_id == GROUND_NET:
            return self.supply["ground"]
        if net_id == OBSTRUCTION_NET:
            return "obstruction"
        if 0 <= net_id < len(self.net_names):
            return self.net_names[net_id]
        return f"net{net_id}"

    def level_of(self, layer):
        try:
            return self.levels[layer]
        except KeyError:
            raise CandidateError(f"unknown metal layer {layer}") from None


def _columns(items):
    return (np.asarray([box for box, _, _ in items], dtype=np.int64).reshape(-1, 4),
            np.asarray([net for _, net, _ in items], dtype=np.int64),
            np.asarray([kind for _, _, kind in items], dtype=np.int64))


def closure(candidates):
    """The candidates whose landings on metal of other candidates are all in the set, repeated until none
    is left without its metal."""
    kept = list(candidates)
    while True:
        present = {candidate.id for candidate in kept}
        remaining = [candidate for candidate in kept
                     if all(number in present for number in getattr(candidate, "joins", ()))]
        if len(remaining) == len(kept):
            return kept
        kept = remaining


# protection

def protected_nets(layout, patterns, is_clock=None, dont_touch=None):
    """Ids of the signal nets that keep their neighbours: clock and dont-touch nets of the timer, and
    nets whose names match one of the glob patterns."""
    flags = np.zeros(len(layout.net_names), dtype=bool)
    for flag in (is_clock, dont_touch):
        if flag is not None:
            flag = np.asarray(flag, dtype=bool)
            if len(flag) != len(flags):
                raise CandidateError(f"timing flags cover {len(flag)} nets, the snapshot has {len(flags)}")
            flags |= flag
    for index, name in enumerate(layout.net_names):
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
            flags[index] = True
    return np.flatnonzero(flags)


class Protection:
    """No new metal within one track of a protected net on its own layer; crossings on the layers above
    and below are allowed up to a cap of added capacitance on each protected net."""

    def __init__(self, layout, nets, cap_ff):
        self.layout = layout
        self.nets = set(int(n) for n in nets)
        self.cap = float(cap_ff) * 1e-15
        self.shapes = {}
        marked = np.asarray(sorted(self.nets), dtype=np.int64)
        for name, shapes in layout.occupancy.metals.items():
            self.shapes[name] = shapes.subset(np.flatnonzero(np.isin(shapes.net, marked)))

    def neighbour(self, layer, boxes):
        """For each box, the protected net within one track of it on its layer, or None."""
        boxes = np.asarray(boxes, dtype=np.int64).reshape(-1, 4)
        result = [None] * len(boxes)
        shapes = self.shapes.get(layer)
        if shapes is None or len(shapes) == 0 or len(boxes) == 0:
            return result
        pitch = self.layout.rules.metal(layer).pitch
        lo = boxes.min(axis=0)
        hi = boxes.max(axis=0)
        near = shapes.near((lo[0], lo[1], hi[2], hi[3]), pitch)
        if len(near) == 0:
            return result
        gap_x = np.maximum(near.boxes[None, :, 0] - boxes[:, None, 2], boxes[:, None, 0] - near.boxes[None, :, 2])
        gap_y = np.maximum(near.boxes[None, :, 1] - boxes[:, None, 3], boxes[:, None, 1] - near.boxes[None, :, 3])
        hits = (gap_x < pitch) & (gap_y < pitch)
        for row in np.flatnonzero(hits.any(axis=1)):
            result[row] = int(near.net[np.flatnonzero(hits[row])[0]])
        return result

    def crossing_cap(self, couplings):
        added = Counter()
        for net, _, _, kind, farads in couplings:
            if kind == "crossing" and net in self.nets:
                added[net] += farads
        return dict(added)

    def allows(self, candidate, chosen):
        """Whether the crossing capacitance that the candidate adds keeps every protected net under the cap,
        together with the chosen candidates. Returns (True, None) or (False, net id)."""
        for net, farads in candidate.protected_cap.items():
            total = farads + sum(other.protected_cap.get(net, 0.0) for other in chosen if other is not candidate)
            if total > self.cap * (1 + 1e-9):
                return False, net
        return True, None

    def added(self, chosen):
        total = Counter()
        for candidate in chosen:
            for net, farads in candidate.protected_cap.items():
                total[net] += farads
        return dict(total)


# geometry helpers

def _ceil_to(value, grid):
    return -(-value // grid) * grid if grid else value


def _floor_to(value, grid):
    return (value // grid) * grid if grid else value


def pad_box(rule, boxes):
    """Minimum-width pad along the layer's direction that covers the boxes, sized up to the minimum length
    and area and with its ends on the layer's line-end grid."""
    boxes = np.asarray(boxes, dtype=np.int64).reshape(-1, 4)
    a0, a1, c0, c1 = along_cross(boxes, rule.direction)
    low, high = int(a0.min()), int(a1.max())
    cross_low, cross_high = int(c0.min()), int(c1.max())
    width = cross_high - cross_low
    if width not in rule.widths:
        raise CandidateError(f"{rule.name} pad of width {width} is not in the width table")
    need = max(rule.min_length, math.ceil(rule.min_area / width))
    short = need - (high - low)
    if short > 0:
        low -= short // 2
        high += short - short // 2
    low, high = _floor_to(low, rule.grid), _ceil_to(high, rule.grid)
    return make_box(rule.direction, low, high, cross_low, cross_high)


def _center(box):
    return ((box[0] + box[2]) // 2, (box[1] + box[3]) // 2)


def _moved(box, dx):
    return (box[0] + dx, box[1], box[2] + dx, box[3])


def _cut_count(rules, cut_name, lower_width):
    cut = rules.cut(cut_name)
    return max(1, min(2, (lower_width + cut.array) // (cut.along + cut.array)))


class Shapes:
    """Rows of one candidate while it is built."""

    def __init__(self, net, hotspot):
        self.net = net
        self.hotspot = hotspot
        self.rows = []

    def wire(self, layer, box, anchors=()):
        self.rows.append(ChangeRow(0, 0, self.net, "wire", layer, tuple(int(v) for v in box), None,
                                   tuple(anchors), self.hotspot))

    def via(self, layer, box, rows=1, cols=1, anchors=()):
        self.rows.append(ChangeRow(0, 0, self.net, "via", layer, tuple(int(v) for v in box), (rows, cols),
                                   tuple(anchors), self.hotspot))


# stacks

@dataclass
class Stack:
    """Via stack at one point from a metal level up to another, with its pads and cuts."""

    wires: list
    vias: list
    ok: bool = True


@dataclass
class Placed:
    """A stack placed at (x, y) on a rail, anchored there."""

    stack: Stack
    x: int
    y: int
    top: tuple = None

    def add(self, build):
        for layer, pad in self.stack.wires:
            build.wire(layer, pad)
        last = len(self.stack.vias) - 1
        for index, (cut, landing, rows_, cols_) in enumerate(self.stack.vias):
            anchors = ((("M2", self.x, self.y),) if index == 0 else
                       (self.top,) if index == last and self.top is not None else ())
            build.via(cut, landing, rows_, cols_, anchors=anchors)


def stack_rows(rules, x, y_low, low, high, y_high=None, top_width=None):
    """Shapes of a via stack at x from metal level `low` (at y_low) to metal level `high`.

    Cuts sit at (x, y_low); the top cut sits at (x, y_high) when given, and the pad below it bridges the
    two. Pads are drawn on every level strictly between low and high. Returns (wires, vias) where vias are
    (cut layer, box, rows, cols)."""
    levels = list(range(low, high))
    vias = []
    for level in levels:
        cut = rules.cut_between(f"M{level}", f"M{level + 1}")
        y = y_high if (y_high is not None and level == high - 1) else y_low
        width = top_width if level == high - 1 else None
        vias.append((cut.name, via_box(rules, cut.name, (x, y), width), 1, 1))
    wires = []
    for level in range(low + 1, high):
        rule = rules.metal(f"M{level}")
        below = via_shapes(rules, vias[level - low - 1][0], vias[level - low - 1][1]).above
        above = via_shapes(rules, vias[level - low][0], vias[level - low][1]).below
        wires.append((rule.name, pad_box(rule, [below, above])))
    return wires, vias


# generation

# causes under which the generator counts what it bars, as the selection reads them
CAUSES = ("no-free-track", "legality", "protected", "reserve", "macro", "pin-access")


@dataclass
class Generation:
    """Candidates of all hot spots; for each hot spot, what was barred by cause and plain counts
    (tracks looked at, candidates made, stacks tried)."""

    candidates: list
    barred: dict
    stats: dict


class Generator:
    """Strap, stack and landing candidates inside windows around hot spots."""

    def __init__(self, layout, protection, reserve=None, strap_layers=("M4", "M5", "M6"),
                 stack_layers=("V2", "V3", "V4", "V5"), wide=True, drop_pitch=540, stack_stride=4, near=2700,
                 near_stacks=2, variants=True):
        self.layout = layout
        self.rules = layout.rules
        self.occupancy = layout.occupancy
        self.protection = protection
        self.reserve = reserve
        self.strap_layers = [layer for layer in ("M4", "M5", "M6") if layer in strap_layers]
        self.stack_layers = set(stack_layers)
        self.wide = wide
        self.drop_pitch = drop_pitch
        self.stack_stride = stack_stride
        self.near = near
        self.near_stacks = near_stacks
        self.variants = variants
        self.focus = None
        self.again = False
        self.next_id = 1
        self.seen = set()
        self.stack_cache = {}
        self.m5_positions = np.zeros(0, dtype=np.int64)

    @classmethod
    def from_config(cls, layout, config, is_clock=None, dont_touch=None):
        """Generator with the protection and reserve of a loaded configuration and the timer's clock and
        dont-touch flags (one per snapshot net)."""
        nets = protected_nets(layout, config.protect_nets, is_clock, dont_touch)
        protection = Protection(layout, nets, config.crossing_cap_ff)
        reserve = Reserve(layout, config.reserve)
        return cls(layout, protection, reserve, config.strap_layers, config.stack_layers)

    # public

    def generate(self, hotspots, window_um, jobs=1):
        """Candidates inside a square of window_um around each hot spot's box (the box grown by half the
        window on each side, clipped to the core). Hot spots are taken in the order given; a strap or stack
        already made for an earlier one is not made again. The work is cut into a fixed set of pieces (each
        hot spot, net and layer, with the tracks dealt out among PARTS pieces), so the candidates and their
        order do not depend on jobs; with jobs above one, the pieces run in that many forked processes."""
        margin = int(round(window_um * self.layout.dbu / 2))
        pieces = [(index, net, layer, part) for index in range(len(hotspots)) for net in NETS
                  for layer in [*self.strap_layers, "stacks"] for part in range(PARTS)]
        found = self._run(lambda piece: self._piece(hotspots, margin, piece), pieces, jobs)
        candidates = []
        barred = {hotspot.id: Counter() for hotspot in hotspots}
        stats = {hotspot.id: Counter() for hotspot in hotspots}
        for (index, *_), (made, count) in zip(pieces, found):
            hotspot = hotspots[index].id
            barred[hotspot].update({cause: count[cause] for cause in CAUSES if count[cause]})
            barred[hotspot]["no-free-track"] += count["no-anchor"] + count["stack-barred"]
            stats[hotspot].update({key: value for key, value in count.items() if key not in CAUSES})
            for candidate in made:
                key = tuple((row.kind, row.layer, row.box) for row in candidate.rows)
                if key in self.seen:
                    stats[hotspot]["repeated"] += 1
                    continue
                self.seen.add(key)
                candidate.id = self._new_id()
                candidates.append(candidate)
        for counts in barred.values():
            if not counts["no-free-track"]:
                del counts["no-free-track"]
        return Generation(candidates, barred, stats)

    def _run(self, work, pieces, jobs):
        if jobs > 1 and len(pieces) > 1:
            global _FORKED
            _FORKED = (work, pieces)
            try:
                with multiprocessing.get_context("fork").Pool(min(jobs, len(pieces))) as pool:
                    return pool.map(_generate_piece, range(len(pieces)), chunksize=1)
            finally:
                _FORKED = None
        first = self.next_id
        found = [work(piece) for piece in pieces]
        self.next_id = first
        return found

    def regenerate(self, chosen, focus, window_um=10.8, margin_um=2.7, jobs=1):
        """Candidates that land on metal chosen in the last batch, which becomes part of the layout first.

        chosen are the batch's candidates with their nodes numbered as the drop model numbers them (see
        selection.renumbered). focus maps the id of each hot spot still open to the (x, y) of its worst cell; around a
        square of window_um there, straps that cross each chosen strap within margin_um of it, and stacks
        from the rails up to it, are made again against the new metal. Only those that land on chosen metal
        are kept, and none that repeats an earlier candidate. Ids go on from the last ones given."""
        self.layout.commit(chosen)
        dbu = self.layout.dbu
        half = int(round(window_um * dbu / 2))
        margin = int(round(margin_um * dbu))
        windows = {}
        stacks = []
        for candidate in chosen:
            point = focus.get(candidate.hotspot)
            if point is None:
                continue
            square = (point[0] - half, point[1] - half, point[0] + half, point[1] + half)
            for row in candidate.rows:
                if row.kind != "wire" or row.layer not in ("M4", "M5", "M6"):
                    continue
                rule = self.rules.metal(row.layer)
                a0, a1, _, _ = (int(v[0]) for v in along_cross(np.asarray([row.box]), rule.direction))
                if a1 - a0 < 1000:
                    continue
                grown = (row.box[0] - margin, row.box[1] - margin, row.box[2] + margin, row.box[3] + margin)
                window = _overlap(grown, square)
                window = window and _overlap(window, self.layout.core)
                if window is None:
                    continue
                stacks.append((candidate.hotspot, candidate.net, "stacks", 0, window, (row.layer, row.box)))
                level = int(row.layer[1:])
                for layer in self.strap_layers:
                    if abs(int(layer[1:]) - level) == 1:
                        windows.setdefault((candidate.hotspot, candidate.net, layer), []).append(window)

        # Straps are made once over each union of overlapping windows, so that one strap crosses every
        # chosen strap in reach and lands on each, where a window for each chosen strap would make the
        # same strap again cut to each window.
        pieces = []
        for (hotspot, net, layer), boxes in windows.items():
            for window in _merged(boxes):
                pieces += [(hotspot, net, layer, part, window, None) for part in range(PARTS)]
        pieces += stacks
        found = self._run(lambda piece: self._again(piece), pieces, jobs)
        made = []
        stats = Counter()
        for (hotspot, *_), (items, count) in zip(pieces, found):
            stats.update(count)
            for candidate in items:
                key = tuple((row.kind, row.layer, row.box) for row in candidate.rows)
                if not candidate.joins or key in self.seen:
                    stats["repeated" if key in self.seen else "not-joined"] += 1
                    continue
                self.seen.add(key)
                candidate.id = self._new_id()
                made.append(candidate)
        return Generation(made, {}, {"regenerated": stats})

    def _again(self, piece):
        hotspot, net, layer, part, window, strap = piece
        self.focus = window
        self.again = True
        self.stack_cache = {}
        self.m5_positions = self.rules.metal("M5").track_positions(window[0], window[2])
        seen, self.seen = self.seen, set()
        count = Counter()
        try:
            if layer == "stacks":
                made = self._stacks_to(strap, window, net, hotspot, count)
            else:
                made = self._straps(window, layer, net, hotspot, count, part)
        finally:
            self.seen = seen
            self.again = False
        return made, count

    def _piece(self, hotspots, margin, piece):
        """Candidates of one piece of the work, with their counts; nothing made here is remembered."""
        index, net, layer, part = piece
        hotspot = hotspots[index]
        window = self._window(hotspot.box, margin)
        self.focus = self._focus(hotspot)
        self.stack_cache = {}
        # rail stacks are laid out for every M5 track of the piece at once
        self.m5_positions = self.rules.metal("M5").track_positions(window[0], window[2])[part::PARTS]
        seen, self.seen = self.seen, set()
        count = Counter()
        blocked = self.occupancy.refused["pin-access"]
        try:
            if layer == "stacks":
                made = (self._plain_stacks(window, net, hotspot.id, count, part)
                        if {"V2", "V3", "V4", "V5"} <= self.stack_layers else [])
            else:
                made = self._straps(window, layer, net, hotspot.id, count, part)
        finally:
            self.seen = seen
        count["pin-access"] += self.occupancy.refused["pin-access"] - blocked
        return made, count

    def _focus(self, hotspot):
        """Box that the nearest stacks are picked around: the hot spot's worst cell where the layout has its
        place, else the hot spot's box."""
        worst = getattr(hotspot, "worst_cell", None)
        if worst is not None and 0 <= int(worst) < len(self.layout.inst_x):
            x, y = int(self.layout.inst_x[worst]), int(self.layout.inst_y[worst])
            return (x, y, x, y)
        return tuple(hotspot.box)

    def _window(self, box, margin):
        x0, y0, x1, y1 = box
        core = self.layout.core
        return (max(core[0], x0 - margin), max(core[1], y0 - margin),
                min(core[2], x1 + margin), min(core[3], y1 + margin))

    def _new_id(self):
        number = self.next_id
        self.next_id += 1
        return number

    # free runs

    def _runs(self, rule, positions, width, low, high, shapes):
        """Free along-track intervals of a strap of `width` on each track position, and the end positions
        that the deck's tip rules exclude. Yields (position, run low, run high, low ends barred,
        high ends barred)."""
        half = width // 2
        if len(shapes) == 0:
            for position in positions:
                yield int(position), low, high, [], []
            return
        ea0, ea1, ec0, ec1 = along_cross(shapes.boxes, rule.direction)
        other_width = np.minimum(ea1 - ea0, ec1 - ec0)
        side = np.where(np.maximum(other_width, width) > rule.width, rule.wide_spacing, rule.spacing)
        end_reach = max(rule.keepout_forward, max(zone[1] for zone in rule.ends))
        zone_cross = max(zone[0] for zone in rule.ends)
        for position in positions:
            c0, c1 = position - half, position + half
            gap = np.maximum(ec0 - c1, c0 - ec1)
            short = (ea1 - ea0) <= rule.prl_min
            blocking = (gap < side) | ((gap < rule.prl_gap) & short)
            reach = np.maximum(side[blocking], end_reach)
            intervals = sorted(zip((ea0[blocking] - reach).tolist(), (ea1[blocking] + reach).tolist()))
            tips = (gap >= 0) & (gap < max(zone_cross, rule.keepout_side)) & ~blocking
            keep = (gap >= 0) & (gap < rule.keepout_side) & ~blocking
            near = max(rule.keepout_forward, rule.keepout_backward)
            low_barred = []
            high_barred = []
            zone_along = max(zone[1] for zone in rule.ends)
            for start, stop in zip(ea0[tips].tolist(), ea1[tips].tolist()):
                high_barred.append((start - zone_along + 1, start))
                low_barred.append((stop, stop + zone_along - 1))
            for start, stop in zip(ea0[keep].tolist(), ea1[keep].tolist()):
                for corner in (start, stop):
                    low_barred.append((corner - near + 1, corner + near - 1))
                    high_barred.append((corner - near + 1, corner + near - 1))
            prl = (gap >= 0) & (gap < rule.prl_gap) & ~short & ~blocking
            for start, stop in zip(ea0[prl].tolist(), ea1[prl].tolist()):
                high_barred.append((start + 1, start + rule.prl_min))
                low_barred.append((stop - rule.prl_min, stop - 1))
            cursor = low
            for start, stop in intervals:
                if start > cursor:
                    yield int(position), cursor, min(start, high), low_barred, high_barred
                cursor = max(cursor, stop)
                if cursor >= high:
                    break
            if cursor < high:
                yield int(position), cursor, high, low_barred, high_barred

    @staticmethod
    def _end(value, barred, grid, upward, limit):
        """First grid point from value (upward or downward) that no barred interval [a, b] holds."""
        value = _ceil_to(value, grid) if upward else _floor_to(value, grid)
        for _ in range(200):
            if (upward and value > limit) or (not upward and value < limit):
                return None
            hit = [interval for interval in barred if interval[0] <= value <= interval[1]]
            if not hit:
                return value
            if upward:
                value = _ceil_to(max(interval[1] for interval in hit) + 1, grid)
            else:
                value = _floor_to(min(interval[0] for interval in hit) - 1, grid)
        return None

    # straps

    def _straps(self, window, layer, net, hotspot, count, part=0):
        rule = self.rules.metal(layer)
        x0, y0, x1, y1 = window
        along_low, along_high, cross_low, cross_high = (
            (x0, x1, y0, y1) if rule.direction == HORIZONTAL else (y0, y1, x0, x1))
        positions = rule.track_positions(cross_low, cross_high)[part::PARTS]
        widths = [rule.width] + ([rule.widths[1]] if self.wide and layer in ("M5", "M6") and
                                  len(rule.widths) > 1 else [])
        shapes = self.occupancy.metal(layer).near(window, rule.wide_spacing + rule.widths[-1])
        found = []
        count["tracks"] += len(positions)
        free_tracks = 0
        for width in widths:
            runs = list(self._runs(rule, positions, width, along_low, along_high, shapes))
            if width == rule.width:
                free_tracks = len({run[0] for run in runs})
            for position, low, high, low_barred, high_barred in runs:
                start = self._end(low, low_barred, rule.grid, True, high)
                stop = self._end(high, high_barred, rule.grid, False, low) if start is not None else None
                if start is None or stop is None or stop - start < max(rule.min_length, 1000):
                    continue
                key = (layer, net, position, width, start, stop)
                if key in self.seen:
                    continue
                self.seen.add(key)
                box = make_box(rule.direction, start, stop, position - width // 2, position + width // 2)
                found += self._strap(layer, box, net, hotspot, count)
        if free_tracks < len(positions):
            count["no-free-track"] += len(positions) - free_tracks
        return found

    def _strap(self, layer, box, net, hotspot, count):
        """Candidates of one strap: joined to same-net metal where it crosses it, and with its own stacks
        down to the rails (all of them, and only those nearest the hot spot), each where the joins allow."""
        rule = self.rules.metal(layer)
        net_id = NETS[net]
        build = Shapes(self.layout.supply_name(net), hotspot)
        verdict = shape_rules(rule, [box])[0]
        if verdict:
            count["legality"] += 1
            return []
        problem = self.occupancy.check_metal(layer, [box], net_id)[0]
        if problem is not None:
            count["macro" if problem.kind in (OBSTRUCTION, MACRO_SUPPLY_PIN) else "legality"] += 1
            return []
        if self.protection.neighbour(layer, [box])[0] is not None:
            count["protected"] += 1
            return []
        build.wire(layer, box)
        width = min(box[2] - box[0], box[3] - box[1])

        ups, downs = 0, 0
        level = self.layout.level_of(layer)
        above = f"M{level + 1}"
        below = f"M{level - 1}"
        # vias up to same-net metal that crosses the strap
        if f"V{level}" in self.stack_layers and above in self.rules.metals:
            ups += self._crossing_vias(build, layer, box, above, net_id, upper_is_new=False)
        if f"V{level - 1}" in self.stack_layers and below in self.rules.metals:
            downs += self._crossing_vias(build, layer, box, below, net_id, upper_is_new=True)
        stacks = []
        if layer == "M5":
            stacks = self._rail_stacks(box, net_id, width)
        if layer == "M4":
            stacks = self._rail_drops(box, net_id)

        # Without its stacks a strap is offered only against chosen metal, where it joins new straps at
        # their crossings. On the start it would sit beside its compound variant, and on the reduced block
        # such straps over the SRAMs took a fifth of the first batch for less gain.
        choices = [stacks]
        if self.variants and stacks:
            near = self._nearest(stacks)
            if len(near) < len(stacks):
                choices.append(near)
            if self.again:
                choices.append([])
        made = []
        joined = False
        for chosen in choices:
            total = downs + len(chosen)
            if ups + total < 2 or (layer in ("M4", "M5") and total == 0):
                continue
            joined = True
            variant = Shapes(build.net, hotspot)
            variant.rows = list(build.rows)
            for stack in chosen:
                stack.add(variant)
            kind = "landing" if any(row.kind == "via" and row.anchors and row.anchors[0][0] == "M4"
                                    for row in variant.rows) else "strap"
            candidate = self._finish(variant, net, kind, layer, hotspot, count)
            if candidate is not None:
                candidate.stacks = len(chosen)
                candidate.family = (net, layer, tuple(int(v) for v in box))
                made.append(candidate)
        if not joined:
            count["no-anchor"] += 1
        return made

    def _nearest(self, stacks):
        """The stacks that lie nearest the hot spot's worst cell: at most near_stacks of them, those within
        reach of it where there are any."""
        if self.focus is None:
            return stacks[:self.near_stacks]
        x0, y0, x1, y1 = self.focus
        def distance(stack):
            return (max(x0 - stack.x, 0, stack.x - x1) ** 2 + max(y0 - stack.y, 0, stack.y - y1) ** 2) ** 0.5
        ranked = sorted(stacks, key=lambda stack: (distance(stack), stack.x, stack.y))
        inside = [stack for stack in ranked if distance(stack) <= self.near]
        return sorted((inside or ranked)[:self.near_stacks], key=lambda stack: (stack.x, stack.y))

    def _crossing_vias(self, build, layer, box, other, net_id, upper_is_new):
        """Vias between the strap and same-net metal on the level above or below where it crosses."""
        rule = self.rules.metal(layer)
        shapes = self.occupancy.metal(other).near(box)
        mine = (shapes.net == net_id) & np.isin(shapes.kind, (SUPPLY_WIRE, MACRO_SUPPLY_PIN, PIN))
        if not mine.any():
            return 0
        crossing = shapes.boxes[mine]
        if upper_is_new:
            cut = self.rules.cut_between(other, layer)
        else:
            cut = self.rules.cut_between(layer, other)
        placed = 0
        seen = set()
        strap_width = min(box[2] - box[0], box[3] - box[1])
        for shape in crossing:
            sa0, sa1, sc0, sc1 = (int(v[0]) for v in along_cross(shape[None, :], rule.direction))
            ba0, ba1, bc0, bc1 = (int(v[0]) for v in along_cross(np.asarray([box]), rule.direction))
            # the other shape must cross the strap, not run along it
            if not (sc0 <= bc0 and sc1 >= bc1):
                continue
            center_along = (max(sa0, ba0) + min(sa1, ba1)) // 2
            center_cross = (bc0 + bc1) // 2
            x, y = ((center_along, center_cross) if rule.direction == HORIZONTAL
                    else (center_cross, center_along))
            if (x, y) in seen:
                continue
            upper_width = strap_width if upper_is_new else min(shape[2] - shape[0], shape[3] - shape[1])
            lower_width = min(shape[2] - shape[0], shape[3] - shape[1]) if upper_is_new else strap_width
            cols = _cut_count(self.rules, cut.name, lower_width)
            lower = self.rules.metal(cut.below)
            rows_, cols_ = (1, cols) if lower.direction == VERTICAL else (cols, 1)
            try:
                landing = via_box(self.rules, cut.name, (x, y), upper_width, rows_, cols_)
                shapes_of = via_shapes(self.rules, cut.name, landing, rows_, cols_)
            except LegalityError:
                continue
            existing = shapes_of.below if upper_is_new else shapes_of.above
            new_side = shapes_of.above if upper_is_new else shapes_of.below
            if not contains(shape[None, :], existing)[0] or not contains(np.asarray([box]), new_side)[0]:
                continue
            if any(self.occupancy.check_cut(cut.name, shapes_of.cuts, net_id)):
                continue
            anchor = (other, x, y)
            build.via(cut.name, landing, rows_, cols_, anchors=(anchor,))
            seen.add((x, y))
            placed += 1
        return placed

    def _rail_stacks(self, box, net_id, width):
        """Stacks from an M5 strap down to each same-net M2 rail that it crosses."""
        if not {"V2", "V3", "V4"} <= self.stack_layers:
            return []
        x = (box[0] + box[2]) // 2
        placed = []
        for y, rail in self._rails(box, net_id):
            stacks = self._stacks(self.m5_positions, y, 2, 5, net_id, top_width=width, rail=rail, tag="m5")
            stack = stacks.get(x)
            if stack is not None:
                placed.append(Placed(stack, x, y))
        return placed

    def _rails(self, box, net_id):
        shapes = self.occupancy.metal("M2").near(box)
        mine = (shapes.net == net_id) & (shapes.kind == SUPPLY_WIRE)
        rails = []
        for rail in shapes.boxes[mine]:
            if rail[2] - rail[0] <= rail[3] - rail[1]:
                continue
            if rail[0] + 50 <= box[0] and rail[2] - 50 >= box[2] and box[1] <= rail[1] and box[3] >= rail[3]:
                rails.append(((int(rail[1]) + int(rail[3])) // 2, tuple(int(v) for v in rail)))
        return sorted(set(rails))

    def _stacks(self, xs, y, low, high, net_id, top_width=None, y_high=None, rail=None, tag=None):
        """Legal stacks at each x of xs on one row, as a dict x -> Stack (absent where none fits).

        The stack is drawn once for each residue of x on the line-end grids and moved along the row, so
        its pads are checked against the database in one pass per layer."""
        key = (tag or tuple(int(x) for x in xs), y, low, high, net_id, top_width, y_high, rail)
        if key in self.stack_cache:
            return self.stack_cache[key]
        xs = [int(x) for x in xs]
        found = {}
        by_residue = {}
        for x in xs:
            by_residue.setdefault(x % 96, []).append(x)
        for group in by_residue.values():
            origin = group[0]
            try:
                wires, vias = stack_rows(self.rules, origin, y, low, high, y_high=y_high, top_width=top_width)
            except (CandidateError, LegalityError):
                continue
            if any(shape_rules(self.rules.metal(layer), [pad])[0] for layer, pad in wires):
                continue
            bottom = via_shapes(self.rules, vias[0][0], vias[0][1]).below
            shift = np.asarray(group, dtype=np.int64) - origin
            ok = np.ones(len(group), dtype=bool)
            if rail is not None:
                ok &= (bottom[0] + shift >= rail[0]) & (bottom[2] + shift <= rail[2])
            for layer, pad in wires:
                boxes = np.asarray(pad, dtype=np.int64)[None, :] + shift[:, None] * np.array([1, 0, 1, 0])
                problems = self.occupancy.check_metal(layer, boxes[ok], net_id)
                guarded = self.protection.neighbour(layer, boxes[ok])
                index = np.flatnonzero(ok)
                ok[index] = [problem is None and neighbour is None for problem, neighbour in zip(problems, guarded)]
            for cut, landing, rows_, cols_ in vias:
                for piece in via_shapes(self.rules, cut, landing, rows_, cols_).cuts:
                    boxes = np.asarray(piece, dtype=np.int64)[None, :] + shift[:, None] * np.array([1, 0, 1, 0])
                    index = np.flatnonzero(ok)
                    problems = self.occupancy.check_cut(cut, boxes[ok], net_id)
                    # a cut that repeats one of the net's own is legal, but the stack would repeat metal
                    existing = self.occupancy.cut(cut)
                    ok[index] = [problem is None and not self._repeats(existing, box, net_id)
                                 for problem, box in zip(problems, boxes[ok])]
            for x, dx, fits in zip(group, shift.tolist(), ok.tolist()):
                if fits:
                    found[x] = Stack([(layer, _moved(pad, dx)) for layer, pad in wires],
                                     [(cut, _moved(landing, dx), rows_, cols_) for cut, landing, rows_, cols_ in vias])
        self.stack_cache[key] = found
        return found

    @staticmethod
    def _repeats(shapes, box, net_id):
        near = shapes.near(tuple(int(v) for v in box))
        return bool(((near.net == net_id) & (near.boxes == np.asarray(box)).all(axis=1)).any())

    def _rail_drops(self, box, net_id):
        """Drops from an M4 strap to the nearest same-net M2 rail through a bridging M3 pad."""
        if not {"V2", "V3"} <= self.stack_layers:
            return []
        y_strap = (box[1] + box[3]) // 2
        shapes = self.occupancy.metal("M2").near((box[0], box[1] - 300, box[2], box[3] + 300))
        mine = (shapes.net == net_id) & (shapes.kind == SUPPLY_WIRE)
        rails = [r for r in shapes.boxes[mine] if r[2] - r[0] > r[3] - r[1]]
        if not rails:
            return []
        rail = min(rails, key=lambda r: abs((r[1] + r[3]) // 2 - y_strap))
        y_rail = (int(rail[1]) + int(rail[3])) // 2
        if abs(y_rail - y_strap) > 2 * self.rules.metal("M4").pitch:
            return []
        m3 = self.rules.metal("M3")
        xs = m3.track_positions(max(box[0], int(rail[0])) + 100, min(box[2], int(rail[2])) - 100)
        xs = xs[::max(1, self.drop_pitch // (4 * m3.pitch))]
        rail = tuple(int(v) for v in rail)
        stacks = self._stacks(xs, y_rail, 2, 4, net_id, y_high=y_strap, rail=rail)
        placed = []
        last = None
        for x in sorted(stacks):
            if last is not None and x - last < self.drop_pitch:
                continue
            placed.append(Placed(stacks[x], x, y_rail))
            last = x
        return placed

    def _plain_stacks(self, window, net, hotspot, count, part=0):
        """Stacks from an M2 rail straight up to the same-net M6 strap that runs over it."""
        net_id = NETS[net]
        found = []
        m6 = self.occupancy.metal("M6").near(window)
        mine = (m6.net == net_id) & (m6.kind == SUPPLY_WIRE)
        m5 = self.rules.metal("M5")
        straps = sorted(tuple(int(v) for v in strap) for strap in m6.boxes[mine])
        for strap in straps[part::PARTS]:
            if strap[2] - strap[0] <= strap[3] - strap[1]:
                continue
            strap = tuple(int(v) for v in strap)
            y_top = (strap[1] + strap[3]) // 2
            for rail in self._rails_under(strap, window, net_id):
                y_rail = (rail[1] + rail[3]) // 2
                # stacks on neighbouring tracks collide at their M4 pads, so only every few tracks is tried
                xs = m5.track_positions(max(window[0], strap[0], rail[0]) + 200,
                                        min(window[2], strap[2], rail[2]) - 200)
                xs = xs[(xs - m5.tracks[0]["origin"]) // m5.pitch % self.stack_stride == 0]
                fresh = [int(x) for x in xs if ("stack", net, int(x), y_rail) not in self.seen]
                self.seen.update(("stack", net, x, y_rail) for x in fresh)
                count["stacks"] += len(fresh)
                stacks = self._stacks(fresh, y_rail, 2, 6, net_id, top_width=strap[3] - strap[1], y_high=y_top,
                                      rail=rail)
                count["stack-barred"] += len(fresh) - len(stacks)
                for x in sorted(stacks):
                    stack = stacks[x]
                    build = Shapes(self.layout.supply_name(net), hotspot)
                    for layer, pad in stack.wires:
                        build.wire(layer, pad)
                    last = len(stack.vias) - 1
                    for index, (cut, landing, rows_, cols_) in enumerate(stack.vias):
                        anchors = ((("M2", x, y_rail),) if index == 0 else
                                   (("M6", x, y_top),) if index == last else ())
                        build.via(cut, landing, rows_, cols_, anchors=anchors)
                    candidate = self._finish(build, net, "stack", "M5", hotspot, count)
                    if candidate is not None:
                        found.append(candidate)
        return found

    def _stacks_to(self, strap, window, net, hotspot, count):
        """Stacks from the rails up to a strap chosen in an earlier batch, inside the window, each its own
        candidate: at every rail crossing of an M5 strap, every drop pitch along an M4 strap over a rail,
        and every few tracks along an M6 strap."""
        layer, box = strap
        net_id = NETS[net]
        if not {"V2", "V3"} <= self.stack_layers:
            return []
        clipped = _overlap(box, window)
        if clipped is None:
            return []
        placed = []
        if layer == "M4":
            y_top = (box[1] + box[3]) // 2
            for stack in self._rail_drops(clipped, net_id):
                stack.top = ("M4", stack.x, y_top)
                placed.append(stack)
        elif layer == "M5" and "V4" in self.stack_layers:
            x_top = (box[0] + box[2]) // 2
            for stack in self._rail_stacks(clipped, net_id, box[2] - box[0]):
                stack.top = ("M5", x_top, stack.y)
                placed.append(stack)
        elif layer == "M6" and {"V4", "V5"} <= self.stack_layers:
            m5 = self.rules.metal("M5")
            y_top = (box[1] + box[3]) // 2
            for rail in self._rails_under(box, window, net_id):
                y_rail = (rail[1] + rail[3]) // 2
                xs = m5.track_positions(max(window[0], box[0], rail[0]) + 200, min(window[2], box[2], rail[2]) - 200)
                xs = xs[(xs - m5.tracks[0]["origin"]) // m5.pitch % self.stack_stride == 0]
                stacks = self._stacks([int(x) for x in xs], y_rail, 2, 6, net_id, top_width=box[3] - box[1],
                                      y_high=y_top, rail=rail)
                placed += [Placed(stacks[x], x, y_rail, ("M6", x, y_top)) for x in sorted(stacks)]
        count["stacks"] += len(placed)
        found = []
        for stack in placed:
            build = Shapes(self.layout.supply_name(net), hotspot)
            stack.add(build)
            candidate = self._finish(build, net, "stack", layer, hotspot, count)
            if candidate is not None:
                found.append(candidate)
        return found

    def _rails_under(self, strap, window, net_id):
        shapes = self.occupancy.metal("M2").near(strap)
        mine = (shapes.net == net_id) & (shapes.kind == SUPPLY_WIRE)
        rails = []
        for rail in shapes.boxes[mine]:
            if rail[2] - rail[0] > rail[3] - rail[1] and rail[1] >= strap[1] and rail[3] <= strap[3]:
                if rail[2] > window[0] and rail[0] < window[2]:
                    rails.append(tuple(int(v) for v in rail))
        return sorted(set(rails))

    def _finish(self, build, net, kind, layer, hotspot, count):
        try:
            candidate = assemble(self.layout, build.rows, self._new_id(), net, kind, hotspot,
                                 self.protection, self.reserve)
        except CandidateError:
            count["no-anchor"] += 1
            return None
        if self.protection is not None:
            ok, _ = self.protection.allows(candidate, [])
            if not ok:
                count["protected"] += 1
                return None
        if self.reserve is not None:
            ok, _ = self.reserve.allows(candidate, [])
            if not ok:
                count["reserve"] += 1
                return None
        count["candidates"] += 1
        return candidate


_FORKED = None


def _generate_piece(index):
    work, pieces = _FORKED
    return work(pieces[index])


def _merged(boxes):
    """Bounding boxes of the groups of boxes that overlap, in the order of each group's first box."""
    groups = [list(box) for box in boxes]
    merged = True
    while merged:
        merged = False
        for first in range(len(groups)):
            for second in range(first + 1, len(groups)):
                a, b = groups[first], groups[second]
                if a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]:
                    groups[first] = [min(a[0], b[0]), min(a[1], b[1]), max(a[2], b[2]), max(a[3], b[3])]
                    del groups[second]
                    merged = True
                    break
            if merged:
                break
    return [tuple(group) for group in groups]


def _overlap(first, second):
    box = (max(first[0], second[0]), max(first[1], second[1]), min(first[2], second[2]), min(first[3], second[3]))
    return box if box[0] < box[2] and box[1] < box[3] else None


# rows -> candidate

def row_shapes(rules, rows):
    """Metal (layer, box) and cuts (layer, box) of a list of change rows."""
    metal = []
    cuts = []
    for row in rows:
        row_metal, row_cuts = _shapes_of(rules, row)
        metal.extend(row_metal)
        cuts.extend(row_cuts)
    return metal, cuts


def _shapes_of(rules, row):
    if row.kind == "wire":
        return [(row.layer, row.box)], []
    rows_, cols_ = row.cuts
    shapes = via_shapes(rules, row.layer, row.box, rows_, cols_)
    return ([(shapes.below_layer, shapes.below), (shapes.above_layer, shapes.above)],
            [(row.layer, cut) for cut in shapes.cuts])


def check_rows(layout, rows, extra_metal=None, extra_cut=None, database=True, occupancy=None):
    """First violation of the rows against the database, each other and extra new shapes, as
    (row, Violation), or None. extra_metal and extra_cut map layer names to ShapeSets of other new shapes.
    Without database, the rows are held to the shape rules and to each other only; with occupancy, to
    those shapes in place of the database's."""
    rules = layout.rules
    occupancy = occupancy or layout.occupancy
    if not rows:
        return None
    net_id = NETS[layout.net_of_supply(rows[0].net)]
    by_layer = {}
    for row in rows:
        if row.kind == "wire":
            by_layer.setdefault(row.layer, []).append(row)
    for layer, members in by_layer.items():
        verdicts = shape_rules(rules.metal(layer), [row.box for row in members])
        for row, verdict in zip(members, verdicts):
            if verdict:
                return row, Violation(verdict, row.layer, row.box, net_id)

    wires = {}
    metal = {}
    cuts = {}
    for row in rows:
        if row.kind == "wire":
            wires.setdefault(row.layer, []).append(row.box)
        row_metal, row_cuts = _shapes_of(rules, row)
        for layer, box in row_metal:
            metal.setdefault(layer, []).append((row, box))
        for layer, box in row_cuts:
            cuts.setdefault(layer, []).append((row, box))

    for layer, items in metal.items():
        own = wires.get(layer, [])
        boxes = np.asarray([box for _, box in items], dtype=np.int64)
        if database:
            extra = extra_metal.get(layer) if extra_metal else None
            if own:
                shapes = ShapeSet(np.asarray(own), np.full(len(own), net_id), np.full(len(own), SUPPLY_WIRE))
                extra = shapes if extra is None else extra.extended(shapes.boxes, shapes.net, shapes.kind)
            problems = occupancy.check_metal(layer, boxes, net_id, extra, skip_same=True,
                                             drawn=[row.kind == "wire" for row, _ in items])
        else:
            problems = _among(rules.metal(layer), boxes, np.asarray(own, dtype=np.int64).reshape(-1, 4), net_id)
        for (row, _), problem in zip(items, problems):
            if problem is not None:
                return row, problem
    for layer, items in cuts.items():
        boxes = np.asarray([box for _, box in items], dtype=np.int64)
        own = ShapeSet(boxes, np.full(len(boxes), net_id))
        if database:
            extra = own
            if extra_cut and layer in extra_cut:
                extra = own.extended(extra_cut[layer].boxes, extra_cut[layer].net, extra_cut[layer].kind)
            problems = occupancy.check_cut(layer, boxes, net_id, extra)
        else:
            verdict, _ = cut_conflicts(rules.cut(layer), boxes, net_id, own)
            problems = [Violation(name, layer, tuple(int(v) for v in box), net_id) if name else None
                        for name, box in zip(verdict, boxes.tolist())]
        for (row, _), problem in zip(items, problems):
            if problem is not None:
                return row, problem
    return None


def _among(rule, boxes, wires, net_id):
    """Conflicts of new shapes with the new wires of their own group; a shape inside one of those wires
    is part of it."""
    problems = [None] * len(boxes)
    if len(wires) == 0:
        return problems
    inside = inside_any(wires, boxes, proper=True)
    index = np.flatnonzero(~inside)
    if len(index):
        old = ShapeSet(wires, np.full(len(wires), net_id))
        verdict, _ = metal_conflicts(rule, boxes[index], net_id, old)
        for row in np.flatnonzero(verdict != ""):
            problems[index[row]] = Violation(verdict[row], rule.name, tuple(int(v) for v in boxes[index[row]]),
                                             net_id)
    return problems


def assemble(layout, rows, number, net, kind, hotspot, protection=None, reserve=None):
    """Candidate of a group of change rows: new nodes at every via on new metal, wire edges between them
    along each new wire, and via edges to the nodes of existing same-net metal (the anchors)."""
    rules = layout.rules
    graph = layout.graphs[net]
    metal, cuts = row_shapes(rules, rows)
    wires = [row for row in rows if row.kind == "wire"]
    new_nodes, edges, anchors = wiring(layout, rows, net)

    strap = max(wires, key=lambda row: abs(row.box[2] - row.box[0]) + abs(row.box[3] - row.box[1]),
                default=None)
    layer = strap.layer if strap is not None else rows[0].layer
    start = layout.start_count[net]
    joins = sorted({layout.owner_of(net, node) for node in anchors if node >= start} - {None})
    candidate = Candidate(id=number, net=net, kind=kind, rows=list(rows), anchors=sorted(set(anchors)),
                          edges=edges, new_nodes=new_nodes, track_use={}, couplings=[], hotspot=hotspot,
                          layer=layer, metal=[(row.layer, row.box) for row in wires] + metal, cuts=cuts,
                          base=graph.node_count, joins=tuple(joins))
    candidate.couplings = couplings(layout, [(row.layer, row.box) for row in wires])
    if protection is not None:
        candidate.protected_cap = protection.crossing_cap(candidate.couplings)
    if reserve is not None:
        candidate.usage = reserve.usage([(row.layer, row.box) for row in wires])
        candidate.track_use = dict(candidate.usage.length)
    return candidate


def wiring(layout, rows, net):
    """(new nodes, edges, anchors) of a group of rows on the net's graph in the layout. New nodes (x, y, level)
    are numbered on from the graph's node count; edges are (node, node, siemens)."""
    rules = layout.rules
    graph = layout.graphs[net]
    wires = [row for row in rows if row.kind == "wire"]
    vias = [row for row in rows if row.kind == "via"]

    nodes = {}
    new_nodes = []

    def new_node(level, x, y):
        key = (level, x, y)
        if key not in nodes:
            nodes[key] = graph.node_count + len(new_nodes)
            new_nodes.append((int(x), int(y), int(level)))
        return nodes[key]

    edges = []
    anchors = []
    on_wire = {index: [] for index in range(len(wires))}

    # the new wire that holds each end of each via, found in one pass per layer
    shapes = [via_shapes(rules, via.layer, via.box, *via.cuts) for via in vias]
    ends_on = {}
    for number_of_via, (via, shape) in enumerate(zip(vias, shapes)):
        cut = rules.cut(via.layer)
        ends_on.setdefault(cut.below, []).append((number_of_via, 0, shape.below))
        ends_on.setdefault(cut.above, []).append((number_of_via, 1, shape.above))
    held = {}
    for layer, items in ends_on.items():
        members = [index for index, wire in enumerate(wires) if wire.layer == layer]
        if not members:
            continue
        boxes = np.asarray([wires[index].box for index in members], dtype=np.int64)
        ends = np.asarray([box for _, _, box in items], dtype=np.int64)
        inside = ((boxes[None, :, 0] <= ends[:, None, 0]) & (boxes[None, :, 1] <= ends[:, None, 1]) &
                  (boxes[None, :, 2] >= ends[:, None, 2]) & (boxes[None, :, 3] >= ends[:, None, 3]))
        for (number_of_via, side, _), row, hit in zip(items, inside, inside.any(axis=1)):
            if hit:
                held[(number_of_via, side)] = members[int(np.argmax(row))]

    for number_of_via, (via, shape) in enumerate(zip(vias, shapes)):
        cut = rules.cut(via.layer)
        x, y = _center(via.box)
        ends = []
        for side, (layer, box) in enumerate(((cut.below, shape.below), (cut.above, shape.above))):
            level = layout.level_of(layer)
            wire = held.get((number_of_via, side))
            if wire is not None:
                node = new_node(level, x, y)
                on_wire[wire].append(node)
                ends.append((node, 0.0))
                continue
            found = layout.anchor(net, layer, level, x, y, box)
            if found is None:
                raise CandidateError(f"{via.layer} at {x},{y}: no {layer} metal and grid node of the net in reach")
            anchors.append(found[0])
            ends.append(found)
        ohms = cut.ohms / sum(cut.cut_count(box) for box in shape.cuts) + ends[0][1] + ends[1][1]
        if ohms <= 0:
            raise CandidateError(f"{via.layer} has no resistance in the table")
        edges.append((ends[0][0], ends[1][0], 1.0 / ohms))

    for index, wire in enumerate(wires):
        rule = rules.metal(wire.layer)
        along = 0 if rule.direction == HORIZONTAL else 1
        width = min(wire.box[2] - wire.box[0], wire.box[3] - wire.box[1])
        members = sorted(set(on_wire[index]), key=lambda node: new_nodes[node - graph.node_count][along])
        for first, second in zip(members, members[1:]):
            distance = abs(new_nodes[second - graph.node_count][along] - new_nodes[first - graph.node_count][along])
            if distance == 0:
                continue
            if rule.ohms_sq <= 0:
                raise CandidateError(f"{wire.layer} has no sheet resistance in the table")
            edges.append((first, second, width / (rule.ohms_sq * distance)))
    return new_nodes, edges, anchors


def couplings(layout, wires):
    """Signal nets near new wires: parallel runs on the same layer within coupling distance, and crossings
    on the layers directly above and below. Rows (net id, run dbu, spacing dbu, kind, farads)."""
    dbu = layout.dbu
    parallel = Counter()
    runs = Counter()
    crossings = {}
    by_layer = {}
    for layer, box in wires:
        by_layer.setdefault(layer, []).append(box)
    for layer, boxes in by_layer.items():
        rule = layout.rules.metal(layer)
        boxes = np.asarray(boxes, dtype=np.int64)
        window = (boxes[:, 0].min(), boxes[:, 1].min(), boxes[:, 2].max(), boxes[:, 3].max())
        na0, na1, nc0, nc1 = (column[:, None] for column in along_cross(boxes, rule.direction))
        table = COUPLING.get(layer)
        reach = int(round(table[-1][0] * dbu)) if table else 0
        if reach:
            near = layout.occupancy.metal(layer).near(window, reach)
            near = near.subset(np.flatnonzero(near.net >= 0))
            if len(near):
                ea0, ea1, ec0, ec1 = (column[None, :] for column in along_cross(near.boxes, rule.direction))
                run = np.minimum(ea1, na1) - np.maximum(ea0, na0)
                gap = np.maximum(ec0 - nc1, nc0 - ec1)
                keep = (run > 0) & (gap > 0) & (gap <= reach)
                wire, shape = np.nonzero(keep)
                for net, length, spacing in zip(near.net[shape].tolist(), run[wire, shape].tolist(),
                                                gap[wire, shape].tolist()):
                    parallel[(net, spacing)] += coupling_per_um(layer, spacing / dbu) * length / dbu
                    runs[(net, spacing)] += length
        level = layout.level_of(layer)
        for other in (f"M{level - 1}", f"M{level + 1}"):
            if other not in layout.occupancy.metals:
                continue
            near = layout.occupancy.metal(other).near(window)
            near = near.subset(np.flatnonzero(near.net >= 0))
            if len(near) == 0:
                continue
            # pieces of one net that cross one wire at one place count once
            over = ((near.boxes[None, :, 0] < boxes[:, None, 2]) & (near.boxes[None, :, 2] > boxes[:, None, 0]) &
                    (near.boxes[None, :, 1] < boxes[:, None, 3]) & (near.boxes[None, :, 3] > boxes[:, None, 1]))
            ea0, ea1, _, _ = along_cross(near.boxes, rule.direction)
            for wire in range(len(boxes)):
                shapes = np.flatnonzero(over[wire])
                pieces = sorted(zip(near.net[shapes].tolist(), ea0[shapes].tolist(), ea1[shapes].tolist()))
                for net, start, stop in pieces:
                    places = crossings.setdefault(net, [])
                    if places and places[-1][0] == (layer, wire) and start <= places[-1][2]:
                        places[-1] = (places[-1][0], places[-1][1], max(places[-1][2], stop))
                    else:
                        places.append(((layer, wire), start, stop))
    rows = [(net, runs[(net, spacing)], spacing, "parallel", farads) for (net, spacing), farads in parallel.items()]
    for net, places in crossings.items():
        for _, start, stop in places:
            rows.append((net, stop - start, 0, "crossing", CROSSING_F))
    rows.sort(key=lambda row: (row[0], row[3], row[2]))
    return rows


class Gate:
    """A check over the chosen set in the form the selection loop takes: allows() books the candidate
    when it passes, release() takes it back, reason() names the cause of the last refusal."""

    def __init__(self, check, cause):
        self.check = check
        self.cause = cause
        self.taken = {}
        self.refused = Counter()

    def allows(self, candidate):
        ok, _ = self.check(candidate, list(self.taken.values()))
        if ok:
            self.taken[candidate.id] = candidate
        else:
            self.refused[self.cause] += 1
        return ok

    def release(self, candidate):
        self.taken.pop(candidate.id, None)

    def reason(self, candidate):
        return self.cause


class Crowding:
    """Legality of a candidate against the shapes of the candidates already chosen (each was checked
    against the database when it was made)."""

    def __init__(self, layout):
        self.layout = layout
        self.key = None
        self.occupancy = None

    def __call__(self, candidate, chosen):
        key = tuple(sorted(other.id for other in chosen))
        if key != self.key:
            metal = {}
            cuts = {}
            for other in chosen:
                net_id = NETS[other.net]
                shapes, cut_shapes = row_shapes(self.layout.rules, other.rows)
                for layer, box in shapes:
                    metal.setdefault(layer, []).append((box, net_id))
                for layer, box in cut_shapes:
                    cuts.setdefault(layer, []).append((box, net_id))
            self.occupancy = Occupancy(self.layout.rules, _sets(metal), _sets(cuts))
            self.key = key
        found = check_rows(self.layout, candidate.rows, occupancy=self.occupancy)
        return (True, None) if found is None else (False, found[1])


def _sets(added):
    return {layer: ShapeSet(np.asarray([box for box, _ in items], dtype=np.int64),
                            np.asarray([net for _, net in items], dtype=np.int64),
                            np.full(len(items), SUPPLY_WIRE)) for layer, items in added.items()}


def gates(layout, reserve, protection):
    """Gates of the selection loop for the spare-track reserve, protection and crowding among chosen
    candidates, keyed by the cause that a refusal counts under."""
    return {"legality": Gate(Crowding(layout), "legality"),
            "protected": Gate(protection.allows, "protected"),
            "reserve": Gate(reserve.allows, "reserve")}


def number_rows(candidates):
    """Change rows of the chosen candidates, numbered from 1, with the candidate id as their group."""
    numbered = []
    for candidate in candidates:
        for row in candidate.rows:
            numbered.append(ChangeRow(len(numbered) + 1, candidate.id, row.net, row.kind, row.layer, row.box,
                                      row.cuts, row.anchors, row.hotspot))
    return numbered
