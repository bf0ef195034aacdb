"""Resistor network of one supply net, built as OpenROAD's PSM (IRNetwork) builds it, in database units.

Only numpy is used, since this runs inside `openroad -python` as well.
"""

import bisect
from dataclasses import dataclass, field

import numpy as np

# PSM's node pitch: ten tracks of the layer, at most 10 um
NODE_PITCH_TRACKS = 10
NODE_PITCH_LIMIT_UM = 10.0
# terminal connections (instance pin to rail, source pin to strap) are 1 mohm in PSM
TERMINAL_OHMS = 0.001


@dataclass
class Metal:
    level: int
    name: str
    horizontal: bool
    pitch: int
    ohms_square: float
    cut_ohms: float = 0.0  # of the cut layer above this metal

    def node_pitch(self, dbu):
        return min(int(dbu * NODE_PITCH_LIMIT_UM), NODE_PITCH_TRACKS * max(1, self.pitch))


@dataclass
class Geometry:
    """The raw shapes of one net, as PSM collects them."""

    rects: list = field(default_factory=list)  # (level, x0, y0, x1, y1)
    # vias: (bottom level, top level, bbox (4), origin (2), cut boxes (k, 4), effective cuts (k))
    vias: list = field(default_factory=list)
    terminals: list = field(default_factory=list)  # (level, x, y, owner): owner >= 0 iterm, < 0 source -1 - index
    iterms: list = field(default_factory=list)  # (instance index, x, y)
    sources: list = field(default_factory=list)  # (level, x0, y0, x1, y1)


@dataclass
class Network:
    node_x: np.ndarray
    node_y: np.ndarray
    node_level: np.ndarray
    edge_a: np.ndarray
    edge_b: np.ndarray
    edge_g: np.ndarray
    edge_kind: np.ndarray  # 0 wire, 1 via, 2 terminal link
    edge_layer: np.ndarray
    feed_node: np.ndarray
    load_node: np.ndarray
    load_inst: np.ndarray
    load_share: np.ndarray
    wired: np.ndarray  # nodes that carry a wire or via resistor (PSM's current file lists only these)
    shapes: list  # (level, x0, y0, x1, y1) after slicing
    sources: list = field(default_factory=list)  # the source pins that hold the feed nodes
    # every seed point (level, x, y) in key order, the node that it folded into, and the slices that hold it
    points: np.ndarray = None
    point_node: np.ndarray = None
    holders: np.ndarray = None


class GridError(Exception):
    pass


def _union_bands(rects, horizontal):
    """Merge rectangles that share exactly the same band and touch along it."""
    if len(rects) == 0:
        return rects
    if horizontal:
        band, low, high = rects[:, [1, 3]], rects[:, 0], rects[:, 2]
    else:
        band, low, high = rects[:, [0, 2]], rects[:, 1], rects[:, 3]
    order = np.lexsort((low, band[:, 1], band[:, 0]))
    band, low, high = band[order], low[order], high[order]
    same = np.r_[False, (band[1:] == band[:-1]).all(axis=1)]
    group = np.cumsum(~same)
    # running maximum of the high end within a band, so a run breaks only at a real gap
    reach = high.copy()
    starts = np.flatnonzero(~same)
    for first, last in zip(starts, np.r_[starts[1:], len(high)]):
        reach[first:last] = np.maximum.accumulate(high[first:last])
    gap = np.r_[True, (low[1:] > reach[:-1]) | (group[1:] != group[:-1])]
    run = np.cumsum(gap) - 1
    count = run[-1] + 1
    run_low = np.full(count, np.iinfo(np.int64).max)
    run_high = np.full(count, np.iinfo(np.int64).min)
    np.minimum.at(run_low, run, low)
    np.maximum.at(run_high, run, high)
    run_band = np.zeros((count, 2), dtype=np.int64)
    run_band[run] = band
    if horizontal:
        return np.column_stack([run_low, run_band[:, 0], run_high, run_band[:, 1]])
    return np.column_stack([run_band[:, 0], run_low, run_band[:, 1], run_high])


class _UnionFind:
    def __init__(self, count):
        self.parent = list(range(count))

    def find(self, item):
        parent = self.parent
        while parent[item] != item:
            parent[item] = parent[parent[item]]
            item = parent[item]
        return item

    def join(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            self.parent[max(a, b)] = min(a, b)


def _components(rects):
    """Groups of rectangles whose union is connected (overlap, or an edge shared over a length)."""
    count = len(rects)
    if count == 0:
        return []
    sets = _UnionFind(count)
    order = np.argsort(rects[:, 0], kind="stable")
    x0, y0, x1, y1 = (rects[order, k] for k in range(4))
    starts = x0.tolist()
    # sweep on x: each rectangle is tested against those that start before it ends
    for position in range(count):
        stop = bisect.bisect_right(starts, x1[position], lo=position + 1)
        if stop == position + 1:
            continue
        others = np.arange(position + 1, stop)
        overlap_x = np.minimum(x1[others], x1[position]) - np.maximum(x0[others], x0[position])
        overlap_y = np.minimum(y1[others], y1[position]) - np.maximum(y0[others], y0[position])
        touching = (overlap_x >= 0) & (overlap_y >= 0) & ((overlap_x > 0) | (overlap_y > 0))
        for other in others[touching]:
            sets.join(int(order[position]), int(order[other]))
    groups = {}
    for index in range(count):
        groups.setdefault(sets.find(index), []).append(index)
    return list(groups.values())


def _slice(rects, horizontal):
    """Rectangles of a connected union, as boost's get_rectangles gives them for PSM.

    With horizontal set, pieces run as long as they can in x and end where the cross-section
    changes. PSM asks for that on vertical layers, and for pieces that run in y on horizontal
    layers, so a rail of M1 stays whole under a bump while a strap of M6 is cut at one.
    """
    if len(rects) == 1:
        return [tuple(int(v) for v in rects[0])]
    if not horizontal:
        rects = rects[:, [1, 0, 3, 2]]
    # containment is by far the usual case: enclosures and pins inside a rail or strap
    largest = rects[np.argmax((rects[:, 2] - rects[:, 0]) * (rects[:, 3] - rects[:, 1]))]
    inside = ((rects[:, 0] >= largest[0]) & (rects[:, 1] >= largest[1]) & (rects[:, 2] <= largest[2])
              & (rects[:, 3] <= largest[3]))
    if inside.all():
        pieces = [tuple(int(v) for v in largest)]
    else:
        ys = np.unique(rects[:, [1, 3]])
        pieces = []
        open_runs = {}
        for low, high in zip(ys[:-1], ys[1:]):
            cover = rects[(rects[:, 1] <= low) & (rects[:, 3] >= high)]
            spans = []
            for x0, x1 in sorted(zip(cover[:, 0].tolist(), cover[:, 2].tolist())):
                if spans and x0 <= spans[-1][1]:
                    spans[-1][1] = max(spans[-1][1], x1)
                else:
                    spans.append([x0, x1])
            current = {}
            for x0, x1 in spans:
                start = open_runs.pop((x0, x1), int(low))
                current[(x0, x1)] = start
            for (x0, x1), start in open_runs.items():
                pieces.append((x0, start, x1, int(low)))
            open_runs = current
        for (x0, x1), start in open_runs.items():
            pieces.append((x0, start, x1, int(ys[-1])))
        pieces = [(int(x0), int(y0), int(x1), int(y1)) for x0, y0, x1, y1 in pieces]
    if not horizontal:
        pieces = [(y0, x0, y1, x1) for x0, y0, x1, y1 in pieces]
    return pieces


class _LevelIndex:
    """Points of one level, searchable by box."""

    def __init__(self, x, y, ids):
        self.by_x = np.lexsort((y, x))
        self.by_y = np.lexsort((x, y))
        self.x, self.y, self.ids = x, y, ids
        self.sorted_x = x[self.by_x]
        self.sorted_y = y[self.by_y]

    def inside(self, box):
        x0, y0, x1, y1 = box
        if x1 - x0 >= y1 - y0:
            first = np.searchsorted(self.sorted_y, y0, side="left")
            last = np.searchsorted(self.sorted_y, y1, side="right")
            pick = self.by_y[first:last]
            pick = pick[(self.x[pick] >= x0) & (self.x[pick] <= x1)]
        else:
            first = np.searchsorted(self.sorted_x, x0, side="left")
            last = np.searchsorted(self.sorted_x, x1, side="right")
            pick = self.by_x[first:last]
            pick = pick[(self.y[pick] >= y0) & (self.y[pick] <= y1)]
        return self.ids[pick]


def _greedy_merge(points, shared, center, radius, parent):
    """PSM's Shape::cleanupNodes for one rectangle: close nodes fold into the first one visited.

    Visiting order is shared nodes, then nodes on the rectangle's centre lines, then the rest,
    each in (x, y) order. A node folds in when it lies within half a node pitch in x and in y.
    Shared nodes (on more than one rectangle) are never folded away.
    """
    ids, xs, ys = points
    count = len(ids)
    if count < 2:
        return
    on_line = bool((ys == ys[0]).all()) or bool((xs == xs[0]).all())
    if on_line and not shared.any() and (center.all() or not center.any()):
        # one sorted pass along a rail or strap: each keeper takes the run within its reach
        position = (xs if bool((ys == ys[0]).all()) else ys).tolist()
        keepers = []
        at = 0
        while at < count:
            keepers.append(at)
            reach = position[at] + radius
            at += 1
            while at < count and position[at] <= reach:
                at += 1
        keepers = np.array(keepers)
        owner = keepers[np.searchsorted(keepers, np.arange(count), side="right") - 1]
        parent[ids] = ids[owner]
        return
    removed = np.zeros(count, dtype=bool)
    order = (np.flatnonzero(shared).tolist() + np.flatnonzero(center & ~shared).tolist()
             + np.flatnonzero(~center & ~shared).tolist())
    x_list = xs.tolist()
    for k in order:
        if removed[k]:
            continue
        first = bisect.bisect_left(x_list, x_list[k] - radius)
        last = bisect.bisect_right(x_list, x_list[k] + radius)
        near = np.arange(first, last)
        near = near[(np.abs(ys[near] - ys[k]) <= radius) & ~removed[near] & ~shared[near] & (near != k)]
        parent[ids[near]] = ids[k]
        removed[near] = True


def _chain(xs, ys):
    """PSM's Shape::connectNodes: each node, in (x, y) order, joins its nearest later node."""
    count = len(xs)
    if count < 2:
        return []
    if (ys == ys[0]).all() or (xs == xs[0]).all():
        return [(k, k + 1) for k in range(count - 1)]
    pairs = []
    for k in range(count - 1):
        distance = (xs[k + 1:] - xs[k]) ** 2 + (ys[k + 1:] - ys[k]) ** 2
        pairs.append((k, k + 1 + int(np.argmin(distance))))
    return pairs


def slice_shapes(rects, metals):
    """PSM's shapes: the union of each level's rectangles, sliced; and the midpoints of the edges that slices share."""
    rects = np.asarray(rects, dtype=np.int64).reshape(-1, 5)
    shapes, shared_edges = [], []
    for level in sorted(set(rects[:, 0].tolist())):
        own = rects[rects[:, 0] == level, 1:]
        merged = _union_bands(_union_bands(own, True), False)
        for group in _components(merged):
            pieces = _slice(merged[group], not metals[level].horizontal)
            shapes += [(level, *piece) for piece in pieces]
            # PSM seeds a node at the middle of what two slices of one polygon have in common
            for i, a in enumerate(pieces):
                for b in pieces[i + 1:]:
                    x0, y0, x1, y1 = max(a[0], b[0]), max(a[1], b[1]), min(a[2], b[2]), min(a[3], b[3])
                    if x0 <= x1 and y0 <= y1:
                        shared_edges.append((level, (x0 + x1) // 2, (y0 + y1) // 2))
    return (np.array(shapes, dtype=np.int64).reshape(-1, 5), np.array(shared_edges, dtype=np.int64).reshape(-1, 3))


def _point_key(level, x, y):
    return (np.asarray(level, dtype=np.int64) << 56) | ((np.asarray(x, dtype=np.int64) + (1 << 27)) << 28) | (
        np.asarray(y, dtype=np.int64) + (1 << 27))


def _via_seeds(vias, metals, dbu):
    """(bottom level, top level, x, y, cuts) of each via resistor."""
    if not vias:
        return np.zeros((0, 5), dtype=np.int64)
    rows = []
    pitch = {level: metal.node_pitch(dbu) for level, metal in metals.items()}
    for bottom, upper, bbox, origin, cuts, counts in vias:
        # PSM keeps a small via as one resistor at its origin, and splits a large array per cut
        if max(bbox[2] - bbox[0], bbox[3] - bbox[1]) < min(pitch[bottom], pitch[upper]):
            rows.append(np.array([[bottom, upper, origin[0], origin[1], int(np.sum(counts))]], dtype=np.int64))
        else:
            block = np.empty((len(cuts), 5), dtype=np.int64)
            block[:, 0], block[:, 1] = bottom, upper
            block[:, 2] = (cuts[:, 0] + cuts[:, 2]) // 2
            block[:, 3] = (cuts[:, 1] + cuts[:, 3]) // 2
            block[:, 4] = counts
            rows.append(block)
    return np.concatenate(rows)


def build(geometry, metals, dbu, sliced=None):
    """The network of one net. metals maps routing level to Metal; sliced is slice_shapes' result, if known."""
    if sliced is None:
        sliced = slice_shapes(list(geometry.rects) + list(geometry.sources), metals)
    shape_array, shared_edges = sliced
    top = int(shape_array[:, 0].max())

    # seed nodes: slice centres, shared-edge midpoints, vias, terminals and top-layer fill
    vias = _via_seeds(geometry.vias, metals, dbu)
    terminals = np.array(geometry.terminals, dtype=np.int64).reshape(-1, 4)
    fill = []
    step = metals[top].node_pitch(dbu)
    for level, x0, y0, x1, y1 in shape_array[shape_array[:, 0] == top].tolist():
        # PSM spreads nodes over the top layer one node pitch apart, starting half a pitch in
        if x1 - x0 > y1 - y0:
            along = np.arange(x0 + step // 2, x1 + 1, step)
            fill.append(np.column_stack([np.full(len(along), level), along, np.full(len(along), (y0 + y1) // 2)]))
        else:
            along = np.arange(y0 + step // 2, y1 + 1, step)
            fill.append(np.column_stack([np.full(len(along), level), np.full(len(along), (x0 + x1) // 2), along]))
    parts = [
        np.column_stack([shape_array[:, 0], (shape_array[:, 1] + shape_array[:, 3]) // 2,
                         (shape_array[:, 2] + shape_array[:, 4]) // 2]),
        shared_edges,
        vias[:, [0, 2, 3]], vias[:, [1, 2, 3]],
        terminals[:, :3],
    ] + fill
    seeds = np.concatenate([part.reshape(-1, 3).astype(np.int64) for part in parts])
    via_first = len(shape_array) + len(shared_edges)
    via_bottom = np.arange(via_first, via_first + len(vias))
    via_top = via_bottom + len(vias)
    terminal_seed = np.arange(via_first + 2 * len(vias), via_first + 2 * len(vias) + len(terminals))

    # one node per point and level, in (level, x, y) order
    keys, seed_node = np.unique(_point_key(seeds[:, 0], seeds[:, 1], seeds[:, 2]), return_inverse=True)
    seed_node = seed_node.reshape(-1)
    points = np.empty((len(keys), 3), dtype=np.int64)
    points[seed_node] = seeds
    count = len(points)
    parent = np.arange(count)

    indexes = {}
    for level in np.unique(points[:, 0]).tolist():
        ids = np.flatnonzero(points[:, 0] == level)
        indexes[level] = _LevelIndex(points[ids, 1], points[ids, 2], ids)
    shapes = shape_array.tolist()
    members = [indexes[shape[0]].inside(shape[1:]) for shape in shapes]
    holders = np.zeros(count, dtype=np.int64)
    for ids in members:
        holders[ids] += 1
    shared = holders > 1

    for shape, ids in zip(shapes, members):
        if len(ids) < 2:
            continue
        ids = np.sort(ids)
        xs, ys = points[ids, 1], points[ids, 2]
        centre_x, centre_y = (shape[1] + shape[3]) // 2, (shape[2] + shape[4]) // 2
        _greedy_merge((ids, xs, ys), shared[ids], (xs == centre_x) | (ys == centre_y),
                      metals[shape[0]].node_pitch(dbu) // 2, parent)

    # a node that folded into a node that folded in turn follows the chain
    while True:
        grand = parent[parent]
        if (grand == parent).all():
            break
        parent = grand
    kept = np.flatnonzero(parent == np.arange(count))
    node_of = np.full(count, -1, dtype=np.int64)
    node_of[kept] = np.arange(len(kept))
    root = node_of[parent][seed_node]
    kept_points = points[kept]

    # vias: cut resistance over the cuts, parallel vias between the same nodes add up
    cut_ohms = np.array([metals[level].cut_ohms for level in vias[:, 0].tolist()])
    good = vias[:, 4] > 0
    edge_parts = [(root[via_bottom[good]], root[via_top[good]], vias[good, 4] / cut_ohms[good],
                   np.ones(good.sum(), dtype=np.int64), vias[good, 0])]

    # wires: each slice chains its nodes, sheet resistance times length over the slice's width
    kept_index = {}
    for level in np.unique(kept_points[:, 0]).tolist():
        ids = np.flatnonzero(kept_points[:, 0] == level)
        kept_index[level] = _LevelIndex(kept_points[ids, 1], kept_points[ids, 2], ids)
    for level, x0, y0, x1, y1 in shapes:
        ids = np.sort(kept_index[level].inside((x0, y0, x1, y1)))
        if len(ids) < 2:
            continue
        xs, ys = kept_points[ids, 1], kept_points[ids, 2]
        pairs = np.array(_chain(xs, ys), dtype=np.int64).reshape(-1, 2)
        length_x = np.abs(xs[pairs[:, 1]] - xs[pairs[:, 0]])
        length_y = np.abs(ys[pairs[:, 1]] - ys[pairs[:, 0]])
        along_x = length_x > length_y
        length = np.where(along_x, length_x, length_y)
        width = np.where(along_x, y1 - y0, x1 - x0)
        valid = (length > 0) & (width > 0)
        pairs, length, width = pairs[valid], length[valid], width[valid]
        edge_parts.append((ids[pairs[:, 0]], ids[pairs[:, 1]], width / (length * metals[level].ohms_square),
                           np.zeros(len(pairs), dtype=np.int64), np.full(len(pairs), level)))

    node_x, node_y, node_level = kept_points[:, 1], kept_points[:, 2], kept_points[:, 0]
    wired = np.zeros(len(kept), dtype=bool)
    for a, b, *_ in edge_parts:
        wired[a] = True
        wired[b] = True

    # instance pins: PSM gives each pin one node, tied to its pin shapes by 1 mohm
    owner = terminals[:, 3]
    pin_rows = owner >= 0
    pin_owner, pin_node = owner[pin_rows], root[terminal_seed[pin_rows]]
    pairs = np.unique(np.column_stack([pin_owner, pin_node]), axis=0) if len(pin_owner) else np.zeros((0, 2), np.int64)
    first = np.r_[True, pairs[1:, 0] != pairs[:-1, 0]] if len(pairs) else np.zeros(0, dtype=bool)
    spread = np.bincount(pairs[:, 0], minlength=len(geometry.iterms)) if len(pairs) else np.zeros(0, np.int64)
    owners = pairs[first, 0]
    load_node = pairs[first, 1].copy()
    iterms = np.array(geometry.iterms, dtype=np.int64).reshape(-1, 3)
    several = np.flatnonzero(spread[owners] > 1)
    extra_x, extra_y = [], []
    bottom = min(metals)
    for position in several.tolist():
        item = owners[position]
        node = len(node_x) + len(extra_x)
        extra_x.append(iterms[item, 1])
        extra_y.append(iterms[item, 2])
        targets = pairs[pairs[:, 0] == item, 1]
        edge_parts.append((np.full(len(targets), node), targets, np.full(len(targets), 1.0 / TERMINAL_OHMS),
                           np.full(len(targets), 2), np.full(len(targets), bottom)))
        load_node[position] = node
    if extra_x:
        node_x = np.r_[node_x, extra_x]
        node_y = np.r_[node_y, extra_y]
        node_level = np.r_[node_level, np.full(len(extra_x), bottom)]
        wired = np.r_[wired, np.zeros(len(extra_x), dtype=bool)]

    # one edge per node pair and kind; parallel resistors add their conductance
    a = np.concatenate([part[0] for part in edge_parts]).astype(np.int64)
    b = np.concatenate([part[1] for part in edge_parts]).astype(np.int64)
    g = np.concatenate([part[2] for part in edge_parts]).astype(np.float64)
    kind = np.concatenate([part[3] for part in edge_parts]).astype(np.int64)
    layer = np.concatenate([part[4] for part in edge_parts]).astype(np.int64)
    low, high = np.minimum(a, b), np.maximum(a, b)
    keep = low != high
    low, high, g, kind, layer = low[keep], high[keep], g[keep], kind[keep], layer[keep]
    order = np.lexsort((layer, kind, high, low))
    low, high, g, kind, layer = low[order], high[order], g[order], kind[order], layer[order]
    start = np.r_[True, (low[1:] != low[:-1]) | (high[1:] != high[:-1]) | (kind[1:] != kind[:-1])
                  | (layer[1:] != layer[:-1])] if len(low) else np.zeros(0, dtype=bool)
    group = np.cumsum(start) - 1
    total = np.bincount(group, weights=g) if len(g) else np.zeros(0)

    # the source pins hold every top-layer node that lies on them
    feeds = set()
    for level, x0, y0, x1, y1 in geometry.sources:
        if level in kept_index:
            feeds.update(kept_index[level].inside((x0, y0, x1, y1)).tolist())

    return Network(
        node_x=node_x.astype(np.int64), node_y=node_y.astype(np.int64), node_level=node_level.astype(np.int8),
        edge_a=low[start].astype(np.int32), edge_b=high[start].astype(np.int32), edge_g=total,
        edge_kind=kind[start].astype(np.int8), edge_layer=layer[start].astype(np.int8),
        feed_node=np.array(sorted(feeds), dtype=np.int32),
        load_node=load_node.astype(np.int32), load_inst=iterms[owners, 0].astype(np.int32) if len(owners) else
        np.zeros(0, dtype=np.int32),
        load_share=np.ones(len(owners)), wired=wired, shapes=shapes, sources=list(geometry.sources),
        points=points, point_node=node_of[parent], holders=holders)


def source_box(level, x, y, wires):
    """The square the sign-off analysis turns a feed point into: one wire width, on the wire under the point."""
    under = [box for on, box in wires if on == level and box[0] <= x <= box[2] and box[1] <= y <= box[3]]
    if not under:
        return None
    left, low, right, high = under[0]
    width = min(right - left, high - low)
    x = min(max(x - width // 2, left), right - width)
    y = min(max(y - width // 2, low), high - width)
    return (level, x, y, x + width, y + width)


def stretch(sources, wires, network):
    """Each source that covers no node, stretched along its wire to the nearest node that carries current.

    PSM drops a source pin that holds no node, so the sign-off analysis stretches it and runs again.
    Distances are taken between (x, y, x, y) and the box, as the sign-off script does.
    """
    result = []
    for level, *box in sources:
        on_level = np.flatnonzero(network.wired & (network.node_level == level))
        xs, ys = network.node_x[on_level], network.node_y[on_level]
        if ((xs >= box[0]) & (xs <= box[2]) & (ys >= box[1]) & (ys <= box[3])).any():
            result.append((level, *box))
            continue
        near = []
        for on, wire in wires:
            if on != level or not (wire[0] < box[2] and box[0] < wire[2] and wire[1] < box[3] and box[1] < wire[3]):
                continue
            inside = (xs >= wire[0]) & (xs <= wire[2]) & (ys >= wire[1]) & (ys <= wire[3])
            for x, y in zip(xs[inside].tolist(), ys[inside].tolist()):
                distance = float(np.sqrt((x - box[0]) ** 2 + (y - box[1]) ** 2 + (x - box[2]) ** 2 + (y - box[3]) ** 2))
                near.append((distance, (x, y, x, y), tuple(wire)))
        if not near:
            result.append((level, *box))
            continue
        _, node, wire = min(near)
        result.append((level, *(max(wire[i], min(box[i], node[i] - 1)) for i in (0, 1)),
                       *(min(wire[i], max(box[i], node[i] + 1)) for i in (2, 3))))
    return result


def fed_boxes(points, wires):
    """The source pins of feed points (level, x, y) on the net's wires, each one wire width square."""
    boxes = []
    for level, x, y in points:
        box = source_box(level, x, y, wires)
        if box is None:
            raise GridError(f"feed point ({x}, {y}) on level {level} lies on no wire of the net")
        boxes.append(box)
    return boxes


def build_fed(geometry, metals, dbu, points, wires, runs=4):
    """The network with its feed points placed as the sign-off analysis places them."""
    return build_held(geometry, metals, dbu, fed_boxes(points, wires), wires, runs)


def build_held(geometry, metals, dbu, boxes, wires, runs=4):
    """The network with every node on the source pins (level, x0, y0, x1, y1) held at the supply.

    The pins are the feed points' squares, or the block's own pin shapes. Each pin's centre is one
    more terminal node, so the pins change the network; the stretch and rebuild repeat as in the
    sign-off script, up to four runs.
    """
    plain = list(geometry.terminals)
    # stretched pins stay inside their wires, so the sliced shapes hold for every run
    sliced = slice_shapes(list(geometry.rects) + list(boxes), metals)
    network = None
    for _ in range(runs):
        geometry.sources = boxes
        geometry.terminals = plain + [(level, (x0 + x1) // 2, (y0 + y1) // 2, -1 - index)
                                      for index, (level, x0, y0, x1, y1) in enumerate(boxes)]
        network = build(geometry, metals, dbu, sliced)
        moved = stretch(boxes, wires, network)
        if moved == boxes:
            break
        boxes = moved
    if len(network.feed_node) == 0:
        raise GridError("no grid node lies under any source pin, so the analysis would invent its own sources")
    return network


# raw geometry kept in the snapshot, so that a network can be built again with added shapes

RAW_KEYS = ("raw_rects", "raw_via_head", "raw_via_cut_count", "raw_via_cuts", "raw_via_counts", "raw_terminals",
            "raw_iterms", "raw_sources", "raw_wires")


def pack(geometry, boxes, wires):
    """Arrays of a net's shapes as read, before any source pin is added: rectangles, vias, terminals,
    instance pins, the source pins (level, box) held by build_held, and the wires that the stretch follows."""
    vias = geometry.vias
    head = np.array([(bottom, top, *bbox, *origin) for bottom, top, bbox, origin, _, _ in vias],
                    dtype=np.int64).reshape(-1, 8)
    cut_count = np.array([len(cuts) for *_, cuts, _ in vias], dtype=np.int64)
    cuts = [np.asarray(cuts, dtype=np.int64).reshape(-1, 4) for *_, cuts, _ in vias]
    counts = [np.asarray(counts, dtype=np.int64).reshape(-1) for *_, counts in vias]
    return {
        "raw_rects": np.array(geometry.rects, dtype=np.int64).reshape(-1, 5),
        "raw_via_head": head, "raw_via_cut_count": cut_count,
        "raw_via_cuts": np.concatenate(cuts) if cuts else np.zeros((0, 4), dtype=np.int64),
        "raw_via_counts": np.concatenate(counts) if counts else np.zeros(0, dtype=np.int64),
        "raw_terminals": np.array(geometry.terminals, dtype=np.int64).reshape(-1, 4),
        "raw_iterms": np.array(geometry.iterms, dtype=np.int64).reshape(-1, 3),
        "raw_sources": np.array(boxes, dtype=np.int64).reshape(-1, 5),
        "raw_wires": np.array([(level, *box) for level, box in wires], dtype=np.int64).reshape(-1, 5),
    }


def unpack(arrays):
    """(geometry, source boxes, wires) of pack's arrays."""
    head = np.asarray(arrays["raw_via_head"], dtype=np.int64).reshape(-1, 8)
    ends = np.cumsum(np.asarray(arrays["raw_via_cut_count"], dtype=np.int64))
    starts = ends - np.asarray(arrays["raw_via_cut_count"], dtype=np.int64)
    cuts = np.asarray(arrays["raw_via_cuts"], dtype=np.int64).reshape(-1, 4)
    counts = np.asarray(arrays["raw_via_counts"], dtype=np.int64)
    vias = [(int(row[0]), int(row[1]), tuple(int(v) for v in row[2:6]), (int(row[6]), int(row[7])),
             cuts[start:end], counts[start:end])
            for row, start, end in zip(head.tolist(), starts.tolist(), ends.tolist())]
    geometry = Geometry(rects=[tuple(row) for row in np.asarray(arrays["raw_rects"]).tolist()], vias=vias,
                        terminals=[tuple(row) for row in np.asarray(arrays["raw_terminals"]).tolist()],
                        iterms=[tuple(row) for row in np.asarray(arrays["raw_iterms"]).tolist()])
    boxes = [tuple(row) for row in np.asarray(arrays["raw_sources"]).tolist()]
    wires = [(row[0], tuple(row[1:])) for row in np.asarray(arrays["raw_wires"]).tolist()]
    return geometry, boxes, wires


def metal_table(metals):
    return [{"level": metal.level, "name": metal.name, "horizontal": metal.horizontal, "pitch": metal.pitch,
             "ohms_square": metal.ohms_square, "cut_ohms": metal.cut_ohms} for metal in metals.values()]


def metals_of(table):
    return {int(entry["level"]): Metal(int(entry["level"]), entry["name"], bool(entry["horizontal"]),
                                       int(entry["pitch"]), float(entry["ohms_square"]), float(entry["cut_ohms"]))
            for entry in table}
