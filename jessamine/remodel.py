import bisect
import copy
import logging
import multiprocessing
import time
from collections import Counter

import numpy as np

from jessamine import candidates as build
from jessamine.legality import Rules, via_shapes
from jessamine.model import NETS, DropModel, ModelError, NetGraph, Update, reduce_edges, signed_update
from jessamine.odb import discretize, write_shapes
from jessamine.snapshot import PREFIXES

log = logging.getLogger(__name__)


# an update is carried over to a rebuilt grid by its node positions only where no edge changed within this reach
# (dbu) of its landings and of the nodes that it holds, which covers a node pitch on every layer with room to spare
CARRY_REACH = 2000
CARRY_BIN = 500
CACHED_SETS = 6
KEPT_RECORDS = 2
# a build of one net of the full packet buffer peaks at about 1.2 GB, so at most this many run at once
PROCESSES = 4
# updates are formed in processes of their own for at least this many candidates, this many to a piece of work
FORKED_LEAST = 200
FORKED_PART = 100


class RemodelError(Exception):
    pass


class Inexact(Exception):
    """A change of the grid that no conductance update can give, such as a load that moves to another node."""


TIE_SIEMENS = 1.0 / discretize.TERMINAL_OHMS


def _touching(boxes, box):
    """Boxes that overlap box or share a stretch of edge with it, as the sign-off analysis joins shapes."""
    overlap_x = np.minimum(boxes[:, 2], box[2]) - np.maximum(boxes[:, 0], box[0])
    overlap_y = np.minimum(boxes[:, 3], box[3]) - np.maximum(boxes[:, 1], box[1])
    return (overlap_x >= 0) & (overlap_y >= 0) & ((overlap_x > 0) | (overlap_y > 0))


def _holding(boxes, x, y):
    return (boxes[:, 0] <= x) & (x <= boxes[:, 2]) & (boxes[:, 1] <= y) & (y <= boxes[:, 3])


def _within(boxes, box):
    return (boxes[:, 0] <= box[0]) & (boxes[:, 1] <= box[1]) & (boxes[:, 2] >= box[2]) & (boxes[:, 3] >= box[3])


def _centres(boxes):
    return np.column_stack([(boxes[:, 0] + boxes[:, 2]) // 2, (boxes[:, 1] + boxes[:, 3]) // 2])


def _fill(boxes, step):
    """The sign-off analysis' nodes spread over a top-layer slice, one node pitch apart from half a pitch in."""
    found = []
    for x0, y0, x1, y1 in boxes.tolist():
        if x1 - x0 > y1 - y0:
            along = np.arange(x0 + step // 2, x1 + 1, step)
            found.append(np.column_stack([along, np.full(len(along), (y0 + y1) // 2)]))
        else:
            along = np.arange(y0 + step // 2, y1 + 1, step)
            found.append(np.column_stack([np.full(len(along), (x0 + x1) // 2), along]))
    return np.concatenate(found) if found else np.zeros((0, 2), dtype=np.int64)


def _unique(values):
    """Sorted distinct values, for the short arrays of one update, where np.unique costs more than the work."""
    values = np.sort(np.asarray(values).ravel())
    if len(values) < 2:
        return values
    return values[np.concatenate(([True], values[1:] != values[:-1]))]


def _member(values, among):
    """Whether each value is among the others, for short arrays."""
    if not len(among) or not len(values):
        return np.zeros(len(values), dtype=bool)
    among = np.sort(among)
    at = np.minimum(np.searchsorted(among, values), len(among) - 1)
    return among[at] == values


def _key_xy(keys):
    return ((keys >> 28) & ((1 << 28) - 1)) - (1 << 27), (keys & ((1 << 28) - 1)) - (1 << 27)


def _gather(csr, points):
    """Rows of a (start, members) table that belong to any of the points."""
    start, members = csr
    low, high = start[points], start[points + 1]
    counts = high - low
    if not counts.sum():
        return members[:0]
    offsets = np.repeat(low - np.concatenate(([0], np.cumsum(counts[:-1]))), counts)
    return members[offsets + np.arange(counts.sum())]


def _swept(xs, ys, shared, centre):
    """Whether the sign-off analysis places the nodes of a slice in one sorted pass along it."""
    if len(xs) < 2:
        return True
    on_line = bool((ys == ys[0]).all()) or bool((xs == xs[0]).all())
    return on_line and not shared.any() and bool(centre.all() or not centre.any())


def _resweep(ids, along, known, old_parent, radius):
    """Parents of a slice's points in one pass along it, from the last old keeper before the first new point up
    to the first old keeper after the last, where the pass falls back into step. ids are local and sorted."""
    count = len(ids)
    position = along.tolist()
    parent = np.where(known, old_parent, -1)
    new = np.flatnonzero(~known)
    if not len(new):
        return parent
    keeper = known & (old_parent == ids)
    before = np.flatnonzero(keeper[:new[0] + 1])
    at = int(before[-1]) if len(before) else 0
    last = int(new[-1])
    while at < count:
        if at > last and keeper[at]:
            break
        reach = position[at] + radius
        stop = bisect.bisect_right(position, reach, lo=at + 1)
        parent[at:stop] = ids[at]
        at = stop
    return parent


def _csr(owners, count):
    """(start, members) lists of the rows owned by each of count owners."""
    order = np.argsort(owners, kind="stable")
    start = np.searchsorted(owners[order], np.arange(count + 1))
    return start, order


def _chain(ids, xs, ys, box, ohms_square):
    """(node a, node b, siemens) of the wire pieces along one slice, as the sign-off analysis chains its nodes."""
    if len(ids) <= 4 and (len(ids) == 2 or (ys == ys[0]).all() or (xs == xs[0]).all()):
        # a short line in plain arithmetic, which gives the same doubles
        x, y, found = xs.tolist(), ys.tolist(), ([], [], [])
        for k in range(len(x) - 1):
            along_x, along_y = abs(x[k + 1] - x[k]), abs(y[k + 1] - y[k])
            length, width = (along_x, box[3] - box[1]) if along_x > along_y else (along_y, box[2] - box[0])
            if length > 0 and width > 0:
                found[0].append(ids[k])
                found[1].append(ids[k + 1])
                found[2].append(width / (length * ohms_square))
        return np.array(found[0], dtype=np.int64), np.array(found[1], dtype=np.int64), np.array(found[2])
    if len(ids) == 2 or (ys == ys[0]).all() or (xs == xs[0]).all():
        pairs = np.column_stack([np.arange(len(ids) - 1), np.arange(1, len(ids))])
    else:
        pairs = np.array(discretize._chain(xs, ys), dtype=np.int64).reshape(-1, 2)
    length_x = np.abs(xs[pairs[:, 1]] - xs[pairs[:, 0]])
    length_y = np.abs(ys[pairs[:, 1]] - ys[pairs[:, 0]])
    along_x = length_x > length_y
    length = np.where(along_x, length_x, length_y)
    width = np.where(along_x, box[3] - box[1], box[2] - box[0])
    valid = (length > 0) & (width > 0)
    pairs, length, width = pairs[valid], length[valid], width[valid]
    return ids[pairs[:, 0]], ids[pairs[:, 1]], width / (length * ohms_square)


class LocalGrid:
    """One supply net's network with the seeds, slices and node of every seed point that built it, from which the
    exact change of added shapes is formed: the slices that the shapes reach are cut and their nodes placed again
    as the sign-off analysis places them, and the update is the new wires, vias and terminal links less the old."""

    def __init__(self, network, geometry, boxes, graph, metals, dbu):
        self.metals, self.dbu, self.graph = metals, dbu, graph
        self.shapes = np.asarray(network.shapes, dtype=np.int64).reshape(-1, 5)
        self.top = int(self.shapes[:, 0].max())
        self.rects = np.asarray(list(geometry.rects) + list(boxes), dtype=np.int64).reshape(-1, 5)
        self.sources = np.asarray(network.sources, dtype=np.int64).reshape(-1, 5)
        self.points = np.asarray(network.points, dtype=np.int64)
        self.keys = discretize._point_key(self.points[:, 0], self.points[:, 1], self.points[:, 2])
        self.point_node = np.asarray(network.point_node, dtype=np.int64)
        self.holders = np.asarray(network.holders, dtype=np.int64)
        node = self.point_node
        self.kept = ((graph.node_x[node] == self.points[:, 1]) & (graph.node_y[node] == self.points[:, 2])
                     & (graph.node_layer[node] == self.points[:, 0]))
        self.node_point = np.full(graph.node_count, -1, dtype=np.int64)
        self.node_point[node[self.kept]] = np.flatnonzero(self.kept)

        # via resistors, with the point at each end
        self.via = discretize._via_seeds(geometry.vias, metals, dbu)
        cut_ohms = np.array([metals[level].cut_ohms for level in self.via[:, 0].tolist()])
        self.via_g = np.where(self.via[:, 4] > 0, self.via[:, 4] / np.where(cut_ohms > 0, cut_ohms, 1.0), 0.0)
        self.via_ends = np.column_stack([self.find(self.via[:, 0], self.via[:, 2], self.via[:, 3]),
                                         self.find(self.via[:, 1], self.via[:, 2], self.via[:, 3])])
        self.via_at = _csr(self.via_ends.ravel(), len(self.keys))

        # terminals: instance pins, whose owner indexes the pins' instances, and source pin centres
        terminals = np.asarray(geometry.terminals, dtype=np.int64).reshape(-1, 4)
        self.terminal_point = self.find(terminals[:, 0], terminals[:, 1], terminals[:, 2])
        self.terminal_owner = terminals[:, 3]
        self.terminal_at = _csr(self.terminal_point, len(self.keys))
        self.iterms = np.asarray(geometry.iterms, dtype=np.int64).reshape(-1, 3)
        pins = self.terminal_owner >= 0
        self.owner_pins = _csr(np.where(pins, self.terminal_owner, len(self.iterms)), len(self.iterms) + 1)
        owners = np.unique(self.terminal_owner[pins])
        if len(owners) != len(graph.load_node):
            raise RemodelError(f"{graph.name}: {len(owners)} instances with pins, {len(graph.load_node)} loads")
        self.owner_load = np.full(len(self.iterms), -1, dtype=np.int64)
        self.owner_load[owners] = graph.load_node
        self.loads = set(graph.load_node.tolist())
        self.feed = np.asarray(graph.feed_node, dtype=np.int64)

        self.slice_level, self.rect_level, self.point_index, self.lines = {}, {}, {}, {}

    def find(self, level, x, y):
        keys = discretize._point_key(level, x, y)
        at = np.minimum(np.searchsorted(self.keys, keys), len(self.keys) - 1)
        if len(keys) and np.any(self.keys[at] != keys):
            raise RemodelError(f"{self.graph.name}: a seed of the network is not among its points")
        return at

    def slices(self, level):
        """(boxes, slice ids) of one level's slices."""
        if level not in self.slice_level:
            index = np.flatnonzero(self.shapes[:, 0] == level)
            self.slice_level[level] = (np.ascontiguousarray(self.shapes[index, 1:]), index)
        return self.slice_level[level]

    def slices_holding(self, level, x, y):
        boxes, index = self.slices(level)
        return index[_holding(boxes, x, y)]

    def raw(self, level):
        if level not in self.rect_level:
            self.rect_level[level] = np.ascontiguousarray(self.rects[self.rects[:, 0] == level, 1:])
        return self.rect_level[level]

    def inside(self, level, box):
        if level not in self.point_index:
            ids = np.flatnonzero(self.points[:, 0] == level)
            self.point_index[level] = discretize._LevelIndex(self.points[ids, 1], self.points[ids, 2], ids)
        return self.point_index[level].inside(box)

    def pieces(self, level, new):
        """(old slice ids, old derived seeds, new slices, new derived seeds) of a level where new rectangles are
        added, or None where each lies inside a slice, so that the slices stand. Otherwise the polygons that the
        rectangles reach are cut again from their rectangles as read."""
        boxes, index = self.slices(level)
        near = (boxes[None, :, 0] <= new[:, None, 2]) & (boxes[None, :, 2] >= new[:, None, 0]) & \
            (boxes[None, :, 1] <= new[:, None, 3]) & (boxes[None, :, 3] >= new[:, None, 1])
        if not near.any():
            alone = self.alone(level, new)
            if alone is not None:
                return np.zeros(0, dtype=np.int64), np.zeros(0, dtype=np.int64), alone, \
                    self.derived(level, alone, np.zeros((0, 3), dtype=np.int64))
        rows, columns = np.nonzero(near)
        within = _within(boxes[columns], new[rows].T)
        if np.bincount(rows[within], minlength=len(new)).all():
            return None
        hits = np.zeros(len(boxes), dtype=bool)
        hits[columns[_touching(boxes[columns], new[rows].T)]] = True

        component = hits.copy()
        queue = np.flatnonzero(hits).tolist()
        while queue:
            reached = _touching(boxes, boxes[queue.pop()]) & ~component
            component |= reached
            queue += np.flatnonzero(reached).tolist()
        old = index[component]
        raw = self.raw(level)
        members = np.zeros(len(raw), dtype=bool)
        for box in boxes[component].tolist():
            members |= _touching(raw, box)
        tagged = np.column_stack([np.full(members.sum(), level), raw[members]])
        added = np.column_stack([np.full(len(new), level), new])
        if len(tagged):
            before, before_edges = discretize.slice_shapes(tagged, self.metals)
            if sorted(map(tuple, before.tolist())) != sorted(map(tuple, self.shapes[old].tolist())):
                raise Inexact(f"level {level}: the polygons cut again differ from the network's slices")
            gone = self.derived(level, before[:, 1:], before_edges)
        else:
            gone = np.zeros(0, dtype=np.int64)
        after, after_edges = discretize.slice_shapes(np.concatenate([tagged, added]), self.metals)
        return old, gone, after[:, 1:], self.derived(level, after[:, 1:], after_edges)

    @staticmethod
    def alone(level, new):
        """The slices of new rectangles that reach no existing metal, where each lies inside one that touches no
        other (a strap or pad with its via metal), which the analysis keeps whole; None otherwise."""
        new = np.array(sorted(set(map(tuple, new.tolist()))), dtype=np.int64)
        if len(new) == 1:
            return new
        inside = (new[None, :, 0] <= new[:, None, 0]) & (new[None, :, 1] <= new[:, None, 1]) & \
            (new[None, :, 2] >= new[:, None, 2]) & (new[None, :, 3] >= new[:, None, 3])
        np.fill_diagonal(inside, False)
        inner = inside.any(axis=1)
        outer = new[~inner]
        for box in outer:
            if _touching(outer, box).sum() > 1:
                return None
        return outer

    def derived(self, level, boxes, shared_edges):
        """Seed points that the slices give themselves: centres, middles of shared edges, top-layer fill."""
        parts = [_centres(boxes), shared_edges[:, 1:]]
        if level == self.top:
            parts.append(_fill(boxes, self.metals[level].node_pitch(self.dbu)))
        found = np.concatenate(parts).reshape(-1, 2)
        return discretize._point_key(level, found[:, 0], found[:, 1])

    def line(self, index):
        """A slice's sorted point ids and their positions along it, its old keepers' positions, and whether the
        analysis placed its nodes in one pass along it, with every node on its centre line or none."""
        found = self.lines.get(index)
        if found is None:
            level, *box = self.shapes[index].tolist()
            ids = np.sort(self.inside(level, box))
            xs, ys = self.points[ids, 1], self.points[ids, 2]
            centre = (xs == (box[0] + box[2]) // 2) | (ys == (box[1] + box[3]) // 2)
            swept = len(ids) > 1 and _swept(xs, ys, self.holders[ids] > 1, centre)
            horizontal = bool(len(ids) and (ys == ys[0]).all())
            along = xs if horizontal else ys
            keepers = along[self.kept[ids]].tolist()
            found = (ids, along.tolist(), keepers, set(keepers), swept, bool(len(ids) and centre.all()), horizontal,
                     int(ys[0] if horizontal else xs[0]) if len(ids) else 0)
            if len(self.lines) > 4096:
                self.lines.clear()
            self.lines[index] = found
        return found

    def window(self, index, novel):
        """Point ids of a slice from the last keeper before its first new point up to the keeper where one pass
        along it falls back into step with the old pass, the positions of both ends, and whether the slice runs
        in x; None where the analysis does not place the slice's nodes in one pass."""
        ids, position, keepers, keeper, swept, centred, horizontal, across = self.line(index)
        if not swept:
            return None
        level, *box = self.shapes[index].tolist()
        x, y = _key_xy(novel)
        if horizontal and not (y == across).all() or not horizontal and not (x == across).all():
            return None
        centre = (x == (box[0] + box[2]) // 2) | (y == (box[1] + box[3]) // 2)
        rim = (x == box[0]) | (x == box[2]) | (y == box[1]) | (y == box[3])
        if (centre != centred).any() or rim.any():
            return None
        fresh = sorted((x if horizontal else y).tolist())
        radius = self.metals[level].node_pitch(self.dbu) // 2
        found = bisect.bisect_right(keepers, fresh[0]) - 1
        first = keepers[found] if found >= 0 else min(position[0], fresh[0])
        at = first
        while not (at > fresh[-1] and at in keeper):
            reach = at + radius
            old = bisect.bisect_right(position, reach)
            new = bisect.bisect_right(fresh, reach)
            following = [value for value, more in ((position[old] if old < len(position) else None,
                                                    old < len(position)),
                                                   (fresh[new] if new < len(fresh) else None, new < len(fresh)))
                         if more]
            if not following:
                # the pass ran to the end of the slice, which the window then takes in whole
                at = max(position[-1], fresh[-1])
                break
            at = min(following)
        low, high = bisect.bisect_left(position, first), bisect.bisect_right(position, at)
        return ids[low:high], first, at, horizontal

    def update(self, rects, vias, key=None):
        """The exact update of adding rectangles (level, x0, y0, x1, y1) and vias (as the snapshot reader keeps
        them) to this network."""
        rects = np.asarray(rects, dtype=np.int64).reshape(-1, 5)
        added_vias = discretize._via_seeds(list(vias), self.metals, self.dbu)
        if len(rects) and int(rects[:, 0].max()) > self.top:
            raise Inexact("metal above the grid's top layer spreads new nodes over it")
        if len(added_vias) and any(not self.metals[level].cut_ohms for level in added_vias[:, 0].tolist()):
            raise RemodelError("no resistance is given for a cut layer of the new vias")
        added_keys = _unique(np.concatenate([
            discretize._point_key(added_vias[:, 0], added_vias[:, 2], added_vias[:, 3]),
            discretize._point_key(added_vias[:, 1], added_vias[:, 2], added_vias[:, 3])]))
        added_keys = added_keys.astype(np.int64)
        at = np.minimum(np.searchsorted(self.keys, added_keys), len(self.keys) - 1)
        novel = added_keys[self.keys[at] != added_keys]

        # the slices that change: those cut again whole, and windows of those that gain a point
        old_chains, new_chains, region, gone, born, cut = [], [], [], [], [], []
        for level in _unique(rects[:, 0]).tolist():
            found = self.pieces(level, rects[rects[:, 0] == level, 1:])
            if found is not None:
                old, before, after, after_keys = found
                for index in old.tolist():
                    box = self.shapes[index, 1:].tolist()
                    old_chains.append((level, box, self.inside(level, box), index))
                    region.append(old_chains[-1][2])
                for box in after.tolist():
                    new_chains.append((level, box, None, None))
                    region.append(self.inside(level, box))
                gone.append(before)
                born.append(after_keys)
                cut.append(level)
                continue
            mine = novel[(novel >> 56) == level]
            x, y = _key_xy(mine)
            holding = {}
            for point, px, py in zip(mine.tolist(), x.tolist(), y.tolist()):
                for index in self.slices_holding(level, px, py).tolist():
                    holding.setdefault(index, []).append(point)
            for index, points in holding.items():
                box = self.shapes[index, 1:].tolist()
                span = self.window(index, np.array(points, dtype=np.int64))
                if span is None:
                    ids = self.inside(level, box)
                    new_chains.append((level, box, None, None))
                else:
                    ids, low, high, horizontal = span
                    new_chains.append((level, box, (low, high, horizontal), None))
                old_chains.append((level, box, ids, index))
                region.append(ids)
        region = _unique(np.concatenate(region)) if region else np.zeros(0, dtype=np.int64)
        gone = _unique(np.concatenate(gone)) if gone else np.zeros(0, dtype=np.int64)
        born = _unique(np.concatenate(born)) if born else np.zeros(0, dtype=np.int64)
        old_slices = np.array(sorted({index for *_, index in old_chains}), dtype=np.int64)

        # points of the region after
        lost = gone[~_member(gone, np.concatenate([born, added_keys]))]
        if len(lost):
            at = np.searchsorted(self.keys, lost)
            other = (np.diff(self.via_at[0])[at] > 0) | (np.diff(self.terminal_at[0])[at] > 0)
            lost = lost[~other]
            for point in at[~other].tolist():
                level, x, y = self.points[point].tolist()
                if np.setdiff1d(self.slices_holding(level, x, y), old_slices).size:
                    raise Inexact("a seed of a slice that is cut again lies on a slice that is not")
        keys = _unique(np.concatenate([self.keys[region][~_member(self.keys[region], lost)], born, novel]))
        level = keys >> 56
        px, py = _key_xy(keys)
        count = len(keys)
        at = np.minimum(np.searchsorted(self.keys, keys), len(self.keys) - 1)
        known = self.keys[at] == keys

        # slices that hold each point after; only a point on the rim of a new slice can lie on another
        holders = np.where(known, self.holders[at], 0)
        recount = ~known
        if cut:
            recount |= _member(level, np.array(cut, dtype=np.int64))
        recount = np.flatnonzero(recount)
        boxes_of = {}
        for lev, box, _, _ in new_chains:
            boxes_of.setdefault(lev, []).append(box)
        edge = np.zeros(len(recount), dtype=bool)
        mine = np.zeros(len(recount), dtype=np.int64)
        for lev, boxes in boxes_of.items():
            boxes = np.unique(np.asarray(boxes, dtype=np.int64), axis=0)
            on = level[recount] == lev
            x, y = px[recount][on][:, None], py[recount][on][:, None]
            inside = (boxes[None, :, 0] <= x) & (x <= boxes[None, :, 2]) & (boxes[None, :, 1] <= y) & \
                (y <= boxes[None, :, 3])
            rim = inside & ((x == boxes[None, :, 0]) | (x == boxes[None, :, 2]) | (y == boxes[None, :, 1])
                            | (y == boxes[None, :, 3]))
            mine[on] = inside.sum(axis=1)
            edge[on] = rim.any(axis=1) | ~inside.any(axis=1)
        holders[recount] = mine
        for index in recount[edge].tolist():
            others = np.setdiff1d(self.slices_holding(int(level[index]), int(px[index]), int(py[index])), old_slices)
            holders[index] += len(others)

        # nodes placed again: in one pass along a window, or over the whole slice
        parent = np.arange(count)
        old_parent = np.full(count, -1, dtype=np.int64)
        roots = self.node_point[self.point_node[at[known]]]
        old_parent[known] = np.searchsorted(keys, self.keys[roots])
        for number, (lev, box, span, _) in enumerate(new_chains):
            on = np.flatnonzero((level == lev) & (px >= box[0]) & (px <= box[2]) & (py >= box[1]) & (py <= box[3]))
            radius = self.metals[lev].node_pitch(self.dbu) // 2
            if span is not None:
                low, high, horizontal = span
                along = px[on] if horizontal else py[on]
                on = on[(along >= low) & (along <= high)]
                new_chains[number] = (lev, box, span, on)
                parent[on] = _resweep(on, px[on] if horizontal else py[on], known[on], old_parent[on], radius)
                continue
            new_chains[number] = (lev, box, span, on)
            if len(on) < 2:
                continue
            xs, ys = px[on], py[on]
            centre = (xs == (box[0] + box[2]) // 2) | (ys == (box[1] + box[3]) // 2)
            discretize._greedy_merge((on, xs, ys), holders[on] > 1, centre, radius, parent)
        while True:
            grand = parent[parent]
            if (grand == parent).all():
                break
            parent = grand
        return self._assemble(key, added_vias, region, old_chains, new_chains, keys, level, px, py, known, at,
                              parent)

    def _assemble(self, key, added_vias, region, old_chains, new_chains, keys, level, px, py, known, at, parent):
        graph = self.graph
        count = len(keys)
        kept = parent == np.arange(count)
        was_kept = known & self.kept[at]
        node = np.full(count, -1, dtype=np.int64)
        node[kept & was_kept] = self.point_node[at[kept & was_kept]]
        fresh = np.flatnonzero(kept & ~was_kept)
        before = _unique(self.point_node[region[self.kept[region]]])
        vanished = before[~_member(before, node[kept & was_kept])]
        feeds = set(self.feed.tolist())
        if self.loads.intersection(vanished.tolist()):
            raise Inexact("a node that carries a load is no longer placed")

        # a new node on a source pin is held, as every node of the pins is
        held = np.zeros(len(fresh), dtype=bool)
        for lev, x0, y0, x1, y1 in self.sources.tolist():
            held |= (level[fresh] == lev) & (px[fresh] >= x0) & (px[fresh] <= x1) & (py[fresh] >= y0) \
                & (py[fresh] <= y1)
        if held.any():
            feed_x, feed_y = graph.node_x[self.feed], graph.node_y[self.feed]
            for index in fresh[held].tolist():
                node[index] = self.feed[int(np.argmin(np.abs(feed_x - px[index]) + np.abs(feed_y - py[index])))]
        fresh = fresh[~held]

        # new nodes take the numbers of nodes no longer placed on their level, so that few are eliminated
        vanished = np.array([q for q in vanished.tolist() if q not in feeds], dtype=np.int64)
        spare = graph.node_count
        left = []
        for lev in _unique(np.concatenate([level[fresh], graph.node_layer[vanished].astype(np.int64)])).tolist():
            mine = fresh[level[fresh] == lev]
            theirs = vanished[graph.node_layer[vanished] == lev]
            theirs = theirs[np.lexsort((graph.node_y[theirs], graph.node_x[theirs]))]
            paired = min(len(mine), len(theirs))
            node[mine[:paired]] = theirs[:paired]
            for index in mine[paired:].tolist():
                node[index] = spare
                spare += 1
            left += theirs[paired:].tolist()
        after = node[parent]

        def node_after(points):
            if not count:
                return self.point_node[points]
            local = np.minimum(np.searchsorted(keys, self.keys[points]), count - 1)
            inside = keys[local] == self.keys[points]
            return np.where(inside, after[local], self.point_node[points])

        def node_of_key(wanted):
            local = np.minimum(np.searchsorted(keys, wanted), max(count - 1, 0))
            inside = keys[local] == wanted if count else np.zeros(len(wanted), dtype=bool)
            found = np.minimum(np.searchsorted(self.keys, wanted), len(self.keys) - 1)
            if not np.all(inside | (self.keys[found] == wanted)):
                raise RemodelError(f"{graph.name}: a new via's end is neither new nor a point of the network")
            return np.where(inside, after[local] if count else 0, self.point_node[found])

        ends_a, ends_b, siemens = [], [], []

        def add(a, b, g, sign):
            ends_a.append(np.asarray(a, dtype=np.int64))
            ends_b.append(np.asarray(b, dtype=np.int64))
            siemens.append(sign * np.asarray(g, dtype=float))

        # wire pieces along every slice that was placed again
        for lev, box, ids, _ in old_chains:
            ids = np.sort(ids[self.kept[ids]])
            if len(ids) > 1:
                a, b, g = _chain(ids, self.points[ids, 1], self.points[ids, 2], box, self.metals[lev].ohms_square)
                add(self.point_node[a], self.point_node[b], g, -1.0)
        for lev, box, _, ids in new_chains:
            ids = ids[kept[ids]]
            if len(ids) > 1:
                a, b, g = _chain(ids, px[ids], py[ids], box, self.metals[lev].ohms_square)
                add(node[a], node[b], g, 1.0)

        # vias whose ends now fold into other nodes, and the new vias
        rows = changed = np.zeros(0, dtype=np.int64)
        if len(region):
            changed = region[node_after(region) != self.point_node[region]]
            rows = _unique(_gather(self.via_at, changed) // 2)
        if len(rows):
            ends = self.via_ends[rows]
            old_ends = self.point_node[ends]
            new_ends = np.column_stack([node_after(ends[:, 0]), node_after(ends[:, 1])])
            moved = np.any(old_ends != new_ends, axis=1) & (self.via_g[rows] > 0)
            add(old_ends[moved, 0], old_ends[moved, 1], self.via_g[rows[moved]], -1.0)
            add(new_ends[moved, 0], new_ends[moved, 1], self.via_g[rows[moved]], 1.0)
        if len(added_vias):
            bottom = node_of_key(discretize._point_key(added_vias[:, 0], added_vias[:, 2], added_vias[:, 3]))
            upper = node_of_key(discretize._point_key(added_vias[:, 1], added_vias[:, 2], added_vias[:, 3]))
            cut_ohms = np.array([self.metals[lev].cut_ohms for lev in added_vias[:, 0].tolist()])
            good = added_vias[:, 4] > 0
            add(bottom[good], upper[good], added_vias[good, 4] / cut_ohms[good], 1.0)

        # pins whose shapes' nodes moved: one node moves the load, several move the links of its own node
        owners = _unique(self.terminal_owner[_gather(self.terminal_at, changed)])
        pin_start, pin_rows = self.owner_pins
        for owner in owners[owners >= 0].tolist():
            points = self.terminal_point[pin_rows[pin_start[owner]:pin_start[owner + 1]]]
            old_roots = _unique(self.point_node[points])
            new_roots = _unique(node_after(points))
            if np.array_equal(old_roots, new_roots):
                continue
            if len(old_roots) == 1 or len(new_roots) == 1:
                raise Inexact(f"the load of pin owner {owner} moves to another node")
            load = self.owner_load[owner]
            add(np.full(len(old_roots), load), old_roots, np.full(len(old_roots), TIE_SIEMENS), -1.0)
            add(np.full(len(new_roots), load), new_roots, np.full(len(new_roots), TIE_SIEMENS), 1.0)

        # a node no longer placed is tied to the node that took its seed, which leaves it without current
        for q in left:
            point = self.node_point[q]
            target = node_after(np.array([point]))[0] if point >= 0 else -1
            if target < 0 or target == q:
                rooted = region[self.point_node[region] == q]
                targets = node_after(rooted) if len(rooted) else np.zeros(0, dtype=np.int64)
                targets = targets[targets != q]
                if not len(targets):
                    raise Inexact(f"no node takes the place of node {q}")
                target = targets[0]
            add([q], [target], [TIE_SIEMENS], 1.0)

        return self._update(key, ends_a, ends_b, siemens, keys, level, px, py, node, fresh)

    def _update(self, key, ends_a, ends_b, siemens, keys, level, px, py, node, fresh):
        graph = self.graph
        if not ends_a:
            return signed_update(graph.name, [], [], [], graph.node_count, key=key,
                                 footprint=np.zeros((0, 3), dtype=np.int64))
        a, b, g = np.concatenate(ends_a), np.concatenate(ends_b), np.concatenate(siemens)
        low, high = np.minimum(a, b), np.maximum(a, b)

        # each pair's conductance before and after is summed in one order, so that a pair that did not change
        # cancels exactly
        sign = g > 0
        order = np.lexsort((np.abs(g), sign, high, low))
        low, high, g, sign = low[order], high[order], g[order], sign[order]
        first = np.concatenate(([True], (low[1:] != low[:-1]) | (high[1:] != high[:-1]) | (sign[1:] != sign[:-1])))
        total = np.add.reduceat(g, np.flatnonzero(first))
        low, high = low[first], high[first]
        pair = np.concatenate(([True], (low[1:] != low[:-1]) | (high[1:] != high[:-1])))
        change = np.add.reduceat(total, np.flatnonzero(pair))
        low, high = low[pair], high[pair]
        ends = np.column_stack([low, high])
        inner = ends >= graph.node_count
        if inner.any():
            positions = {int(node[index]): (int(level[index]), int(px[index]), int(py[index]))
                         for index in fresh.tolist() if node[index] >= graph.node_count}
        nodes = _unique(ends[~inner])
        footprint = np.column_stack([graph.node_layer[nodes].astype(np.int64), graph.node_x[nodes],
                                     graph.node_y[nodes]])
        if inner.any():
            footprint = np.concatenate([footprint, np.array(list(positions.values()), dtype=np.int64)])
        return signed_update(graph.name, low, high, change, graph.node_count, key=key, footprint=footprint)


_FORKED = None


def _forked_network(index):
    rebuilder, work = _FORKED
    net, planned = work[index]
    return rebuilder.network(net, planned)


def _forked_updates(part):
    model, candidates = _FORKED
    found = [model.reduce(candidate) for candidate in candidates[part]]
    return found, model.inexact, model.unanchored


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

    def moved_any(self, points):
        """Whether any row of a (level, x, y) array lies in a bin within reach of a changed edge."""
        points = np.asarray(points, dtype=np.int64).reshape(-1, 3)
        for level in np.unique(points[:, 0]).tolist():
            found = self.bins.get(level)
            if found is None:
                continue
            (x0, y0), mask = found
            mine = points[points[:, 0] == level]
            bx, by = mine[:, 1] // CARRY_BIN - x0, mine[:, 2] // CARRY_BIN - y0
            inside = (bx >= 0) & (bx < mask.shape[0]) & (by >= 0) & (by < mask.shape[1])
            if mask[bx[inside], by[inside]].any():
                return True
        return False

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
    be. reduce() forms a candidate's exact update on it from the local grid of its net, and where none can be
    formed, wires the candidate to its nodes as release 1.0 did."""

    def __init__(self, power, ground, inst_current, inst_kind, volts, updates=(), anchoring=None, grids=None,
                 added=None, jobs=1):
        super().__init__(power, ground, inst_current, inst_kind, volts, updates)
        self.made_anchoring = anchoring
        self.made_grids = grids
        self.added = added
        self.jobs = jobs
        self.transfers = {}
        self.unanchored = set()
        self.inexact = {}

    def grid(self, net):
        if self.made_grids is None:
            return None
        if callable(self.made_grids):
            self.made_grids = self.made_grids()
        return self.made_grids[net]

    @property
    def anchoring(self):
        # the grid index is made on first use, since a leave-out's model is only solved
        if callable(self.made_anchoring):
            self.made_anchoring = self.made_anchoring()
        return self.made_anchoring

    def extended(self, updates):
        model = Rebuilt(self.graphs["power"], self.graphs["ground"], self.inst_current, self.inst_kind, self.volts,
                        self.updates + list(updates), self.made_anchoring, self.made_grids, self.added, self.jobs)
        model.transfers = self.transfers
        model.unanchored = self.unanchored
        model.inexact = self.inexact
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
        if update.footprint is not None and transfer.moved_any(update.footprint):
            return None
        return Update(net=update.net, nodes=nodes, matrix=update.matrix, key=update.key, footprint=update.footprint)

    def renumbered(self, candidate, update):
        """The candidate's update on the previous grid with this grid's node numbers, whatever changed around it,
        or None where one of its nodes is no longer placed."""
        if update is None or update.net != candidate.net or candidate.net not in self.transfers:
            return update
        transfer = self.transfers[candidate.net]
        if len(update.nodes) and (update.nodes.max() >= transfer.count):
            return None
        nodes = transfer.node[update.nodes] if len(update.nodes) else update.nodes
        if np.any(nodes < 0):
            return None
        return Update(net=update.net, nodes=nodes, matrix=update.matrix, key=update.key, footprint=update.footprint)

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
        grid = self.grid(net)
        if grid is not None:
            rects, vias = self.added([candidate], net)
            try:
                return grid.update(rects, vias, key=candidate.id)
            except Inexact as error:
                self.inexact[candidate.id] = str(error)
        return self.provisional(candidate)

    def provisional(self, candidate):
        """The candidate's update as release 1.0 formed it, each via joined to the nearer node of the wire piece
        that it lands in, which ranks a candidate until its exact update is formed."""
        net = candidate.net
        try:
            _, edges, _ = build.wiring(self.anchoring, candidate.rows, net)
        except build.CandidateError:
            # metal that no longer meets a node of the rebuilt grid scores nothing
            self.unanchored.add(candidate.id)
            return Update(net=net, nodes=np.zeros(0, dtype=np.int64), matrix=np.zeros((0, 0)), key=candidate.id)
        return reduce_edges(net, edges, self.graphs[net].node_count, key=candidate.id)

    def reduce_all(self, candidates):
        """The updates of many candidates, formed side by side in processes of their own where jobs allow."""
        global _FORKED
        candidates = list(candidates)
        known = len(self.inexact)
        if self.jobs < 2 or len(candidates) < FORKED_LEAST:
            updates = [self.reduce(candidate) for candidate in candidates]
            self.count_inexact(known, len(candidates))
            return updates
        began = time.monotonic()
        for net in NETS:
            self.grid(net)
        processes = min(self.jobs, PROCESSES)
        parts = [slice(start, start + FORKED_PART) for start in range(0, len(candidates), FORKED_PART)]
        _FORKED = (self, candidates)
        try:
            with multiprocessing.get_context("fork").Pool(processes) as pool:
                found = pool.map(_forked_updates, parts, chunksize=1)
        finally:
            _FORKED = None
        updates = []
        for part, inexact, unanchored in found:
            updates += part
            self.inexact.update(inexact)
            self.unanchored.update(unanchored)
        self.count_inexact(known, len(candidates))
        log.info("exact updates of %d candidates formed in %.1f s on %d processes", len(candidates),
                 time.monotonic() - began, processes)
        return updates

    def count_inexact(self, known, count):
        if len(self.inexact) > known:
            reasons = Counter(list(self.inexact.values())[known:])
            log.warning("%d of %d updates could not be formed exactly and were wired to the nearer node (%s)",
                        len(self.inexact) - known, count,
                        "; ".join(f"{reason}: {number}" for reason, number in reasons.most_common(3)))

    def reduce_set(self, candidates):
        """The exact update of each net for a set of candidates added together, where metal of one can change the
        nodes that another lands on; None where one can't be formed."""
        found = []
        for net in NETS:
            mine = [candidate for candidate in candidates if candidate.net == net]
            if not mine:
                continue
            grid = self.grid(net)
            if grid is None:
                return None
            rects, vias = self.added(mine, net)
            try:
                found.append(grid.update(rects, vias, key=tuple(candidate.id for candidate in mine)))
            except Inexact as error:
                log.warning("the batch's update of the %s grid is not exact (%s)", net, error)
                return None
        return found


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
        self.rules = Rules.from_meta(meta)
        self.via_cache = {}
        self.built = {net: {} for net in NETS}
        self.grids = {}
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
            key = (entry["layer"], tuple(map(tuple, entry["cuts"])), tuple(entry["below"][1]),
                   tuple(entry["above"][1]))
            found = self.via_cache.get(key)
            if found is not None:
                rects += found[0]
                vias.append(found[1])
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
            if len(self.via_cache) > 200_000:
                self.via_cache.clear()
            self.via_cache[key] = ([(level, *box) for level, box in metals], vias[-1])
        return rects, vias, wires

    def added(self, candidates, net):
        """(rectangles, vias) of the shapes that a set of candidates adds to one net, as the snapshot reader finds
        them in the written copy. The rows are planned as write_shapes.plan plans them, with the rules read once."""
        planned = []
        name = self.names[net]
        for candidate in candidates:
            for row in candidate.rows:
                if row.net != name:
                    continue
                box = [int(value) for value in row.box]
                if row.kind == "wire":
                    planned.append({"kind": "wire", "layer": row.layer, "box": box})
                    continue
                shapes = via_shapes(self.rules, row.layer, tuple(box), *(row.cuts or (1, 1)))
                planned.append({"kind": "via", "layer": row.layer, "cuts": shapes.cuts,
                                "below": (shapes.below_layer, shapes.below),
                                "above": (shapes.above_layer, shapes.above)})
        rects, vias, _ = self.shapes(planned)
        return rects, vias

    def geometry(self, net, planned, network):
        """The shapes of a built network, with the source terminals that its last run placed."""
        read, boxes, _ = self.read[net]
        rects, vias, _ = self.shapes(planned)
        sources = [(level, (x0 + x1) // 2, (y0 + y1) // 2, -1 - index)
                   for index, (level, x0, y0, x1, y1) in enumerate(network.sources)]
        return discretize.Geometry(rects=read.rects + rects, vias=read.vias + vias,
                                   terminals=list(read.terminals) + sources, iterms=read.iterms), boxes

    def local(self, net, key, entry, graph):
        """The local grid of one net of a built set, from its (network, planned rows)."""
        found = self.grids.get((net, key))
        if found is None or found.graph is not graph:
            network, planned = entry
            if network is None:
                network = self.network(net, planned)
            geometry, boxes = self.geometry(net, planned, network)
            found = LocalGrid(network, geometry, boxes, graph, self.metals, self.dbu)
            self.grids = {other: grid for other, grid in self.grids.items() if other[0] != net}
            self.grids[(net, key)] = found
        return found

    def start_grids(self):
        """The start's networks built here once, which must be the snapshot's own, for exact updates on it."""
        missing = [net for net in NETS if () not in self.built[net]]
        if missing:
            for net, network in zip(missing, self.networks([(net, []) for net in missing])):
                graph, built = self.start.graphs[net], self.graph(net, network)
                same = all(np.array_equal(getattr(graph, name), getattr(built, name))
                           for name in ("node_x", "node_y", "node_layer", "edge_a", "edge_b", "edge_kind",
                                        "feed_node", "load_node", "load_inst"))
                if not same or not np.allclose(graph.edge_g, built.edge_g, rtol=1e-12, atol=0):
                    raise RemodelError(f"{self.names[net]}: the network built from the snapshot's shapes as read is "
                                       "not the snapshot's own, so no update can be formed exactly on it")
                self.built[net][()] = (network, [])
        return {net: self.local(net, (), self.built[net][()], self.start.graphs[net]) for net in NETS}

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
            self.built[net][key] = [network, work[(net, key)]]
            # the seed record of a network takes about 45 MB at full size, so only the last few sets keep theirs
            recorded = [other for other in self.built[net] if other != ()]
            for old in recorded[:max(len(recorded) - KEPT_RECORDS, 0)]:
                self.built[net][old][0] = None

        found = []
        for chosen_keys in keys:
            graphs = {net: self.cache[net][chosen_keys[net]] for net in NETS}
            entries = {net: self.built[net].get(chosen_keys[net]) for net in NETS}

            def grids(chosen_keys=chosen_keys, entries=entries, graphs=graphs):
                return {net: self.local(net, chosen_keys[net], entries[net], graphs[net]) if chosen_keys[net]
                        else self.start_grids()[net] for net in NETS}
            found.append(Rebuilt(graphs["power"], graphs["ground"], self.start.inst_current, self.start.inst_kind,
                                 self.start.volts, anchoring=lambda graphs=graphs: self.anchoring(graphs),
                                 grids=grids, added=self.added, jobs=self.jobs))

        # a few sets are kept, since a leave-out builds the batch's set less one candidate, then the set again
        for net in NETS:
            cache = self.cache[net]
            while len(cache) > CACHED_SETS:
                old = next(key for key in cache if key != ())
                del cache[old]
                self.built[net].pop(old, None)
                self.grids.pop((net, old), None)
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
    remodel.start = lambda: rebuilder.model([])
    return remodel
