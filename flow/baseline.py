import argparse
import bisect
import json
import re
import sys
import tempfile
import time
from collections import Counter
from dataclasses import dataclass
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "flow"))
sys.path.insert(0, str(ROOT))
from combined_drop import read_rows  # noqa: E402
from jessamine import openroad  # noqa: E402
from jessamine.candidates import CandidateError, stack_rows  # noqa: E402
from jessamine.changes import ChangeRow  # noqa: E402
from jessamine.legality import (GROUND_NET, MACRO_SUPPLY_PIN, POWER_NET, SUPPLY_WIRE, LegalityError,  # noqa: E402
                                Occupancy, Rules, ShapeSet, contains, cut_conflicts, metal_conflicts, shape_rules,
                                via_box, via_shapes)

# asap7 rules in dbu (1 nm), from the technology LEF and the flow's KLayout deck
RULES = {
    "M5": {"width": 24, "spacing": 24, "wide_spacing": 72, "end_space": 48, "corner_space": 40, "short_run": 44,
           "end_grid": 24, "min_length": 96, "via_pad": 27},
    "M6": {"width": 32, "spacing": 32, "wide_spacing": 72, "end_space": 48, "corner_space": 40, "short_run": 0,
           "end_grid": 32, "min_length": 96, "via_pad": 23},
}
CUT_SPACING = 34
CUT_ENCLOSURE = 11
CUT_WIDTH = 24


@dataclass
class Strap:
    layer: str
    net: str
    track: int
    centre: int
    start: int
    end: int

    def box(self, width):
        half = width // 2
        if self.layer == "M5":
            return (self.centre - half, self.start, self.centre + half, self.end)
        return (self.start, self.centre - half, self.end, self.centre + half)


@dataclass
class Via:
    kind: str
    x: int
    y: int
    net: str
    m5: Strap
    m6: Strap
    height: int

    def cut(self):
        return (self.x - CUT_WIDTH // 2, self.y - self.height // 2, self.x + CUT_WIDTH // 2, self.y + self.height - self.height // 2)


def grid_up(value, step):
    return -(-value // step) * step


def grid_down(value, step):
    return value // step * step


def merge(intervals):
    merged = []
    for low, high in sorted(intervals):
        if merged and low <= merged[-1][1]:
            merged[-1][1] = max(merged[-1][1], high)
        else:
            merged.append([low, high])
    return merged


def free_runs(low, high, blocked):
    """Gaps of [low, high] outside the open blocked intervals."""
    runs, cursor = [], low
    for start, end in merge(blocked):
        if end <= cursor:
            continue
        if start >= high:
            break
        if start > cursor:
            runs.append((cursor, start))
        cursor = max(cursor, end)
    if cursor < high:
        runs.append((cursor, high))
    return runs


def place_ends(run, start_zones, end_zones, rule):
    """Strap ends on the line-end grid and outside the zones where an end would break a rule; None if too short."""
    step = rule["end_grid"]
    start_zones, end_zones = merge(start_zones), merge(end_zones)
    start, end = grid_up(run[0], step), grid_down(run[1], step)

    moved = True
    while moved and start <= end:
        moved = False
        for low, high in start_zones:
            if low < start < high:
                start, moved = grid_up(high, step), True
        for low, high in end_zones:
            if low < end < high:
                end, moved = grid_down(low, step), True
    if end - start < rule["min_length"]:
        return None
    return start, end


def track_limits(box, layer):
    """Span across and span along the tracks of this layer."""
    x0, y0, x1, y1 = box
    if layer == "M5":
        return (x0, x1), (y0, y1)
    return (y0, y1), (x0, x1)


def constraints(centre, shapes, rule, layer):
    """Blocked intervals, and zones where the strap may not start or end, from the shapes near the track at centre."""
    half = rule["width"] // 2
    blocked, start_zones, end_zones = [], [], []
    for box in shapes:
        (across0, across1), (along0, along1) = track_limits(box, layer)
        gap = max(across0 - (centre + half), (centre - half) - across1)
        width = min(across1 - across0, along1 - along0)
        spacing = rule["wide_spacing"] if width > rule["width"] else rule["spacing"]
        short = along1 - along0 < rule["short_run"]
        if gap < spacing or (short and gap < rule["corner_space"]):
            reach = max(rule["end_space"], spacing)
            blocked.append((along0 - reach, along1 + reach))
        elif gap < rule["corner_space"]:
            # an end beside a neighbour's opposite end keeps the corner space, or overlaps it by the short-run length
            overlap = max(rule["short_run"], 1)
            end_zones.append((along0 - rule["corner_space"], along0 + overlap))
            start_zones.append((along1 - overlap, along1 + rule["corner_space"]))
    return blocked, start_zones, end_zones


class ShapeIndex:
    """Shapes of one layer bucketed by the tracks they can affect."""

    def __init__(self, tracks, rule, layer):
        self.tracks, self.rule, self.layer = tracks, rule, layer
        self.buckets = [[] for _ in tracks]
        self.margin = rule["width"] // 2 + max(rule["wide_spacing"], rule["corner_space"])

    def add(self, box):
        (across0, across1), _ = track_limits(box, self.layer)
        first = bisect.bisect_left(self.tracks, across0 - self.margin)
        last = bisect.bisect_right(self.tracks, across1 + self.margin)
        for index in range(first, last):
            self.buckets[index].append(box)

    def near(self, index):
        return self.buckets[index]


def fill_layer(layer, tracks, region_along, shapes, nets):
    """Straps on every free run of every track, in track order so that each sees its placed neighbours."""
    rule = RULES[layer]
    index = ShapeIndex(tracks, rule, layer)
    for box in shapes:
        index.add(box)

    straps = []
    for position, centre in enumerate(tracks):
        blocked, start_zones, end_zones = constraints(centre, index.near(position), rule, layer)
        net = nets[position]
        for run in free_runs(region_along[0], region_along[1], blocked):
            ends = place_ends(run, start_zones, end_zones, rule)
            if ends is None:
                continue
            strap = Strap(layer, net, position, centre, ends[0], ends[1])
            straps.append(strap)
            index.add(strap.box(rule["width"]))
    return straps


def covering(straps_by_track, track, point, margin):
    for strap in straps_by_track.get(track, ()):
        if strap.start + margin <= point <= strap.end - margin:
            return strap
    return None


def plan_vias(m5_straps, m6_straps, m6_tracks, stock_m5, stock_m6, cuts):
    """Vias at every same-net crossing that keeps the cut spacing; a stock strap is given as None."""
    m6_by_track = {}
    for strap in m6_straps:
        m6_by_track.setdefault(strap.track, []).append(strap)
    m5_rule, m6_rule = RULES["M5"], RULES["M6"]
    vias = []

    def add(via):
        if cut_clear(via.cut(), cuts):
            cuts.add(via.cut())
            vias.append(via)

    # new M5 under new M6
    for strap in m5_straps:
        first = bisect.bisect_left(m6_tracks, strap.start + m5_rule["via_pad"])
        last = bisect.bisect_right(m6_tracks, strap.end - m5_rule["via_pad"])
        for track in range(first, last):
            other = covering(m6_by_track, track, strap.centre, m6_rule["via_pad"])
            if other is not None and other.net == strap.net:
                add(Via("new", strap.centre, m6_tracks[track], strap.net, strap, other, m6_rule["width"]))

    # new M5 under a stock M6 strap of its net, with one cut as tall as the strap is wide
    for strap in m5_straps:
        for net, (x0, y0, x1, y1) in stock_m6:
            if net == strap.net and x0 + CUT_WIDTH // 2 <= strap.centre <= x1 - CUT_WIDTH // 2 \
                    and strap.start <= y0 - CUT_ENCLOSURE and y1 + CUT_ENCLOSURE <= strap.end:
                add(Via("stock_m6", strap.centre, (y0 + y1) // 2, net, strap, None, y1 - y0))

    # new M6 over a stock M5 strap of its net
    for strap in m6_straps:
        for net, (x0, y0, x1, y1) in stock_m5:
            centre = (x0 + x1) // 2
            if net == strap.net and strap.start + m6_rule["via_pad"] <= centre <= strap.end - m6_rule["via_pad"] \
                    and y0 + m5_rule["via_pad"] <= strap.centre <= y1 - m5_rule["via_pad"]:
                add(Via("stock_m5", centre, strap.centre, net, None, strap, m6_rule["width"]))

    return vias


def cut_clear(box, cuts):
    x0, y0, x1, y1 = box
    for c0, d0, c1, d1 in cuts.near(x0, y0, x1, y1):
        dx = max(c0 - x1, x0 - c1, 0)
        dy = max(d0 - y1, y0 - d1, 0)
        if dx * dx + dy * dy < CUT_SPACING * CUT_SPACING:
            return False
    return True


class CutIndex:
    def __init__(self, boxes, step=160):
        self.step, self.cells = step, {}
        for box in boxes:
            self.add(box)

    def add(self, box):
        for key in self.keys(*box):
            self.cells.setdefault(key, []).append(box)

    def keys(self, x0, y0, x1, y1):
        reach = CUT_SPACING
        return [(i, j) for i in range((x0 - reach) // self.step, (x1 + reach) // self.step + 1)
                for j in range((y0 - reach) // self.step, (y1 + reach) // self.step + 1)]

    def near(self, x0, y0, x1, y1):
        found = []
        for key in self.keys(x0, y0, x1, y1):
            found.extend(self.cells.get(key, ()))
        return found


def connected(m5_straps, m6_straps, vias, anchored=()):
    """Straps joined to the stock grid through vias, or anchored below it by a stack or a macro pin; the rest
    would float."""
    parent = {}

    def find(item):
        while parent.get(item, item) != item:
            parent[item] = parent.get(parent[item], parent[item])
            item = parent[item]
        return item

    def union(a, b):
        parent[find(a)] = find(b)

    for via in vias:
        union("stock" if via.m5 is None else id(via.m5), "stock" if via.m6 is None else id(via.m6))
    for strap in anchored:
        union(id(strap), "stock")
    root = find("stock")
    keep = {id(strap) for strap in m5_straps + m6_straps if find(id(strap)) == root}
    return keep


def track_nets(first, count, power, ground):
    """Nets of consecutive tracks, by their index in the whole grid so that the pattern does not depend on the
    region."""
    return [power if (first + index) % 2 == 0 else ground for index in range(count)]


# stacks and macro pin vias below the new M5 straps

@dataclass
class Stack:
    kind: str
    net: str
    strap: Strap
    x: int
    y: int
    wires: list
    vias: list

    def metals(self, rules):
        """(layer, box) of every metal shape, pads and via enclosures alike."""
        found = list(self.wires)
        for cut, landing, rows, cols in self.vias:
            shapes = via_shapes(rules, cut, landing, rows, cols)
            found += [(shapes.below_layer, shapes.below), (shapes.above_layer, shapes.above)]
        return found

    def cuts(self, rules):
        return [(cut, box) for cut, landing, rows, cols in self.vias
                for box in via_shapes(rules, cut, landing, rows, cols).cuts]


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def rail_crossings(strap_box, shapes, net_id):
    """Centre lines of the same-net horizontal rails that a vertical strap crosses, with each rail's box."""
    found = []
    for box, net, kind in zip(shapes.boxes.tolist(), shapes.net.tolist(), shapes.kind.tolist()):
        if net != net_id or kind != SUPPLY_WIRE or box[2] - box[0] <= box[3] - box[1]:
            continue
        if box[0] <= strap_box[0] and box[2] >= strap_box[2] and strap_box[1] < box[1] and box[3] < strap_box[3]:
            found.append(((box[1] + box[3]) // 2, tuple(box)))
    return sorted(set(found))


def pin_crossings(strap_box, shapes, net_id):
    """Centre lines of the same-net macro supply pins on the layer below that a vertical strap crosses."""
    found = []
    for box, net, kind in zip(shapes.boxes.tolist(), shapes.net.tolist(), shapes.kind.tolist()):
        if net != net_id or kind != MACRO_SUPPLY_PIN or box[2] - box[0] <= box[3] - box[1]:
            continue
        if box[0] <= strap_box[0] and box[2] >= strap_box[2] and strap_box[1] < box[1] and box[3] < strap_box[3]:
            found.append(((box[1] + box[3]) // 2, tuple(box)))
    return sorted(set(found))


class Placed:
    """New metal and cuts of the stacks taken so far, by layer and by the strap track they hang from."""

    REACH = 5

    def __init__(self):
        self.shapes = {}

    def add(self, layer, track, box, net_id):
        self.shapes.setdefault(layer, {}).setdefault(track, []).append((box, net_id))

    def near(self, layer, track):
        rows = [row for other in range(track - self.REACH, track + self.REACH + 1)
                for row in self.shapes.get(layer, {}).get(other, ())]
        return ShapeSet([box for box, _ in rows], [net for _, net in rows])


def plan_stacks(rules, occupancy, straps, net_ids, width):
    """V2 to V4 stacks from each new M5 strap down to every same-net M2 rail it crosses, and V4 vias to every
    same-net macro supply pin on M4 beneath it, where the landing room is legal against the database and
    against the stacks already taken. Returns the stacks and the count of those skipped by reason."""
    stacks, skipped, placed = [], Counter(), Placed()
    for strap in straps:
        net_id = net_ids[strap.net]
        box = strap.box(width)
        options = []
        for y, rail in rail_crossings(box, occupancy.metal("M2").near(box), net_id):
            try:
                wires, vias = stack_rows(rules, strap.centre, y, 2, 5, top_width=width)
            except (CandidateError, LegalityError):
                skipped["no stack fits"] += 1
                continue
            options.append((Stack("rail", strap.net, strap, strap.centre, y, wires, vias), rail))
        for y, pin in pin_crossings(box, occupancy.metal("M4").near(box), net_id):
            landing = via_box(rules, "V4", (strap.centre, y), width)
            options.append((Stack("pin", strap.net, strap, strap.centre, y, [], [("V4", landing, 1, 1)]), pin))
        if not options:
            continue

        # each option's own ends, then every metal and cut against the database and the stacks taken
        reasons = [None] * len(options)
        for index, (stack, landing) in enumerate(options):
            bottom = via_shapes(rules, *stack.vias[0])
            top = via_shapes(rules, *stack.vias[-1])
            if not contains(np.asarray([landing]), bottom.below)[0]:
                reasons[index] = "rail end" if stack.kind == "rail" else "macro pin end"
            elif not contains(np.asarray([box]), top.above)[0]:
                reasons[index] = "strap end"
            else:
                bad = [f"{layer} {verdict}" for layer, pad in stack.wires
                       for verdict in shape_rules(rules.metal(layer), [pad]) if verdict]
                reasons[index] = bad[0] if bad else None
        by_layer = {}
        for index, (stack, _) in enumerate(options):
            if reasons[index] is None:
                for layer, shape in stack.metals(rules):
                    if layer in ("M3", "M4"):
                        by_layer.setdefault(("metal", layer), []).append((index, shape))
                for layer, shape in stack.cuts(rules):
                    by_layer.setdefault(("cut", layer), []).append((index, shape))
        for (kind, layer), rows in sorted(by_layer.items()):
            index = [row[0] for row in rows]
            boxes = np.asarray([row[1] for row in rows], dtype=np.int64)
            if kind == "metal":
                found = occupancy.check_metal(layer, boxes, net_id)
                near = placed.near(layer, strap.track)
                mutual = metal_conflicts(rules.metal(layer), boxes, net_id, near)[0] if len(near) else None
            else:
                found = occupancy.check_cut(layer, boxes, net_id)
                near = placed.near(layer, strap.track)
                mutual = cut_conflicts(rules.cut(layer), boxes, net_id, near)[0] if len(near) else None
            for row, option in enumerate(index):
                if reasons[option] is not None:
                    continue
                if found[row] is not None:
                    reasons[option] = f"{layer} {found[row].rule}"
                elif mutual is not None and mutual[row]:
                    reasons[option] = f"{layer} {mutual[row]} with a new stack"

        for (stack, _), reason in zip(options, reasons):
            if reason is not None:
                skipped[reason] += 1
                continue
            stacks.append(stack)
            for layer, shape in stack.metals(rules):
                if layer in ("M3", "M4"):
                    placed.add(layer, strap.track, shape, net_id)
            for layer, shape in stack.cuts(rules):
                placed.add(layer, strap.track, shape, net_id)
    return stacks, skipped


def blocking_stacks(stacks, rules, cells):
    """Stacks whose M2 or M3 metal lies over any of the cell boxes, and the cells that none of them covers."""
    hit, alone = set(), []
    for cell in cells:
        found = [index for index, stack in enumerate(stacks)
                 if any(layer in ("M2", "M3") and overlaps(shape, cell) for layer, shape in stack.metals(rules))]
        if not found:
            alone.append(cell)
        hit.update(found)
    return hit, alone


def stack_change_rows(stacks):
    rows = []
    for stack in stacks:
        for layer, box in stack.wires:
            rows.append(ChangeRow(len(rows), 0, stack.net, "wire", layer, tuple(box), None, (), None))
        for cut, landing, count_rows, count_cols in stack.vias:
            rows.append(ChangeRow(len(rows), 0, stack.net, "via", cut, tuple(landing), (count_rows, count_cols), (),
                                  None))
    return rows


PLACEMENT_FAULT = re.compile(r"^\[WARNING DPL-\d+\] (.+) check failed \((\d+)\)\.\n((?: .*\n)*)", re.M)


def placement_faults(log):
    """Failed checks of check_placement -verbose, each with the cells it names."""
    text = log.replace("\\", "")
    faults = {name: [line.strip() for line in names.splitlines() if line.strip()]
              for name, _, names in PLACEMENT_FAULT.findall(text)}
    verdict = re.search(r"^RESULT (\d)", text, re.M)
    if verdict is None or (verdict[1] != "0" and not faults):
        raise RuntimeError("check_placement gave no verdict")
    return faults


def region_around(centre, size, core):
    half = size // 2
    x, y = centre
    return (max(core[0], x - half), max(core[1], y - half), min(core[2], x + half), min(core[3], y + half))


def tracks_inside(grid, low, high, width):
    return [track for track in grid if low <= track - width // 2 and track + width - width // 2 <= high]


def collect_shapes(odb, block, layers):
    """Every shape on the given metal and cut layers, by layer name."""
    shapes = {name: [] for name in layers}

    def add(layer, box):
        name = layer.getName()
        if name in shapes:
            shapes[name].append(box)

    def via_boxes(via, x, y):
        for box in via.getBoxes():
            yield box.getTechLayer(), (x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax())

    for net in block.getNets():
        for wire in net.getSWires():
            for box in wire.getWires():
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    x, y = box.getViaXY()
                    for layer, rect in via_boxes(via, x, y):
                        add(layer, rect)
                else:
                    add(box.getTechLayer(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        wire = net.getWire()
        if wire is None:
            continue
        paths, path = odb.dbWirePathItr(), odb.dbWirePath()
        paths.begin(wire)
        while paths.getNextPath(path):
            shape = odb.dbWirePathShape()
            while paths.getNextShape(shape):
                item = shape.shape
                if item.isVia():
                    via = item.getTechVia() or item.getVia()
                    bound = via.getBBox()
                    x, y = item.xMin() - bound.xMin(), item.yMin() - bound.yMin()
                    for layer, rect in via_boxes(via, x, y):
                        add(layer, rect)
                else:
                    add(item.getTechLayer(), (item.xMin(), item.yMin(), item.xMax(), item.yMax()))

    for port in block.getBTerms():
        for pin in port.getBPins():
            for box in pin.getBoxes():
                add(box.getTechLayer(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()))

    master_shapes = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName() not in master_shapes:
            found = []
            boxes = [box for term in master.getMTerms() for pin in term.getMPins() for box in pin.getGeometry()]
            for box in boxes + list(master.getObstructions()):
                layer = box.getTechLayer()
                if layer is not None and layer.getName() in shapes:
                    found.append((layer, (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
            master_shapes[master.getName()] = found
        if not master_shapes[master.getName()]:
            continue
        transform = inst.getTransform()
        for layer, (x0, y0, x1, y1) in master_shapes[master.getName()]:
            # the Python binding of dbTransform takes points only
            corners = [odb.Point(x0, y0), odb.Point(x1, y1)]
            for corner in corners:
                transform.apply(corner)
            xs, ys = sorted(corner.x() for corner in corners), sorted(corner.y() for corner in corners)
            add(layer, (xs[0], ys[0], xs[1], ys[1]))

    # the path iterator of the Python binding skips the router's patches, and the decoder cannot return them
    with tempfile.TemporaryDirectory() as folder:
        odb.write_def(block, f"{folder}/nets.def")
        text = open(f"{folder}/nets.def").read()
    for name, boxes in patches(text, [name for name in shapes]).items():
        shapes[name].extend(boxes)

    for fill in block.getFills():
        rect = fill.getRect()
        add(fill.getTechLayer(), (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()))
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        add(box.getTechLayer(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return shapes


PATCH = re.compile(r"(?:NEW|ROUTED|FIXED|COVER)\s+(\w+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+RECT\s+"
                   r"\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)")


def patches(def_text, layers):
    """The router's patch rectangles of the NETS section, by layer."""
    found = {name: [] for name in layers}
    start, end = def_text.find("\nNETS "), def_text.find("\nEND NETS")
    if start < 0 or end < 0:
        return found
    for match in PATCH.finditer(def_text, start, end):
        layer = match.group(1)
        if layer in found:
            x, y, x0, y0, x1, y1 = (int(value) for value in match.groups()[1:])
            found[layer].append((x + x0, y + y0, x + x1, y + y1))
    return found


def stock_straps(block, layer, power, ground):
    straps = []
    for name in (power, ground):
        for wire in block.findNet(name).getSWires():
            for box in wire.getWires():
                if not box.isVia() and box.getTechLayer().getName() == layer and box.getWireShapeType() == "STRIPE":
                    straps.append((name, (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
    return straps


def region_occupancy(reader, block, region, rules, margin):
    """Occupancy of M2 to M5 and V2 to V4 within margin of the region, every net, pin and obstruction."""
    from jessamine.odb.read_snapshot import instance_kind

    nets = [net.getName() for net in block.getNets() if net.getSigType() not in ("POWER", "GROUND")]
    kinds = [instance_kind(inst.getMaster()) for inst in block.getInsts()]
    arrays = reader.occupancy({name: index for index, name in enumerate(nets)}, kinds)
    x0, y0, x1, y1 = region[0] - margin, region[1] - margin, region[2] + margin, region[3] + margin

    def window(prefix):
        return ((arrays[f"{prefix}_x1"] >= x0) & (arrays[f"{prefix}_x0"] <= x1) &
                (arrays[f"{prefix}_y1"] >= y0) & (arrays[f"{prefix}_y0"] <= y1))

    def boxes(prefix, mask):
        return np.column_stack([arrays[f"{prefix}_{key}"][mask] for key in ("x0", "y0", "x1", "y1")])

    metals, cuts = {}, {}
    inside = window("shape")
    for name in ("M2", "M3", "M4", "M5"):
        mask = inside & (arrays["shape_layer"] == reader.metal_level[name])
        metals[name] = ShapeSet(boxes("shape", mask), arrays["shape_net"][mask], arrays["shape_kind"][mask])
    inside = window("cut")
    for name in ("V2", "V3", "V4"):
        mask = inside & (arrays["cut_level"] == reader.cut_level[name])
        cuts[name] = ShapeSet(boxes("cut", mask), arrays["cut_net"][mask])
    return Occupancy(rules, metals, cuts)


def draw(odb, start, out, m5_straps, m6_straps, vias, stacks, meta):
    """A fresh copy of the start with the straps, their vias and the stacks added, written to out."""
    from jessamine.odb.write_shapes import add_shapes, plan

    db = odb.dbDatabase.create()
    odb.read_db(db, start)
    block = db.getChip().getBlock()
    tech = db.getTech()
    via56 = tech.findVia("VIA56")
    layers = {name: tech.findLayer(name) for name in ("M5", "V5", "M6")}
    tall_vias = {}
    wires = {name: odb.dbSWire_create(block.findNet(name), "ROUTED")
             for name in (meta["supply"]["power"], meta["supply"]["ground"])}
    for strap in m5_straps + m6_straps:
        odb.dbSBox_create(wires[strap.net], layers[strap.layer], *strap.box(RULES[strap.layer]["width"]), "STRIPE")
    for via in vias:
        kind, x, y, net, height = via.kind, via.x, via.y, via.net, via.height
        if kind == "stock_m6":
            if height not in tall_vias:
                tall = odb.dbVia_create(block, f"baseline_via56_24x{height}")
                low, high = -(height // 2), height - height // 2
                for name in ("M5", "V5", "M6"):
                    odb.dbBox_create(tall, layers[name], -CUT_WIDTH // 2, low, CUT_WIDTH // 2, high)
                tall_vias[height] = tall
            odb.dbSBox_create(wires[net], tall_vias[height], x, y, "STRIPE")
        else:
            odb.dbSBox_create(wires[net], via56, x, y, "STRIPE")
    add_shapes(block, plan(stack_change_rows(stacks), meta))
    Path(out).parent.mkdir(parents=True, exist_ok=True)
    odb.write_db(db, out)
    return db


CHECK_PLACEMENT = """read_db $::jessamine::database
if {[catch {check_placement -verbose} why]} { puts "RESULT 1 $why" } else { puts "RESULT 0" }
"""


def check_placement(database, folder, label):
    folder.mkdir(parents=True, exist_ok=True)
    script = folder / "check_placement.tcl"
    script.write_text(CHECK_PLACEMENT)
    log = openroad.run_tcl(script, {"database": str(Path(database).resolve())}, folder / f"{label}.log")
    return placement_faults(log)


def main():
    parser = argparse.ArgumentParser(prog="baseline.py", description="Fills every free M5 and M6 track around the "
                                     "worst cell and joins the new straps to the grid down to the rails.")
    parser.add_argument("--start", required=True, help="start database (read only)")
    parser.add_argument("--drop", required=True, help="drop map of the start from combined_drop.py")
    parser.add_argument("--out", required=True, help="database to write")
    parser.add_argument("--summary", required=True, help="JSON summary to write")
    parser.add_argument("--size-um", type=float, default=100.0)
    parser.add_argument("--power", default="VDD")
    parser.add_argument("--ground", default="VSS")
    parser.add_argument("--rounds", type=int, default=4, help="placement checks before giving up")
    args = parser.parse_args(sys.argv[1:])

    import odb
    from jessamine.odb.read_snapshot import Reader

    began = time.time()
    out = Path(args.out)
    if out.resolve() == Path(args.start).resolve():
        sys.exit("error: the output database must not be the start database")
    out.unlink(missing_ok=True)
    worst = max(read_rows(args.drop), key=lambda row: row["combined_mv"])

    db = odb.dbDatabase.create()
    odb.read_db(db, args.start)
    block = db.getChip().getBlock()
    tech = db.getTech()
    units = block.getDbUnitsPerMicron()
    if units != 1000:
        sys.exit(f"error: the rules here are in nm, and the database has {units} dbu per um")
    for name in (args.power, args.ground):
        if block.findNet(name) is None:
            sys.exit(f"error: no net {name}")
    core = block.getCoreArea()
    region = region_around((round(worst["x_um"] * units), round(worst["y_um"] * units)), round(args.size_um * units),
                           (core.xMin(), core.yMin(), core.xMax(), core.yMax()))

    # occupancy of the strap layers
    shapes = collect_shapes(odb, block, ["M5", "M6", "V5"])
    stock_m5 = stock_straps(block, "M5", args.power, args.ground)
    stock_m6 = stock_straps(block, "M6", args.power, args.ground)

    m5_grid = list(block.findTrackGrid(tech.findLayer("M5")).getGridX())
    m6_grid = list(block.findTrackGrid(tech.findLayer("M6")).getGridY())
    m5_tracks = tracks_inside(m5_grid, region[0], region[2], RULES["M5"]["width"])
    m6_tracks = tracks_inside(m6_grid, region[1], region[3], RULES["M6"]["width"])
    if not m5_tracks or not m6_tracks:
        sys.exit(f"error: the region {region} holds no M5 or no M6 track")
    m5_nets = track_nets(m5_grid.index(m5_tracks[0]), len(m5_tracks), args.power, args.ground)
    m6_nets = track_nets(m6_grid.index(m6_tracks[0]), len(m6_tracks), args.power, args.ground)

    # straps and their M5-M6 vias
    m5_straps = fill_layer("M5", m5_tracks, (region[1], region[3]), shapes["M5"], m5_nets)
    m6_straps = fill_layer("M6", m6_tracks, (region[0], region[2]), shapes["M6"], m6_nets)
    vias = plan_vias(m5_straps, m6_straps, m6_tracks, stock_m5, stock_m6, CutIndex(shapes["V5"]))

    # stacks to the rails and vias to the macro pins under every new M5 strap
    supply = {"power": args.power, "ground": args.ground}
    reader = Reader(db, {"supply": supply, "ohms": {}})
    # resistance plays no part here
    meta = {"supply": supply, "layers": [dict(layer, ohms_sq=0.0) for layer in reader.layers()],
            "cuts": [dict(cut, ohms=0.0) for cut in reader.cuts()]}
    rules = Rules.from_meta(meta)
    occupancy = region_occupancy(reader, block, region, rules, 2 * units)
    net_ids = {args.power: POWER_NET, args.ground: GROUND_NET}
    stacks, skipped = plan_stacks(rules, occupancy, m5_straps, net_ids, RULES["M5"]["width"])
    planned = len(stacks)
    odb.dbDatabase.destroy(db)

    # draw, then take out every stack that check_placement finds over a cell's pins, until it passes
    def fail(message):
        out.unlink(missing_ok=True)
        sys.exit(f"error: {message}")

    checks = []
    for attempt in range(1, args.rounds + 1):
        keep = connected(m5_straps, m6_straps, vias, [stack.strap for stack in stacks])
        kept_m5 = [strap for strap in m5_straps if id(strap) in keep]
        kept_m6 = [strap for strap in m6_straps if id(strap) in keep]
        kept_vias = [via for via in vias
                     if (via.m5 is None or id(via.m5) in keep) and (via.m6 is None or id(via.m6) in keep)]
        db = draw(odb, args.start, str(out), kept_m5, kept_m6, kept_vias, stacks, meta)
        try:
            faults = check_placement(out, out.parent / "placement", f"check{attempt}")
        except (openroad.ToolError, RuntimeError) as error:
            fail(f"check_placement did not run to a verdict: {error}")
        checks.append({name: len(cells) for name, cells in faults.items()})
        if not faults:
            break
        other = set(faults) - {"Blocked layers"}
        if other:
            fail(f"check_placement fails {', '.join(sorted(other))}, which no stack explains")
        insts = {inst.getName().replace("\\", ""): inst for inst in db.getChip().getBlock().getInsts()}
        cells = []
        for name in faults["Blocked layers"]:
            if name not in insts:
                fail(f"check_placement names {name}, which the database does not hold")
            box = insts[name].getBBox()
            cells.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        odb.dbDatabase.destroy(db)
        hit, alone = blocking_stacks(stacks, rules, cells)
        if alone:
            fail(f"{len(alone)} cells fail the blocked-layers test with no new stack over them")
        skipped["pin access"] += len(hit)
        stacks = [stack for index, stack in enumerate(stacks) if index not in hit]
    else:
        fail(f"check_placement still fails after {args.rounds} rounds")

    # summary
    new_straps = kept_m5 + kept_m6
    dropped = len(m5_straps) + len(m6_straps) - len(new_straps)
    cut_counts = Counter(cut for stack in stacks for cut, *_ in stack.vias)
    cut_counts["V5"] = len(kept_vias)
    summary = {
        "start": args.start,
        "database": args.out,
        "worst_cell": worst["cell"],
        "worst_combined_mv": worst["combined_mv"],
        "centre_um": [worst["x_um"], worst["y_um"]],
        "region_um": [value / units for value in region],
        "tracks": {"M5": len(m5_tracks), "M6": len(m6_tracks)},
        "straps": {layer: {net: sum(1 for strap in new_straps if strap.layer == layer and strap.net == net)
                           for net in (args.power, args.ground)} for layer in ("M5", "M6")},
        "strap_count": {layer: sum(1 for strap in new_straps if strap.layer == layer) for layer in ("M5", "M6")},
        "strap_length_um": {layer: sum(strap.end - strap.start for strap in new_straps if strap.layer == layer) / units
                            for layer in ("M5", "M6")},
        "vias": {layer: cut_counts.get(layer, 0) for layer in ("V2", "V3", "V4", "V5")},
        "v5_joins": {kind: sum(1 for via in kept_vias if via.kind == kind) for kind in ("new", "stock_m6", "stock_m5")},
        "rail_stacks": sum(1 for stack in stacks if stack.kind == "rail"),
        "macro_pin_vias": sum(1 for stack in stacks if stack.kind == "pin"),
        "stacks_planned": planned,
        "skipped": dict(sorted(skipped.items(), key=lambda item: -item[1])),
        "floating_dropped": dropped,
        "placement_checks": checks,
        "seconds": round(time.time() - began, 1),
    }
    Path(args.summary).write_text(json.dumps(summary, indent=1) + "\n")
    print(f"region {' '.join(f'{value / units:g}' for value in region)} um around {worst['cell']} "
          f"({worst['combined_mv']:.2f} mV)")
    print(f"added {len(new_straps)} straps (M5 {len(kept_m5)}, M6 {len(kept_m6)}), {summary['rail_stacks']} rail "
          f"stacks, {summary['macro_pin_vias']} macro pin vias and {len(kept_vias)} M5-M6 vias; {dropped} floating "
          f"straps left out; {sum(skipped.values())} stacks skipped; check_placement passed after {len(checks)} rounds")


if __name__ == "__main__":
    main()
