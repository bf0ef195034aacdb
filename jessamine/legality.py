from collections import Counter
from dataclasses import dataclass, field

import numpy as np

from jessamine.pin_access import PinAccess

HORIZONTAL = "H"
VERTICAL = "V"
POWER_NET = -2
GROUND_NET = -3
OBSTRUCTION_NET = -1

# shape kinds of the snapshot's occupancy
SIGNAL_WIRE, VIA_METAL, PIN, OBSTRUCTION, SUPPLY_WIRE, MACRO_SUPPLY_PIN = range(6)


class LegalityError(Exception):
    pass


# Rules of the kit that the snapshot's layer table does not carry. Widths, wide spacing, end-of-line
# keep-outs and cut classes are the technology LEF's LEF58 properties; the rest are rules of the flow's
# KLayout DRC deck for asap7 that the LEF lacks (rule names in the comments). The deck's line-end grids
# (M4.AUX.1, M5.AUX.1 and the M6 one) sit in its OFFGRID section, which the deck leaves off by default;
# they are applied here anyway so that no strap end lands off grid.
KIT_METAL = {
    "M2": {"widths": (18, 90, 162, 234, 306, 378), "wide": (18, 18), "min_length": 37,
           "ends": ((13, 31),), "corner": 20, "prl": (0, 0), "keepout": (13, 0, 31), "eol_width": 25,
           "grid": 0},
    "M3": {"widths": (18, 90, 162, 234, 306, 378), "wide": (18, 18), "min_length": 37,
           "ends": ((13, 31),), "corner": 20, "prl": (0, 0), "keepout": (13, 0, 31), "eol_width": 25,
           "grid": 0},
    # M4.W.5, M4.S.2, M4.S.3/4 (tips on tracks within two pitches), M4.S.5, M4.W.2/3
    "M4": {"widths": (24, 120, 216, 312, 408), "wide": (24, 72), "min_length": 44,
           "ends": ((0, 40), (96, 40)), "corner": 40, "prl": (25, 44), "keepout": (25, 48, 48),
           "eol_width": 25, "grid": 24},
    "M5": {"widths": (24, 120, 216, 312, 408), "wide": (24, 72), "min_length": 44,
           "ends": ((0, 40), (96, 40)), "corner": 40, "prl": (25, 44), "keepout": (25, 48, 48),
           "eol_width": 25, "grid": 24},
    "M6": {"widths": (32, 160, 288, 416, 544), "wide": (32, 72), "min_length": 44,
           "ends": ((0, 40), (96, 40)), "corner": 40, "prl": (25, 44), "keepout": (33, 48, 48),
           "eol_width": 50, "grid": 32},
}

# cut size along the upper metal, cut sizes across it (cut classes), spacing aligned and at a corner,
# end enclosure by the metal below and above (V2.M2.EN.1, V2.M3.EN.2, V3.M3.EN.1, V3.M4.EN.2,
# V4.M4.EN.1, V5.M5.EN.1), and the pitch of a cut array
KIT_CUT = {
    "V2": {"along": 18, "across": (18,), "aligned": 27, "corner": 30, "enclosure": (5, 5), "array": 18},
    "V3": {"along": 18, "across": (24, 120, 216), "aligned": 34, "corner": 34, "enclosure": (5, 11),
           "array": 34},
    "V4": {"along": 24, "across": (24, 120, 216, 312, 408), "aligned": 34, "corner": 34,
           "enclosure": (11, 11), "array": 34},
    "V5": {"along": 24, "across": (32, 160, 288, 416, 544), "aligned": 34, "corner": 34,
           "enclosure": (11, 11), "array": 34},
}


@dataclass(frozen=True)
class MetalRule:
    name: str
    level: int
    direction: str
    pitch: int
    width: int
    spacing: int
    wide_spacing: int
    widths: tuple
    min_area: int
    min_length: int
    ends: tuple
    corner: int
    prl_gap: int
    prl_min: int
    keepout_side: int
    keepout_backward: int
    keepout_forward: int
    eol_width: int
    grid: int
    tracks: tuple = ()
    ohms_sq: float = 0.0

    def side_spacing(self, width):
        return np.where(width > self.width, self.wide_spacing, self.spacing)

    def halo(self):
        return max(self.wide_spacing, self.keepout_forward, self.keepout_side, self.corner,
                   *(zone[0] for zone in self.ends), *(zone[1] for zone in self.ends)) + 1

    def track_positions(self, low, high):
        positions = []
        for grid in self.tracks:
            origin, step, count = int(grid["origin"]), int(grid["step"]), int(grid["count"])
            first = max(0, -(-(low - origin) // step))
            last = min(count - 1, (high - origin) // step)
            if last >= first:
                positions.append(origin + step * np.arange(first, last + 1, dtype=np.int64))
        if not positions:
            return np.zeros(0, dtype=np.int64)
        return np.unique(np.concatenate(positions))


@dataclass(frozen=True)
class CutRule:
    name: str
    level: int
    below: str
    above: str
    along: int
    across: tuple
    aligned: int
    corner: int
    enclosure_below: int
    enclosure_above: int
    array: int
    ohms: float = 0.0
    classes: tuple = ()

    def across_for(self, width):
        fitting = [size for size in self.across if size <= width]
        return max(fitting) if fitting else self.across[0]

    def cut_count(self, box):
        """Cuts that one cut box counts for in the drop model. The sign-off analysis counts a long cut as
        the number of cuts that its cut class names, so a bar via has a fraction of one cut's resistance."""
        width, height = box[2] - box[0], box[3] - box[1]
        for short, length, cuts in self.classes:
            if width == short and (length is None or height == length):
                return cuts
            if height == short and (length is None or width == length):
                return cuts
        return 1


@dataclass
class Rules:
    metals: dict
    cuts: dict
    via_cache: dict = field(default_factory=dict, compare=False, repr=False)

    def metal(self, name):
        try:
            return self.metals[name]
        except KeyError:
            raise LegalityError(f"no rules for metal layer {name}") from None

    def cut(self, name):
        try:
            return self.cuts[name]
        except KeyError:
            raise LegalityError(f"no rules for cut layer {name}") from None

    def metal_by_level(self, level):
        for rule in self.metals.values():
            if rule.level == level:
                return rule
        raise LegalityError(f"no rules for metal level {level}")

    def cut_between(self, lower, upper):
        for rule in self.cuts.values():
            if rule.below == lower and rule.above == upper:
                return rule
        raise LegalityError(f"no cut layer between {lower} and {upper}")

    @classmethod
    def from_meta(cls, meta):
        metals = {}
        for layer in meta["layers"]:
            name = layer["name"]
            if name not in KIT_METAL:
                continue
            kit = KIT_METAL[name]
            width = int(layer["width"])
            spacing = max(int(layer["spacing"]), kit["wide"][0])
            metals[name] = MetalRule(
                name=name, level=int(layer["level"]), direction=layer["direction"], pitch=int(layer["pitch"]),
                width=width, spacing=spacing, wide_spacing=max(kit["wide"][1], spacing),
                widths=tuple(size for size in kit["widths"] if size >= width), min_area=int(layer["min_area"]),
                min_length=kit["min_length"],
                ends=tuple((cross, max(along, int(layer.get("eol_space", 0)))) for cross, along in kit["ends"]),
                corner=kit["corner"], prl_gap=kit["prl"][0], prl_min=kit["prl"][1],
                keepout_side=kit["keepout"][0], keepout_backward=kit["keepout"][1],
                keepout_forward=kit["keepout"][2], eol_width=kit["eol_width"],
                grid=kit["grid"], tracks=tuple(layer.get("tracks", ())), ohms_sq=float(layer.get("ohms_sq", 0.0)))
        cuts = {}
        for cut in meta.get("cuts", []):
            name = cut["name"]
            if name not in KIT_CUT or cut["below"] not in metals or cut["above"] not in metals:
                continue
            kit = KIT_CUT[name]
            below = _end_enclosure(cut.get("enclosure_below"), metals[cut["below"]].direction)
            above = _end_enclosure(cut.get("enclosure_above"), metals[cut["above"]].direction)
            cuts[name] = CutRule(
                name=name, level=int(cut["level"]), below=cut["below"], above=cut["above"], along=kit["along"],
                across=kit["across"], aligned=max(kit["aligned"], int(cut.get("spacing", 0))),
                corner=max(kit["corner"], int(cut.get("spacing", 0))),
                enclosure_below=max(kit["enclosure"][0], below), enclosure_above=max(kit["enclosure"][1], above),
                array=kit["array"], ohms=float(cut.get("ohms", 0.0)),
                classes=tuple((int(item["width"]), None if item.get("length") is None else int(item["length"]),
                               int(item["cuts"])) for item in cut.get("classes", []) if item.get("cuts")))
        return cls(metals, cuts)


def _end_enclosure(pair, direction):
    if not pair:
        return 0
    return int(pair[0] if direction == HORIZONTAL else pair[1])


# boxes

def along_cross(boxes, direction):
    """Columns (a0, a1, c0, c1) of boxes along and across a layer's preferred direction."""
    boxes = np.asarray(boxes, dtype=np.int64).reshape(-1, 4)
    if direction == HORIZONTAL:
        return boxes[:, 0], boxes[:, 2], boxes[:, 1], boxes[:, 3]
    return boxes[:, 1], boxes[:, 3], boxes[:, 0], boxes[:, 2]


def make_box(direction, a0, a1, c0, c1):
    if direction == HORIZONTAL:
        return (int(a0), int(c0), int(a1), int(c1))
    return (int(c0), int(a0), int(c1), int(a1))


def contains(outer, inner):
    """outer (m, 4) contains inner (4,) -> bool (m,)"""
    return ((outer[:, 0] <= inner[0]) & (outer[:, 1] <= inner[1]) &
            (outer[:, 2] >= inner[2]) & (outer[:, 3] >= inner[3]))


def inside_any(outer, inner, proper=False):
    """For each box of inner (k, 4), whether one box of outer (m, 4) contains it -> bool (k,); with proper,
    a box equal to the inner one does not count."""
    inner = np.asarray(inner, dtype=np.int64).reshape(-1, 4)
    found = np.zeros(len(inner), dtype=bool)
    if len(outer) == 0 or len(inner) == 0:
        return found
    chunk = max(1, 1_000_000 // len(outer))
    for start in range(0, len(inner), chunk):
        part = inner[start:start + chunk, None, :]
        held = ((outer[None, :, 0] <= part[..., 0]) & (outer[None, :, 1] <= part[..., 1]) &
                (outer[None, :, 2] >= part[..., 2]) & (outer[None, :, 3] >= part[..., 3]))
        if proper:
            held &= ~np.all(outer[None, :, :] == part, axis=2)
        found[start:start + chunk] = held.any(axis=1)
    return found


class ShapeSet:
    """Rectangles of one layer with their nets and kinds, binned for window queries."""

    BIN = 2000

    def __init__(self, boxes, net, kind=None):
        self.boxes = np.asarray(boxes, dtype=np.int64).reshape(-1, 4)
        self.net = np.asarray(net, dtype=np.int32).reshape(-1)
        count = len(self.boxes)
        self.kind = (np.zeros(count, dtype=np.int8) if kind is None
                     else np.asarray(kind, dtype=np.int8).reshape(-1))
        if len(self.net) != count or len(self.kind) != count:
            raise LegalityError("shape arrays differ in length")
        self._bins = None

    def __len__(self):
        return len(self.boxes)

    def subset(self, index):
        return ShapeSet(self.boxes[index], self.net[index], self.kind[index])

    def extended(self, boxes, net, kind):
        return ShapeSet(np.concatenate([self.boxes, np.asarray(boxes, dtype=np.int64).reshape(-1, 4)]),
                        np.concatenate([self.net, np.asarray(net, dtype=np.int32).reshape(-1)]),
                        np.concatenate([self.kind, np.asarray(kind, dtype=np.int8).reshape(-1)]))

    def _build(self):
        if len(self.boxes) == 0:
            self._bins = (0, 0, 1, 1, np.zeros(2, dtype=np.int64), np.zeros(0, dtype=np.int64))
            return
        step = self.BIN
        x0, y0 = self.boxes[:, 0].min() // step, self.boxes[:, 1].min() // step
        bx0 = self.boxes[:, 0] // step - x0
        by0 = self.boxes[:, 1] // step - y0
        bx1 = self.boxes[:, 2] // step - x0
        by1 = self.boxes[:, 3] // step - y0
        nx, ny = int(bx1.max()) + 1, int(by1.max()) + 1
        spanx = bx1 - bx0 + 1
        spany = by1 - by0 + 1
        counts = spanx * spany
        shape = np.repeat(np.arange(len(self.boxes)), counts)
        offset = np.arange(counts.sum()) - np.repeat(np.cumsum(counts) - counts, counts)
        gx = bx0[shape] + offset % spanx[shape]
        gy = by0[shape] + offset // spanx[shape]
        cell = gx * ny + gy
        order = np.argsort(cell, kind="stable")
        pointer = np.zeros(nx * ny + 1, dtype=np.int64)
        np.add.at(pointer, cell + 1, 1)
        self._bins = (x0, y0, nx, ny, np.cumsum(pointer), shape[order])

    def query(self, box, halo=0):
        """Indices of shapes that come within halo of box (touching counts)."""
        if self._bins is None:
            self._build()
        x0, y0, nx, ny, pointer, members = self._bins
        if len(self.boxes) == 0:
            return np.zeros(0, dtype=np.int64)
        step = self.BIN
        qx0 = max(0, (box[0] - halo) // step - x0)
        qy0 = max(0, (box[1] - halo) // step - y0)
        qx1 = min(nx - 1, (box[2] + halo) // step - x0)
        qy1 = min(ny - 1, (box[3] + halo) // step - y0)
        if qx1 < qx0 or qy1 < qy0:
            return np.zeros(0, dtype=np.int64)
        pieces = [members[pointer[gx * ny + qy0]:pointer[gx * ny + qy1 + 1]] for gx in range(qx0, qx1 + 1)]
        found = np.unique(np.concatenate(pieces)) if pieces else np.zeros(0, dtype=np.int64)
        near = self.boxes[found]
        keep = ((near[:, 0] <= box[2] + halo) & (near[:, 2] >= box[0] - halo) &
                (near[:, 1] <= box[3] + halo) & (near[:, 3] >= box[1] - halo))
        return found[keep]

    def near(self, box, halo=0):
        return self.subset(self.query(box, halo))


@dataclass
class Violation:
    rule: str
    layer: str
    box: tuple
    net: int = OBSTRUCTION_NET
    kind: int = -1
    instance: int = -1

    def place(self, dbu=1000):
        x = (self.box[0] + self.box[2]) / 2 / dbu
        y = (self.box[1] + self.box[3]) / 2 / dbu
        return f"{self.layer} {x:.3f},{y:.3f}"


# metal rules

def shape_rules(rule, boxes):
    """Rules of one shape alone: width from the width table, length, area, line ends on grid.

    Returns an array of rule names, '' where the shape is legal."""
    a0, a1, c0, c1 = along_cross(boxes, rule.direction)
    width = c1 - c0
    length = a1 - a0
    verdict = np.full(len(a0), "", dtype=object)
    grid_bad = np.zeros(len(a0), dtype=bool)
    if rule.grid:
        grid_bad = (a0 % rule.grid != 0) | (a1 % rule.grid != 0)
    verdict[grid_bad] = "line-end-grid"
    verdict[(width * length) < rule.min_area] = "min-area"
    verdict[length < rule.min_length] = "min-length"
    verdict[~np.isin(width, rule.widths)] = "width"
    return verdict


def metal_conflicts(rule, boxes, net, old, exempt=None):
    """First conflict of each new box (same net `net`) against the shapes in `old`.

    Returns (verdict, culprit): rule names ('' where legal) and the index in `old` of the conflicting shape
    (-1 where legal). Shapes of the same net that touch or overlap a new box merge with it and raise no
    conflict with it. `exempt` marks old shapes to ignore (for example an obstruction around a pin).
    """
    boxes = np.asarray(boxes, dtype=np.int64).reshape(-1, 4)
    count = len(boxes)
    verdict = np.full(count, "", dtype=object)
    culprit = np.full(count, -1, dtype=np.int64)
    if count == 0 or len(old) == 0:
        return verdict, culprit
    keep = np.ones(len(old), dtype=bool) if exempt is None else ~np.asarray(exempt, dtype=bool)
    old_boxes, old_net = old.boxes[keep], old.net[keep]
    old_index = np.flatnonzero(keep)
    if len(old_boxes) == 0:
        return verdict, culprit
    chunk = max(1, 400_000 // len(old_boxes))
    for start in range(0, count, chunk):
        stop = min(count, start + chunk)
        rules_hit = _metal_pairs(rule, boxes[start:stop], net, old_boxes, old_net)
        for offset, (name, index) in enumerate(rules_hit):
            if name:
                verdict[start + offset] = name
                culprit[start + offset] = old_index[index]
    return verdict, culprit


def _metal_pairs(rule, new, net, old, old_net):
    na0, na1, nc0, nc1 = (column[:, None] for column in along_cross(new, rule.direction))
    ea0, ea1, ec0, ec1 = (column[None, :] for column in along_cross(old, rule.direction))
    along_gap = np.maximum(ea0, na0) - np.minimum(ea1, na1)
    cross_gap = np.maximum(ec0, nc0) - np.minimum(ec1, nc1)
    same = (old_net == net)[None, :]
    touching = (along_gap <= 0) & (cross_gap <= 0)
    # shapes of one net merge cleanly only where one holds the other or both lie on one track with one
    # width; any other overlap leaves a notched polygon wider than either shape
    holds = (((na0 <= ea0) & (na1 >= ea1) & (nc0 <= ec0) & (nc1 >= ec1)) |
             ((ea0 <= na0) & (ea1 >= na1) & (ec0 <= nc0) & (ec1 >= nc1)) | ((nc0 == ec0) & (nc1 == ec1)))
    merged = same & touching & holds
    width = np.maximum(np.minimum(na1 - na0, nc1 - nc0), np.minimum(ea1 - ea0, ec1 - ec0))
    checks = []

    checks.append(("short", touching & ~same))
    checks.append(("notch", touching & same & ~holds))

    side = np.where(width > rule.width, rule.wide_spacing, rule.spacing)
    apart = np.maximum(along_gap, 0) ** 2 + np.maximum(cross_gap, 0) ** 2
    checks.append(("spacing", ~touching & (apart < side ** 2)))
    diagonal = (along_gap >= 0) & (cross_gap >= 0) & ~touching

    end = np.zeros_like(touching)
    for cross_limit, along_min in rule.ends:
        end |= (along_gap >= 0) & (cross_gap < cross_limit) & (along_gap < along_min)
    end &= ~touching
    checks.append(("end-spacing", end))
    checks.append(("corner-spacing", diagonal & (np.maximum(along_gap, cross_gap) < rule.corner)))

    if rule.prl_gap:
        run = -along_gap
        checks.append(("parallel-run", (along_gap < 0) & (cross_gap >= 0) & (cross_gap < rule.prl_gap) &
                       (run <= rule.prl_min)))

    # corners of one shape inside the end-of-line keep-out of the other, on its own or a neighbouring track
    near = (cross_gap < rule.keepout_side) & ~touching
    back, forward = rule.keepout_backward, rule.keepout_forward
    new_line_end = (nc1 - nc0) < rule.eol_width
    old_line_end = (ec1 - ec0) < rule.eol_width
    keepout = np.zeros_like(touching)
    for corner in (ea0, ea1):
        keepout |= new_line_end & (((corner > na1 - back) & (corner < na1 + forward)) |
                                   ((corner < na0 + back) & (corner > na0 - forward)))
    for corner in (na0, na1):
        keepout |= old_line_end & (((corner > ea1 - back) & (corner < ea1 + forward)) |
                                   ((corner < ea0 + back) & (corner > ea0 - forward)))
    checks.append(("end-keepout", near & keepout))

    return _first_hits(checks, ~merged)


def _first_hits(checks, allowed):
    """For each row, the first check (in order) with a hit and the column of that hit: list of
    (name, column), ('', -1) where no check hits."""
    rows = allowed.shape[0]
    result = [("", -1)] * rows
    pending = np.ones(rows, dtype=bool)
    for name, hits in checks:
        hits = hits & allowed
        found = pending & hits.any(axis=1)
        for row in np.flatnonzero(found):
            result[row] = (name, int(np.argmax(hits[row])))
        pending &= ~found
        if not pending.any():
            break
    return result


# cuts

def cut_conflicts(rule, boxes, net, old):
    """First spacing conflict of each new cut against the cuts in `old`; an identical cut of the same
    net is the same cut and no conflict."""
    boxes = np.asarray(boxes, dtype=np.int64).reshape(-1, 4)
    verdict = np.full(len(boxes), "", dtype=object)
    culprit = np.full(len(boxes), -1, dtype=np.int64)
    if len(boxes) == 0 or len(old) == 0:
        return verdict, culprit
    new = boxes[:, None, :]
    cut = old.boxes[None, :, :]
    gap_x = np.maximum(cut[..., 0] - new[..., 2], new[..., 0] - cut[..., 2])
    gap_y = np.maximum(cut[..., 1] - new[..., 3], new[..., 1] - cut[..., 3])
    same_cut = np.all(new == cut, axis=2) & (old.net == net)[None, :]
    overlap = (gap_x < 0) & (gap_y < 0)
    aligned = ((gap_x < 0) & (gap_y < rule.aligned)) | ((gap_y < 0) & (gap_x < rule.aligned))
    corner = (gap_x >= 0) & (gap_y >= 0) & (gap_x ** 2 + gap_y ** 2 < rule.corner ** 2)
    found = _first_hits((("cut-short", overlap & (old.net != net)[None, :]),
                         ("cut-spacing", overlap | aligned | corner)), ~same_cut)
    for row, (name, column) in enumerate(found):
        if name:
            verdict[row] = name
            culprit[row] = column
    return verdict, culprit


# vias

@dataclass
class ViaShapes:
    cuts: list
    below: tuple
    above: tuple
    below_layer: str
    above_layer: str


def via_box(rules, cut_name, center, across=None, rows=1, cols=1):
    """Landing box (union of the metal below and above) of a cut array centred at `center`.

    `across` is the width of the metal above, which sets the cut's length across it when the kit has a
    cut class of that length."""
    cut = rules.cut(cut_name)
    upper = rules.metal(cut.above)
    size_across = cut.across_for(across if across is not None else upper.width)
    if upper.direction == VERTICAL:
        size_x, size_y = size_across, cut.along
    else:
        size_x, size_y = cut.along, size_across
    width = cols * size_x + (cols - 1) * cut.array
    height = rows * size_y + (rows - 1) * cut.array
    x, y = center
    cx0, cy0 = x - width // 2, y - height // 2
    cut_box = (cx0, cy0, cx0 + width, cy0 + height)
    below, above = _via_metals(rules, cut, cut_box)
    return (min(below[0], above[0]), min(below[1], above[1]), max(below[2], above[2]), max(below[3], above[3]))


def _via_metals(rules, cut, cut_box):
    lower = rules.metal(cut.below)
    upper = rules.metal(cut.above)
    return (_extend(cut_box, lower.direction, cut.enclosure_below),
            _extend(cut_box, upper.direction, cut.enclosure_above))


def _extend(box, direction, amount):
    x0, y0, x1, y1 = box
    if direction == HORIZONTAL:
        return (x0 - amount, y0, x1 + amount, y1)
    return (x0, y0 - amount, x1, y1 + amount)


def via_shapes(rules, cut_name, box, rows=1, cols=1):
    """Cuts and metals of a via row: the box is the union of the metal below and above, each extended
    past the cut array by its end enclosure along its own direction only."""
    key = (cut_name, tuple(box), rows, cols)
    found = rules.via_cache.get(key)
    if found is None:
        found = _via_shapes(rules, cut_name, box, rows, cols)
        if len(rules.via_cache) > 200_000:
            rules.via_cache.clear()
        rules.via_cache[key] = found
    return found


def _via_shapes(rules, cut_name, box, rows, cols):
    cut = rules.cut(cut_name)
    lower = rules.metal(cut.below)
    upper = rules.metal(cut.above)
    x0, y0, x1, y1 = box
    horizontal = lower if lower.direction == HORIZONTAL else upper
    vertical = upper if horizontal is lower else lower
    enclosure_x = cut.enclosure_below if horizontal is lower else cut.enclosure_above
    enclosure_y = cut.enclosure_above if vertical is upper else cut.enclosure_below
    array = (x0 + enclosure_x, y0 + enclosure_y, x1 - enclosure_x, y1 - enclosure_y)
    width = array[2] - array[0]
    height = array[3] - array[1]
    size_x = (width - (cols - 1) * cut.array) / cols
    size_y = (height - (rows - 1) * cut.array) / rows
    if size_x <= 0 or size_y <= 0 or size_x != int(size_x) or size_y != int(size_y):
        raise LegalityError(f"{cut_name} box {box} does not hold a {rows}x{cols} cut array")
    size_x, size_y = int(size_x), int(size_y)
    cuts = [(array[0] + col * (size_x + cut.array), array[1] + row * (size_y + cut.array),
             array[0] + col * (size_x + cut.array) + size_x, array[1] + row * (size_y + cut.array) + size_y)
            for row in range(rows) for col in range(cols)]
    below, above = _via_metals(rules, cut, array)
    return ViaShapes(cuts, below, above, cut.below, cut.above)


# the whole check

@dataclass
class Occupancy:
    """Shapes of the database by metal and cut layer name, with the rules to judge new shapes. With
    pin_access (the placed cells), new wires are also held to the placement check's pin-access rule;
    refused counts the boxes refused under each rule."""

    rules: Rules
    metals: dict
    cuts: dict
    added_metal: dict = field(default_factory=dict)
    added_cut: dict = field(default_factory=dict)
    pin_access: PinAccess = None
    refused: Counter = field(default_factory=Counter, compare=False, repr=False)

    def metal(self, name):
        shapes = self.metals.get(name)
        if shapes is None:
            shapes = ShapeSet(np.zeros((0, 4)), [], [])
            self.metals[name] = shapes
        return shapes

    def cut(self, name):
        shapes = self.cuts.get(name)
        if shapes is None:
            shapes = ShapeSet(np.zeros((0, 4)), [], [])
            self.cuts[name] = shapes
        return shapes

    def covered(self, layer, box, net):
        """Whether box lies inside one existing shape of `net` on `layer`."""
        shapes = self.metal(layer).near(box)
        return bool((contains(shapes.boxes, box) & (shapes.net == net)).any())

    def check_metal(self, layer, boxes, net, extra=None, skip_same=False, drawn=None):
        """Conflicts of new metal boxes of `net` on `layer` against the database and `extra`
        (a ShapeSet of other new shapes). Returns a list of Violation or None, one per box. With skip_same,
        a box is not taken as covered by an equal box in `extra` (itself). drawn marks the boxes that are
        written as wires (all of them by default); via metal is not held to the pin-access rule."""
        boxes = np.asarray(boxes, dtype=np.int64).reshape(-1, 4)
        results = self._metal_conflicts(layer, boxes, net, extra, skip_same)
        if self.pin_access is not None and len(boxes):
            level = self.rules.metal(layer).level
            wires = np.ones(len(boxes), dtype=bool) if drawn is None else np.asarray(drawn, dtype=bool)
            wires &= np.array([result is None for result in results])
            index = np.flatnonzero(wires)
            for row, cell in zip(index, self.pin_access.first_blocked(level, boxes[index])):
                if cell >= 0:
                    results[row] = Violation("pin-access", layer, tuple(int(v) for v in boxes[row]),
                                             instance=int(cell))
        for result in results:
            if result is not None:
                self.refused[result.rule] += 1
        return results

    def _metal_conflicts(self, layer, boxes, net, extra, skip_same):
        rule = self.rules.metal(layer)
        results = [None] * len(boxes)
        if len(boxes) == 0:
            return results
        lo = boxes.min(axis=0)
        hi = boxes.max(axis=0)
        window = (lo[0], lo[1], hi[2], hi[3])
        old = self.metal(layer).near(window, rule.halo())
        if extra is not None and len(extra):
            old = old.extended(*_arrays(extra.near(window, rule.halo())))
        if len(old) == 0:
            return results

        # a box inside metal of its own net adds nothing; one on a pin of its own net may lie in the
        # obstruction that surrounds the pin
        own = old.net == net
        inside = inside_any(old.boxes[own], boxes, proper=skip_same)
        pins = own & np.isin(old.kind, (PIN, MACRO_SUPPLY_PIN))
        on_pin = inside_any(old.boxes[pins], boxes)
        for group, exempt in ((~inside & ~on_pin, None), (~inside & on_pin, old.net == OBSTRUCTION_NET)):
            index = np.flatnonzero(group)
            if len(index) == 0:
                continue
            verdict, culprit = metal_conflicts(rule, boxes[index], net, old, exempt)
            for row in np.flatnonzero(verdict != ""):
                found = culprit[row]
                results[index[row]] = Violation(verdict[row], layer, tuple(int(v) for v in boxes[index[row]]),
                                                int(old.net[found]), int(old.kind[found]))
        return results

    def check_cut(self, layer, boxes, net, extra=None):
        rule = self.rules.cut(layer)
        boxes = np.asarray(boxes, dtype=np.int64).reshape(-1, 4)
        results = [None] * len(boxes)
        if len(boxes) == 0:
            return results
        lo = boxes.min(axis=0)
        hi = boxes.max(axis=0)
        window = (lo[0], lo[1], hi[2], hi[3])
        old = self.cut(layer).near(window, max(rule.aligned, rule.corner) + 1)
        if extra is not None and len(extra):
            old = old.extended(*_arrays(extra.near(window, max(rule.aligned, rule.corner) + 1)))
        verdict, culprit = cut_conflicts(rule, boxes, net, old)
        for index in np.flatnonzero(verdict != ""):
            results[index] = Violation(verdict[index], layer, tuple(int(v) for v in boxes[index]),
                                       int(old.net[culprit[index]]), -1)
        return results


def _arrays(shapes):
    return shapes.boxes, shapes.net, shapes.kind
