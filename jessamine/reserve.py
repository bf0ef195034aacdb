import math
from dataclasses import dataclass

import numpy as np

from jessamine.legality import HORIZONTAL, along_cross


class ReserveError(Exception):
    pass


class TrackGrid:
    """Routing tracks of one layer against the gcell grid.

    A track crosses a gcell free when no shape comes within the layer's spacing of a minimum-width wire
    on that track anywhere inside the gcell."""

    def __init__(self, rule, gcell):
        self.rule = rule
        self.layer = rule.name
        positions = [int(grid["origin"]) + int(grid["step"]) * np.arange(int(grid["count"]), dtype=np.int64)
                     for grid in rule.tracks]
        if not positions:
            raise ReserveError(f"{rule.name} has no routing tracks")
        self.positions = np.unique(np.concatenate(positions))
        self.horizontal = rule.direction == HORIZONTAL
        if self.horizontal:
            self.along_origin, self.along_step, self.along_count = gcell["x0"], gcell["step_x"], gcell["nx"]
            self.cross_origin, self.cross_step, self.cross_count = gcell["y0"], gcell["step_y"], gcell["ny"]
        else:
            self.along_origin, self.along_step, self.along_count = gcell["y0"], gcell["step_y"], gcell["ny"]
            self.cross_origin, self.cross_step, self.cross_count = gcell["x0"], gcell["step_x"], gcell["nx"]
        cross_cell = (self.positions - self.cross_origin) // self.cross_step
        self.track_cell = np.clip(cross_cell, 0, self.cross_count - 1)

    def gcell_of(self, track, along):
        """(gx, gy) of a track index and an along-track gcell index."""
        cross = self.track_cell[track]
        return (along, cross) if self.horizontal else (cross, along)

    def cells(self, boxes, widths=None):
        """Track indices, along-track gcell indices and blocked lengths (dbu) of the tracks that the
        boxes keep from a minimum-width wire."""
        boxes = np.asarray(boxes, dtype=np.int64).reshape(-1, 4)
        if len(boxes) == 0:
            empty = np.zeros(0, dtype=np.int64)
            return empty, empty, empty
        rule = self.rule
        a0, a1, c0, c1 = along_cross(boxes, rule.direction)
        width = np.minimum(a1 - a0, c1 - c0)
        spacing = np.where(width > rule.width, rule.wide_spacing, rule.spacing)
        half = rule.width // 2
        low = np.searchsorted(self.positions, c0 - spacing - half, side="right")
        high = np.searchsorted(self.positions, c1 + spacing + half, side="left")
        start = a0 - spacing
        stop = a1 + spacing
        first = np.clip((start - self.along_origin) // self.along_step, 0, self.along_count - 1)
        last = np.clip((stop - 1 - self.along_origin) // self.along_step, 0, self.along_count - 1)
        tracks = np.maximum(high - low, 0)
        spans = np.where(tracks > 0, last - first + 1, 0)
        count = tracks * spans
        if count.sum() == 0:
            empty = np.zeros(0, dtype=np.int64)
            return empty, empty, empty
        shape = np.repeat(np.arange(len(boxes)), count)
        offset = np.arange(count.sum()) - np.repeat(np.cumsum(count) - count, count)
        track = low[shape] + offset % tracks[shape]
        along = first[shape] + offset // tracks[shape]
        cell_lo = self.along_origin + along * self.along_step
        length = np.minimum(stop[shape], cell_lo + self.along_step) - np.maximum(start[shape], cell_lo)
        return track, along, np.maximum(length, 0)

    def blocked(self, boxes):
        """Boolean map [track, along gcell] of the cells that the boxes block."""
        grid = np.zeros((len(self.positions), self.along_count), dtype=bool)
        track, along, _ = self.cells(boxes)
        grid[track, along] = True
        return grid


@dataclass
class Usage:
    """Cells of the reserve layers that one candidate blocks, kept only where the track was free."""

    cells: dict
    length: dict


class Reserve:
    """Spare tracks that must stay free in every gcell, per layer, as a fraction of the tracks that
    crossed the gcell free in the start."""

    def __init__(self, layout, fractions):
        self.fractions = {}
        self.grids = {}
        self.start_free = {}
        self.free_count = {}
        for layer, fraction in fractions.items():
            fraction = float(fraction)
            if not 0.0 <= fraction <= 1.0:
                raise ReserveError(f"reserve fraction of {layer} is {fraction}, outside 0 to 1")
            rule = layout.rules.metal(layer)
            grid = TrackGrid(rule, layout.gcell)
            shapes = layout.occupancy.metal(layer)
            free = ~grid.blocked(shapes.boxes)
            counts = np.zeros((grid.cross_count, grid.along_count), dtype=np.int64)
            present, starts = np.unique(grid.track_cell, return_index=True)
            counts[present] = np.add.reduceat(free.astype(np.int64), starts, axis=0)
            self.fractions[layer] = fraction
            self.grids[layer] = grid
            self.start_free[layer] = free
            self.free_count[layer] = counts

    def required(self, layer, free):
        return math.ceil(self.fractions[layer] * free - 1e-9)

    def usage(self, metal):
        """Usage of metal shapes given as (layer, box) pairs."""
        cells = {}
        length = {}
        by_layer = {}
        for layer, box in metal:
            if layer in self.grids:
                by_layer.setdefault(layer, []).append(box)
        for layer, boxes in by_layer.items():
            grid = self.grids[layer]
            track, along, used = grid.cells(boxes)
            cross = grid.track_cell[track]
            gx, gy = (along, cross) if grid.horizontal else (cross, along)
            code = gx * (grid.cross_count + grid.along_count + 1) + gy
            _, first, where = np.unique(code, return_index=True, return_inverse=True)
            totals = np.bincount(where, weights=used)
            for place, total in zip(first.tolist(), totals.tolist()):
                length[(layer, int(gx[place]), int(gy[place]))] = int(total)
            keep = self.start_free[layer][track, along]
            for index in np.flatnonzero(keep):
                key = (layer, int(gx[index]), int(gy[index]))
                cells.setdefault(key, set()).add(int(track[index]))
        return Usage({key: frozenset(value) for key, value in cells.items()}, length)

    def allows(self, candidate, chosen):
        """Whether the candidate, added to the chosen ones, leaves every gcell its spare tracks.

        Returns (True, None) or (False, (layer, gx, gy))."""
        for key, tracks in candidate.usage.cells.items():
            taken = set(tracks)
            for other in chosen:
                if other is candidate:
                    continue
                more = other.usage.cells.get(key)
                if more:
                    taken |= more
            layer, gx, gy = key
            free = self.free_count[layer][(gy, gx) if self.grids[layer].horizontal else (gx, gy)]
            if free - len(taken) < self.required(layer, free):
                return False, key
        return True, None

    def remaining(self, chosen):
        """Smallest fraction of start-free tracks left free in any gcell, per layer, after the chosen set."""
        taken = {}
        for candidate in chosen:
            for key, tracks in candidate.usage.cells.items():
                taken.setdefault(key, set()).update(tracks)
        worst = {layer: 1.0 for layer in self.grids}
        for (layer, gx, gy), tracks in taken.items():
            free = self.free_count[layer][(gy, gx) if self.grids[layer].horizontal else (gx, gy)]
            if free:
                worst[layer] = min(worst[layer], (free - len(tracks)) / free)
        return worst
