"""Snapshot of a routed database: layers, occupancy, instances and both supply grids.

Runs inside `openroad -python` (see run below for the arguments).
"""

import hashlib
import json
import os
import re
import sys
import tempfile
import time
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))

from jessamine import feeds as feed_model  # noqa: E402
from jessamine import openroad  # noqa: E402
from jessamine.odb import discretize  # noqa: E402
from jessamine.snapshot import Snapshot  # noqa: E402

SHAPE_WIRE, SHAPE_VIA, SHAPE_PIN, SHAPE_OBSTRUCTION, SHAPE_SUPPLY, SHAPE_MACRO_SUPPLY = range(6)
KIND_CELL, KIND_MACRO, KIND_PHYSICAL = range(3)
SUPPLY_USE = ("POWER", "GROUND")

# odb orientations as (x, y) -> (a*x + b*y, c*x + d*y)
ORIENTATIONS = {
    "R0": (1, 0, 0, 1), "R90": (0, -1, 1, 0), "R180": (-1, 0, 0, -1), "R270": (0, 1, -1, 0),
    "MY": (-1, 0, 0, 1), "MYR90": (0, -1, -1, 0), "MX": (1, 0, 0, -1), "MXR90": (0, 1, 1, 0),
}


class SnapshotError(Exception):
    pass


def oriented(boxes, orientation):
    """Boxes (n, 4) turned by an odb orientation about the origin."""
    a, b, c, d = ORIENTATIONS[orientation]
    xs = a * boxes[:, [0, 2]] + b * boxes[:, [1, 3]]
    ys = c * boxes[:, [0, 2]] + d * boxes[:, [1, 3]]
    return np.column_stack([xs.min(axis=1), ys.min(axis=1), xs.max(axis=1), ys.max(axis=1)])


def box_of(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


class Reader:
    def __init__(self, db, arguments):
        import odb

        self.odb = odb
        self.db = db
        self.arguments = arguments
        self.block = db.getChip().getBlock()
        self.tech = db.getTech()
        self.dbu = self.block.getDbUnitsPerMicron()
        self.supply = arguments["supply"]
        self.ohms = arguments["ohms"]
        self.metal_level = {}
        self.cut_level = {}
        for layer in self.tech.getLayers():
            if layer.getType() == "ROUTING":
                self.metal_level[layer.getName()] = layer.getRoutingLevel()
        for layer in self.tech.getLayers():
            if layer.getType() == "CUT":
                below = layer.getLowerLayer()
                if below is not None and below.getName() in self.metal_level:
                    self.cut_level[layer.getName()] = self.metal_level[below.getName()]
        self.level_name = {level: name for name, level in self.metal_level.items()}
        self.cut_name = {level: name for name, level in self.cut_level.items()}
        self.via_templates = {}
        self.pin_templates = {}
        self.raw = {}

    # layers and rules

    def layers(self):
        found = []
        for layer in self.tech.getLayers():
            if layer.getType() != "ROUTING":
                continue
            name = layer.getName()
            grid = self.block.findTrackGrid(layer)
            horizontal = layer.getDirection() == "HORIZONTAL"
            tracks, cross = [], []
            if grid is not None:
                along = [grid.getGridPatternY(i) for i in range(grid.getNumGridPatternsY())]
                across = [grid.getGridPatternX(i) for i in range(grid.getNumGridPatternsX())]
                if not horizontal:
                    along, across = across, along
                tracks = [{"origin": o, "count": n, "step": s} for o, n, s in along]
                cross = [{"origin": o, "count": n, "step": s} for o, n, s in across]
            eol = [rule for rule in layer.getTechLayerSpacingEolRules()]
            found.append({
                "name": name, "level": layer.getRoutingLevel(), "direction": "H" if horizontal else "V",
                "pitch": layer.getPitch(), "offset": layer.getOffset(), "width": layer.getWidth(),
                "spacing": layer.getSpacing(),
                "min_area": int(round(layer.getArea() * self.dbu * self.dbu)) if layer.hasArea() else 0,
                "eol_space": eol[0].getEolSpace() if eol else 0, "eol_width": eol[0].getEolWidth() if eol else 0,
                "eol_within": eol[0].getEolWithin() if eol else 0, "end_to_end": eol[0].getEndToEndSpace() if eol else 0,
                "ohms_sq": self.ohms.get(name), "tracks": tracks, "cross_tracks": cross,
            })
        return found

    def cuts(self):
        defaults = {}
        for via in self.tech.getVias():
            boxes = via.getBoxes()
            cuts = [box for box in boxes if box.getTechLayer().getType() == "CUT"]
            if len(cuts) != 1:
                continue
            name = cuts[0].getTechLayer().getName()
            if name not in defaults or via.isDefault():
                defaults[name] = (via, boxes, cuts[0])
        found = []
        for layer in self.tech.getLayers():
            name = layer.getName()
            if layer.getType() != "CUT" or name not in self.cut_level:
                continue
            level = self.cut_level[name]
            entry = {"name": name, "level": level, "below": self.level_name.get(level),
                     "above": self.level_name.get(level + 1), "ohms": self.ohms.get(name),
                     "size": [layer.getWidth(), layer.getWidth()], "spacing": layer.getSpacing(),
                     "enclosure_below": [0, 0], "enclosure_above": [0, 0], "via": None,
                     "classes": [{"name": rule.getName(), "width": rule.getWidth(),
                                  "length": rule.getLength() if rule.isLengthValid() else None,
                                  "cuts": rule.getNumCuts() if rule.isCutsValid() else None}
                                 for rule in layer.getTechLayerCutClassRules()]}
            if name in defaults:
                via, boxes, cut = defaults[name]
                entry["via"] = via.getName()
                entry["size"] = [cut.xMax() - cut.xMin(), cut.yMax() - cut.yMin()]
                for box in boxes:
                    if box.getTechLayer().getType() != "ROUTING":
                        continue
                    side = "enclosure_below" if box.getTechLayer().getName() == entry["below"] else "enclosure_above"
                    entry[side] = [cut.xMin() - box.xMin(), cut.yMin() - box.yMin()]
            found.append(entry)
        return found

    def gcell(self):
        grid = self.block.getGCellGrid()
        die = self.block.getDieArea()
        if grid is None or not grid.getNumGridPatternsX() or not grid.getNumGridPatternsY():
            raise SnapshotError("the database has no gcell grid; give one from after global routing")
        x0, nx, step_x = grid.getGridPatternX(0)
        y0, ny, step_y = grid.getGridPatternY(0)
        return {"x0": x0, "y0": y0, "step_x": step_x, "step_y": step_y,
                "nx": max(nx, -(-(die.xMax() - x0) // step_x)), "ny": max(ny, -(-(die.yMax() - y0) // step_y))}

    # vias and pins

    def via_template(self, via):
        """(bottom level, top level, metal boxes [(level, box)], cut boxes (k, 4), cut levels, bbox)."""
        key = (via.getName(), type(via).__name__)
        if key in self.via_templates:
            return self.via_templates[key]
        metals, cuts, cut_levels, counts = [], [], [], []
        for box in via.getBoxes():
            layer = box.getTechLayer()
            if layer.getType() == "ROUTING":
                metals.append((layer.getRoutingLevel(), box_of(box)))
            elif layer.getType() == "CUT":
                cuts.append(box_of(box))
                cut_levels.append(self.cut_level.get(layer.getName(), 0))
                counts.append(self.effective_cuts(layer, cuts[-1]))
        every = [box for _, box in metals] + cuts
        bbox = (min(b[0] for b in every), min(b[1] for b in every), max(b[2] for b in every), max(b[3] for b in every))
        levels = sorted({level for level, _ in metals})
        cut_array = np.array(cuts, dtype=np.int64).reshape(-1, 4)
        counts = np.array(counts, dtype=np.int64)
        template = (levels[0], levels[-1], metals, cut_array, np.array(cut_levels, dtype=np.int64), bbox, counts)
        self.via_templates[key] = template
        return template

    def effective_cuts(self, layer, box):
        # PSM counts a long cut as the number of cuts that its LEF58 cut class names
        width, height = box[2] - box[0], box[3] - box[1]
        for rule in layer.getTechLayerCutClassRules():
            if not rule.isCutsValid():
                continue
            any_length = not rule.isLengthValid()
            if width == rule.getWidth() and (any_length or height == rule.getLength()):
                return rule.getNumCuts()
            if height == rule.getWidth() and (any_length or width == rule.getLength()):
                return rule.getNumCuts()
        return 1

    def pin_template(self, master, orientation):
        """Per mterm: boxes (n, 5) of level and box, turned but not moved, and whether any is a via."""
        key = (master.getName(), orientation)
        if key in self.pin_templates:
            return self.pin_templates[key]
        terms = {}
        for term in master.getMTerms():
            rows = []
            for pin in term.getMPins():
                for polygon in pin.getPolygonGeometry():
                    points = polygon.getPolygon().getPoints()
                    if any(a.getX() != b.getX() and a.getY() != b.getY() for a, b in zip(points, points[1:] + points[:1])):
                        raise SnapshotError(f"{master.getName()}/{term.getName()} has a pin with 45 degree edges")
                for box in pin.getGeometry():
                    if box.isVia():
                        raise SnapshotError(f"{master.getName()}/{term.getName()} has a via in its pin, which is not read")
                    layer = box.getTechLayer()
                    if layer.getType() == "ROUTING":
                        rows.append((layer.getRoutingLevel(), *box_of(box)))
            array = np.array(rows, dtype=np.int64).reshape(-1, 5)
            if len(array):
                array[:, 1:] = oriented(array[:, 1:], orientation)
            terms[term.getName()] = array
        obstructions, obstruction_cuts = [], []
        for box in master.getObstructions():
            layer = box.getTechLayer()
            if layer is None:
                continue
            if layer.getType() == "ROUTING":
                obstructions.append((layer.getRoutingLevel(), *box_of(box)))
            elif layer.getType() == "CUT" and layer.getName() in self.cut_level:
                obstruction_cuts.append((self.cut_level[layer.getName()], *box_of(box)))
        blocked = np.array(obstructions, dtype=np.int64).reshape(-1, 5)
        blocked_cuts = np.array(obstruction_cuts, dtype=np.int64).reshape(-1, 5)
        if len(blocked):
            blocked[:, 1:] = oriented(blocked[:, 1:], orientation)
        if len(blocked_cuts):
            blocked_cuts[:, 1:] = oriented(blocked_cuts[:, 1:], orientation)
        self.pin_templates[key] = (terms, blocked, blocked_cuts)
        return self.pin_templates[key]

    # supply grid

    def supply_geometry(self, net, instance_index):
        geometry = discretize.Geometry()
        wires = []
        for wire in net.getSWires():
            for box in wire.getWires():
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    bottom, top, metals, cuts, _, bbox, counts = self.via_template(via)
                    x, y = box.getViaXY()
                    for level, (x0, y0, x1, y1) in metals:
                        geometry.rects.append((level, x0 + x, y0 + y, x1 + x, y1 + y))
                    shift = np.array([x, y, x, y])
                    geometry.vias.append((bottom, top, (bbox[0] + x, bbox[1] + y, bbox[2] + x, bbox[3] + y),
                                          (x, y), cuts + shift, counts))
                    continue
                if box.getDirection() == self.odb.dbSBox.OCTILINEAR:
                    raise SnapshotError(f"{net.getName()} has a 45 degree special wire, which is not read")
                layer = box.getTechLayer()
                if layer.getType() == "ROUTING":
                    geometry.rects.append((layer.getRoutingLevel(), *box_of(box)))
                    wires.append((layer.getRoutingLevel(), box_of(box)))
        # the sign-off analysis turns the net's own pins into plain wires, then holds its sources
        for port in net.getBTerms():
            for pin in port.getBPins():
                for box in pin.getBoxes():
                    layer = box.getTechLayer()
                    if box.isVia() or layer.getType() != "ROUTING":
                        continue
                    geometry.rects.append((layer.getRoutingLevel(), *box_of(box)))
                    wires.append((layer.getRoutingLevel(), box_of(box)))
        for term in net.getITerms():
            inst = term.getInst()
            if not inst.isPlaced():
                continue
            terms, _, _ = self.pin_template(inst.getMaster(), inst.getOrient())
            boxes = terms[term.getMTerm().getName()]
            if not len(boxes):
                continue
            x, y = inst.getTransform().getOffset()
            boxes = boxes + np.array([0, x, y, x, y])
            owner = len(geometry.iterms)
            _, avg_x, avg_y = term.getAvgXY()
            geometry.iterms.append((instance_index[inst.getName()], avg_x, avg_y))
            for level, x0, y0, x1, y1 in boxes.tolist():
                geometry.rects.append((level, x0, y0, x1, y1))
                geometry.terminals.append((level, (x0 + x1) // 2, (y0 + y1) // 2, owner))
        return geometry, wires

    def metals(self):
        found = {}
        for layer in self.tech.getLayers():
            if layer.getType() != "ROUTING":
                continue
            name, level = layer.getName(), layer.getRoutingLevel()
            above = layer.getUpperLayer()
            found[level] = discretize.Metal(level, name, layer.getDirection() == "HORIZONTAL", layer.getPitch(),
                                            self.ohms.get(name) or 0.0,
                                            self.ohms.get(above.getName()) or 0.0 if above is not None else 0.0)
        return found

    def pin_shapes(self, net):
        """(layer, box) of each routing shape of the net's block pins."""
        shapes = []
        for port in net.getBTerms():
            for pin in port.getBPins():
                for box in pin.getBoxes():
                    layer = box.getTechLayer()
                    if not box.isVia() and layer is not None and layer.getType() == "ROUTING":
                        shapes.append((layer.getName(), box_of(box)))
        return shapes

    def pads(self):
        return [box_of(inst.getBBox()) for inst in self.block.getInsts()
                if inst.getMaster().getType().startswith(feed_model.PAD_CLASSES)]

    def supply_net(self, net_name):
        net = self.block.findNet(net_name)
        if net is None:
            raise SnapshotError(f"the database has no net {net_name}")
        if net.getSigType() not in SUPPLY_USE:
            raise SnapshotError(f"{net_name} is not a supply net of the database")
        return net

    def sources(self, net_name, feeds, pads):
        """The source pins (level, box) that hold a net: its top-layer block pins, or its feed points' squares
        (as (level, x, y) still to be placed on a wire)."""
        if feeds is None:
            try:
                pins = feed_model.pin_sources(net_name, self.pin_shapes(self.supply_net(net_name)), self.metal_level, pads)
            except feed_model.FeedError as error:
                raise SnapshotError(str(error)) from None
            return [(self.metal_level[layer], *box) for layer, box in pins]
        points = []
        for layer, x_um, y_um in feeds:
            if layer not in self.metal_level:
                raise SnapshotError(f"feed point of {net_name} on unknown layer {layer}")
            points.append((self.metal_level[layer], round(x_um * self.dbu), round(y_um * self.dbu)))
        if not points:
            raise SnapshotError(f"{net_name} has no feed point: the feed file gives none for it")
        return points

    def grid(self, net_name, sources, pins, instance_index):
        """The net's network, held at its source pins (pins set) or at its feed points."""
        net = self.supply_net(net_name)
        geometry, wires = self.supply_geometry(net, instance_index)
        if not geometry.rects:
            raise SnapshotError(f"{net_name} has no shapes")
        metals = self.metals()
        used = {level for level, *_ in geometry.rects}
        for level in used:
            if not metals[level].ohms_square:
                raise SnapshotError(f"no resistance is given for {metals[level].name}")
        for bottom, top, *_ in geometry.vias:
            if not metals[bottom].cut_ohms:
                raise SnapshotError(f"no resistance is given for the cut layer above {metals[bottom].name}")
        runs = self.arguments.get("runs", 4)
        try:
            boxes = list(sources) if pins else discretize.fed_boxes(sources, wires)
            # the shapes as read are kept, since build_held adds the source terminals to the geometry
            self.raw[net_name] = discretize.pack(geometry, boxes, wires)
            return discretize.build_held(geometry, metals, self.dbu, boxes, wires, runs)
        except discretize.GridError as error:
            raise SnapshotError(f"{net_name}: {error}") from error

    # occupancy

    def patches(self, net_id):
        """The router's patch rectangles, which the wire path iterator does not give: read back from a DEF
        of the block, since the wire decoder's rectangle call is not usable from Python."""
        levels = {layer.getName(): layer.getRoutingLevel() for layer in self.block.getDataBase().getTech().getLayers()
                  if layer.getType() == "ROUTING"}
        with tempfile.TemporaryDirectory() as folder:
            path = os.path.join(folder, "block.def")
            self.odb.write_def(self.block, path)
            rects = read_patches(path, levels)
        shapes = []
        for name, level, x0, y0, x1, y1 in rects:
            net = self.block.findNet(name) or self.block.findNet(name.replace("\\", ""))
            if net is None:
                raise SnapshotError(f"patch rectangle of unknown net {name}")
            shapes.append((level, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1), net_id(net), SHAPE_WIRE))
        self.patch_count = len(shapes)
        return shapes

    def occupancy(self, net_index, instances):
        odb = self.odb
        shapes, cuts = [], []
        supply_id = {self.supply["power"]: -2, self.supply["ground"]: -3}

        def net_id(net):
            if net is None:
                return -1
            if net.getSigType() in SUPPLY_USE:
                return supply_id.get(net.getName(), -2 if net.getSigType() == "POWER" else -3)
            return net_index[net.getName()]

        def add_via(via, x, y, owner):
            _, _, metals, cut_boxes, cut_levels, _, _ = self.via_template(via)
            for level, (x0, y0, x1, y1) in metals:
                shapes.append((level, x0 + x, y0 + y, x1 + x, y1 + y, owner, SHAPE_VIA))
            for (x0, y0, x1, y1), level in zip(cut_boxes.tolist(), cut_levels.tolist()):
                cuts.append((level, x0 + x, y0 + y, x1 + x, y1 + y, owner))

        for net in self.block.getNets():
            owner = net_id(net)
            for wire in net.getSWires():
                for box in wire.getWires():
                    if box.isVia():
                        x, y = box.getViaXY()
                        add_via(box.getTechVia() or box.getBlockVia(), x, y, owner)
                    elif box.getTechLayer().getType() == "ROUTING":
                        shapes.append((box.getTechLayer().getRoutingLevel(), *box_of(box), owner, SHAPE_SUPPLY))
            routed = net.getWire()
            if routed is not None:
                paths = odb.dbWirePathItr()
                paths.begin(routed)
                path, piece = odb.dbWirePath(), odb.dbWirePathShape()
                while paths.getNextPath(path):
                    while paths.getNextShape(piece):
                        shape = piece.shape
                        if shape.isVia():
                            x, y = shape.getViaXY()
                            add_via(shape.getTechVia() or shape.getVia(), x, y, owner)
                        else:
                            shapes.append((shape.getTechLayer().getRoutingLevel(), shape.xMin(), shape.yMin(),
                                           shape.xMax(), shape.yMax(), owner, SHAPE_WIRE))
            for port in net.getBTerms():
                for pin in port.getBPins():
                    for box in pin.getBoxes():
                        layer = box.getTechLayer()
                        if layer.getType() == "ROUTING":
                            shapes.append((layer.getRoutingLevel(), *box_of(box), owner, SHAPE_PIN))

        shapes.extend(self.patches(net_id))

        pin_rows, cut_rows = [], []
        for inst, kind in zip(self.block.getInsts(), instances):
            if not inst.isPlaced():
                continue
            terms, blocked, blocked_cuts = self.pin_template(inst.getMaster(), inst.getOrient())
            x, y = inst.getTransform().getOffset()
            shift = np.array([0, x, y, x, y])
            for term in inst.getITerms():
                boxes = terms[term.getMTerm().getName()]
                if not len(boxes):
                    continue
                supply = term.getMTerm().getSigType() in SUPPLY_USE
                shape_kind = SHAPE_MACRO_SUPPLY if supply and kind == KIND_MACRO else SHAPE_PIN
                owner = net_id(term.getNet())
                rows = np.column_stack([boxes + shift, np.full(len(boxes), owner), np.full(len(boxes), shape_kind)])
                pin_rows.append(rows)
            if len(blocked):
                pin_rows.append(np.column_stack([blocked + shift, np.full(len(blocked), -1),
                                                 np.full(len(blocked), SHAPE_OBSTRUCTION)]))
            if len(blocked_cuts):
                cut_rows.append(np.column_stack([blocked_cuts + shift, np.full(len(blocked_cuts), -1)]))

        for obstruction in self.block.getObstructions():
            box = obstruction.getBBox()
            layer = box.getTechLayer()
            if layer is None:
                continue
            if layer.getType() == "ROUTING":
                shapes.append((layer.getRoutingLevel(), *box_of(box), -1, SHAPE_OBSTRUCTION))
            elif layer.getName() in self.cut_level:
                cuts.append((self.cut_level[layer.getName()], *box_of(box), -1))
        for fill in self.block.getFills():
            rect = fill.getRect()
            shapes.append((fill.getTechLayer().getRoutingLevel(), rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax(),
                           -1, SHAPE_OBSTRUCTION))

        shape_array = np.concatenate([np.array(shapes, dtype=np.int64).reshape(-1, 7)] + pin_rows)
        cut_array = np.concatenate([np.array(cuts, dtype=np.int64).reshape(-1, 6)] + cut_rows)
        shape_array = shape_array[(shape_array[:, 0] >= 1) & (shape_array[:, 0] <= 9)]
        return {
            "shape_layer": shape_array[:, 0].astype(np.int8), "shape_x0": shape_array[:, 1], "shape_y0": shape_array[:, 2],
            "shape_x1": shape_array[:, 3], "shape_y1": shape_array[:, 4], "shape_net": shape_array[:, 5].astype(np.int32),
            "shape_kind": shape_array[:, 6].astype(np.int8),
            "cut_level": cut_array[:, 0].astype(np.int8), "cut_x0": cut_array[:, 1], "cut_y0": cut_array[:, 2],
            "cut_x1": cut_array[:, 3], "cut_y1": cut_array[:, 4], "cut_net": cut_array[:, 5].astype(np.int32),
        }


PATCH = re.compile(r"(?:ROUTED|FIXED|COVER|NEW)\s+(\S+)(?:\s+TAPER|\s+TAPERRULE\s+\S+|\s+STYLE\s+\d+|\s+MASK\s+\d+)*"
                   r"\s+\(\s*(-?\d+)\s+(-?\d+)(?:\s+-?\d+)?\s*\)\s+(?:MASK\s+\d+\s+)?RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)")


def read_patches(path, levels):
    """(net name, level, box) of each patch rectangle in the NETS section of a DEF."""
    found = []
    net = None
    inside = False
    with open(path) as stream:
        for line in stream:
            if not inside:
                inside = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                break
            words = line.split(None, 2)
            if words and words[0] == "-":
                net = words[1]
            if "RECT" not in line:
                continue
            for layer, x, y, dx0, dy0, dx1, dy1 in PATCH.findall(line):
                if layer in levels:
                    x, y = int(x), int(y)
                    found.append((net, levels[layer], x + int(dx0), y + int(dy0), x + int(dx1), y + int(dy1)))
    return found


def instance_kind(master):
    kind = master.getType()
    signals = any(term.getSigType() not in SUPPLY_USE for term in master.getMTerms())
    if kind.startswith("BLOCK"):
        return KIND_MACRO
    # the sign-off analysis loads only cells in rows that have a signal pin (taps, fill and decap have none)
    if not signals or not kind.startswith("CORE"):
        return KIND_PHYSICAL
    return KIND_CELL


def pin_levels(insts):
    """For each instance, a bit mask of the routing levels that hold the pins it has on signal nets."""
    by_master = {}
    found = []
    for inst in insts:
        master = inst.getMaster()
        levels = by_master.get(master.getName())
        if levels is None:
            levels = {}
            for term in master.getMTerms():
                mask = 0
                for pin in term.getMPins():
                    for box in pin.getGeometry():
                        layer = box.getTechLayer()
                        if layer is not None and layer.getType() == "ROUTING":
                            mask |= 1 << layer.getRoutingLevel()
                levels[term.getName()] = mask
            by_master[master.getName()] = levels
        mask = 0
        for term in inst.getITerms():
            net = term.getNet()
            if net is not None and net.getSigType() not in SUPPLY_USE:
                mask |= levels[term.getMTerm().getName()]
        found.append(mask)
    return np.array(found, dtype=np.int16)


def read_power(path):
    watts = {}
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header[:1] != ["instance"] or "total_w" not in header:
            raise SnapshotError(f"{path}: the power table needs the columns instance and total_w")
        column = header.index("total_w")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                watts[fields[0].replace("\\", "")] = float(fields[column])
            except (IndexError, ValueError) as error:
                raise SnapshotError(f"{path} line {number}: {line.strip()!r} is not a power row") from error
    return watts


def feed_sources(reader, arguments):
    """Each supply net's source pins, or its feed points; a net with neither stops the run here."""
    power_net, ground_net = arguments["supply"]["power"], arguments["supply"]["ground"]
    pins = arguments.get("feed_source", "points") == "pins"
    sources = {}
    if pins:
        pads = reader.pads()
        for net in (power_net, ground_net):
            sources[net] = reader.sources(net, None, pads)
        return pins, sources
    points = {power_net: [], ground_net: []}
    for net, layer, x_um, y_um in arguments["feeds"]:
        if net not in points:
            raise SnapshotError(f"feed point on {net}, which is neither {power_net} nor {ground_net}")
        points[net].append((layer, x_um, y_um))
    for net in (power_net, ground_net):
        sources[net] = reader.sources(net, points[net], ())
    return pins, sources


def take(db, arguments):
    started = time.time()
    reader = Reader(db, arguments)
    block = reader.block
    supply = arguments["supply"]
    power_net, ground_net = supply["power"], supply["ground"]
    pins, sources = feed_sources(reader, arguments)

    nets = [net.getName() for net in block.getNets() if net.getSigType() not in SUPPLY_USE]
    net_index = {name: index for index, name in enumerate(nets)}
    insts = list(block.getInsts())
    names = [inst.getName() for inst in insts]
    instance_index = {name: index for index, name in enumerate(names)}
    kinds = [instance_kind(inst.getMaster()) for inst in insts]

    arrays = {}
    centres = np.array([((b.xMin() + b.xMax()) // 2, (b.yMin() + b.yMax()) // 2)
                        for b in (inst.getBBox() for inst in insts)], dtype=np.int64).reshape(-1, 2)
    arrays["inst_x"], arrays["inst_y"] = centres[:, 0], centres[:, 1]
    arrays["inst_kind"] = np.array(kinds, dtype=np.int8)
    boxes = np.array([box_of(inst.getBBox()) for inst in insts], dtype=np.int64).reshape(-1, 4)
    for column, key in enumerate(("inst_x0", "inst_y0", "inst_x1", "inst_y1")):
        arrays[key] = boxes[:, column]
    arrays["inst_pin_levels"] = pin_levels(insts)
    current = np.zeros(len(insts))
    if arguments.get("power"):
        watts = read_power(arguments["power"])
        missing = [name for name, kind in zip(names, kinds) if kind != KIND_PHYSICAL and name.replace("\\", "") not in watts]
        if missing:
            raise SnapshotError(f"the power table has no row for {len(missing)} instances, such as {missing[0]}")
        current = np.array([watts.get(name.replace("\\", ""), 0.0) if kind != KIND_PHYSICAL else 0.0
                            for name, kind in zip(names, kinds)]) / supply["volts"]
    arrays["inst_current"] = current

    feed_nodes, feed_shapes = {}, {}
    for prefix, net in (("power_", power_net), ("ground_", ground_net)):
        network = reader.grid(net, sources[net], pins, instance_index)
        feed_nodes[net] = int(len(network.feed_node))
        feed_shapes[net] = [[reader.level_name[level], *box] for level, *box in network.sources]
        share = np.ones(len(network.load_inst))
        counts = np.bincount(network.load_inst, minlength=len(insts))
        share = share / counts[network.load_inst]
        arrays.update({
            prefix + "node_x": network.node_x, prefix + "node_y": network.node_y,
            prefix + "node_layer": network.node_level.astype(np.int8),
            prefix + "edge_a": network.edge_a, prefix + "edge_b": network.edge_b, prefix + "edge_g": network.edge_g,
            prefix + "edge_kind": network.edge_kind, prefix + "edge_layer": network.edge_layer,
            prefix + "feed_node": network.feed_node, prefix + "load_node": network.load_node,
            prefix + "load_inst": network.load_inst, prefix + "load_share": share,
        })
        arrays.update({prefix + key: value for key, value in reader.raw[net].items()})

    arrays.update(reader.occupancy(net_index, kinds))

    die, core = block.getDieArea(), block.getCoreArea()
    meta = {
        "format": 1, "design": block.getName(), "database": str(arguments["database"]),
        "fingerprint": arguments["fingerprint"], "dbu": reader.dbu,
        "die": list(box_of(die)), "core": list(box_of(core)),
        "supply": {"power": power_net, "ground": ground_net, "volts": supply["volts"]},
        "layers": reader.layers(), "cuts": reader.cuts(), "gcell": reader.gcell(),
        "nets": nets, "instances": names,
        "masters": [inst.getMaster().getName() for inst in insts],
        "macros": [name for name, kind in zip(names, kinds) if kind == KIND_MACRO],
        "feed_source": "pins" if pins else "points",
        "feeds": [list(feed) for feed in arguments["feeds"]],
        "feed_nodes": feed_nodes, "feed_shapes": feed_shapes,
        "grid": {"metals": discretize.metal_table(reader.metals()), "runs": arguments.get("runs", 4)},
        "seconds": round(time.time() - started, 1),
    }
    return meta, arrays


def fingerprint(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for chunk in iter(lambda: stream.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def _feed_arguments(feeds):
    if feeds == "pins":
        return {"feed_source": "pins", "feeds": []}
    return {"feed_source": "points", "feeds": [list(feed) for feed in feeds]}


def run(database, folder, supply, ohms, feeds, power, log, timeout=1800):
    """Take a snapshot in a fresh openroad process (from python3).

    supply is {power, ground, volts}, ohms maps layer names to ohms a square or a cut, feeds is
    "pins" (each net held on its top-layer block pins) or a list of (net, layer, x_um, y_um), and
    power is an instance power TSV (instance, ..., total_w).
    """
    arguments = {"database": str(Path(database).resolve()), "folder": str(Path(folder).resolve()),
                 "supply": supply, "ohms": ohms, **_feed_arguments(feeds),
                 "power": str(Path(power).resolve()) if power else None, "fingerprint": fingerprint(database)}
    openroad.run_python(__file__, arguments, log, timeout=timeout)
    return Snapshot.load(folder)


def check_feeds(database, supply, feeds, log, timeout=600):
    """Only the feed check of a snapshot: raises openroad.ToolError (status 2) for a net with no pin or point."""
    arguments = {"database": str(Path(database).resolve()), "supply": supply, "ohms": {}, **_feed_arguments(feeds),
                 "check_feeds": True}
    text = openroad.run_python(__file__, arguments, log, timeout=timeout)
    return {net: int(count) for net, count in re.findall(r"^FEED (\S+) (\d+)$", text, re.M)}


def block_name(database, log, timeout=600):
    """Name of the database's block."""
    arguments = {"database": str(Path(database).resolve()), "block_name": True}
    text = openroad.run_python(__file__, arguments, log, timeout=timeout)
    found = re.search(r"^BLOCK (\S+)$", text, re.M)
    if found is None:
        raise SnapshotError(f"no block name in {log}")
    return found[1]


def main():
    import odb
    import openroad as tool

    arguments = json.loads(Path(os.environ["JESSAMINE_ARGS"]).read_text())
    db = tool.get_db()
    odb.read_db(db, arguments["database"])
    if db.getChip() is None or db.getChip().getBlock() is None:
        raise SnapshotError(f"{arguments['database']} holds no block")
    if arguments.get("block_name"):
        print(f"BLOCK {db.getChip().getBlock().getName()}")
        print(openroad.FINISHED)
        return
    if arguments.get("check_feeds"):
        _, sources = feed_sources(Reader(db, arguments), arguments)
        for net, shapes in sources.items():
            print(f"FEED {net} {len(shapes)}")
        print(openroad.FINISHED)
        return
    meta, arrays = take(db, arguments)
    Snapshot(meta, arrays).save(arguments["folder"])
    print(f"snapshot written to {arguments['folder']} in {meta['seconds']} s")
    print(openroad.FINISHED)


if __name__ == "__main__":
    try:
        main()
    except SnapshotError as error:
        print(f"Error: {error}")
        sys.exit(2)
