"""Whether every added shape reaches its net's grid, by a graph walk over the written database.

The graph holds the net's special wires, the metal of its vias and the supply pins of its
macros. Shapes on one layer are joined where they overlap or share an edge, and a via joins
its own metal boxes. The grid is the component that holds most of the shapes that were there
before the write.
"""

import json
import os
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))

from jessamine import openroad  # noqa: E402
from jessamine.odb.discretize import _UnionFind  # noqa: E402


class ConnectivityError(Exception):
    pass


def components(boxes, links):
    """Component label of each (layer, x0, y0, x1, y1) box; links are extra (a, b) joins."""
    boxes = np.asarray(boxes, dtype=np.int64).reshape(-1, 5)
    sets = _UnionFind(len(boxes))
    for a, b in links:
        sets.join(a, b)
    for layer in np.unique(boxes[:, 0]).tolist():
        ids = np.flatnonzero(boxes[:, 0] == layer)
        order = ids[np.argsort(boxes[ids, 1], kind="stable")]
        x0, y0, x1, y1 = (boxes[order, k] for k in (1, 2, 3, 4))
        starts = x0.tolist()
        for position in range(len(order)):
            stop = np.searchsorted(starts, x1[position], side="right")
            if stop <= position + 1:
                continue
            others = np.arange(position + 1, stop)
            overlap_x = np.minimum(x1[others], x1[position]) - np.maximum(x0[others], x0[position])
            overlap_y = np.minimum(y1[others], y1[position]) - np.maximum(y0[others], y0[position])
            touching = (overlap_x >= 0) & (overlap_y >= 0) & ((overlap_x > 0) | (overlap_y > 0))
            for other in others[touching]:
                sets.join(int(order[position]), int(order[other]))
    return np.array([sets.find(k) for k in range(len(boxes))], dtype=np.int64)


def check_net(block, net, added):
    """Rows of added (id, group, layer names and boxes) that do not reach the net's grid, with the reason."""
    boxes, links = [], []
    for wire in net.getSWires():
        for box in wire.getWires():
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                x, y = box.getViaXY()
                first = len(boxes)
                for shape in via.getBoxes():
                    layer = shape.getTechLayer()
                    if layer.getType() == "ROUTING":
                        boxes.append((layer.getRoutingLevel(), shape.xMin() + x, shape.yMin() + y,
                                       shape.xMax() + x, shape.yMax() + y))
                links += [(first, other) for other in range(first + 1, len(boxes))]
            elif box.getTechLayer().getType() == "ROUTING":
                boxes.append((box.getTechLayer().getRoutingLevel(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    for term in net.getITerms():
        inst = term.getInst()
        if not inst.getMaster().getType().startswith("BLOCK") or not inst.isPlaced():
            continue
        for layer, rect in term.getGeometries():
            if layer is not None and layer.getType() == "ROUTING":
                boxes.append((layer.getRoutingLevel(), rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()))
    if not boxes:
        raise ConnectivityError(f"{net.getName()} has no shapes")
    label = components(boxes, links)
    keys = [tuple(box) for box in boxes]
    added_keys = set()
    tech = block.getTech()
    placed = []
    for entry in added:
        shapes = []
        for layer_name, box in entry["metal"]:
            layer = tech.findLayer(layer_name)
            shapes.append((layer.getRoutingLevel(), *box))
        placed.append((entry, shapes))
        added_keys.update(shapes)
    before = np.array([key not in added_keys for key in keys])
    if not before.any():
        raise ConnectivityError(f"{net.getName()} had no grid before the write")
    grid = np.bincount(label[before]).argmax()
    index = {}
    for position, key in enumerate(keys):
        index.setdefault(key, position)
    faults = []
    for entry, shapes in placed:
        missing = [shape for shape in shapes if shape not in index]
        if missing:
            faults.append((entry, f"shape {missing[0]} is not in the database"))
            continue
        if any(label[index[shape]] != grid for shape in shapes):
            faults.append((entry, "not connected to the grid"))
    return faults


def added_metal(shapes):
    """The metal boxes that write_shapes adds for each planned row."""
    found = []
    for entry in shapes:
        if entry["kind"] == "wire":
            metal = [(entry["layer"], tuple(entry["box"]))]
        else:
            metal = [(entry["below"][0], tuple(entry["below"][1])), (entry["above"][0], tuple(entry["above"][1]))]
        found.append({"id": entry["id"], "group": entry["group"], "net": entry["net"], "metal": metal})
    return found


def check(database, shapes, log, timeout=1800):
    """Rows that do not reach their grid: [(id, group, net, reason)]. shapes is write_shapes.plan's result."""
    arguments = {"database": str(Path(database).resolve()), "added": added_metal(shapes),
                 "out": str(Path(log).resolve().with_suffix(".faults.json"))}
    openroad.run_python(__file__, arguments, log, timeout=timeout)
    return [tuple(fault) for fault in json.loads(Path(arguments["out"]).read_text())]


def main():
    import odb
    import openroad as tool

    arguments = json.loads(Path(os.environ["JESSAMINE_ARGS"]).read_text())
    db = tool.get_db()
    odb.read_db(db, arguments["database"])
    block = db.getChip().getBlock()
    by_net = {}
    for entry in arguments["added"]:
        by_net.setdefault(entry["net"], []).append(entry)
    faults = []
    for name, entries in by_net.items():
        net = block.findNet(name)
        if net is None:
            raise ConnectivityError(f"the database has no net {name}")
        for entry, reason in check_net(block, net, entries):
            faults.append([entry["id"], entry["group"], name, reason])
            print(f"row {entry['id']} (group {entry['group']}, {name}): {reason}")
    Path(arguments["out"]).write_text(json.dumps(faults) + "\n")
    print(f"{len(arguments['added'])} rows checked, {len(faults)} not connected")
    print(openroad.FINISHED)


if __name__ == "__main__":
    try:
        main()
    except ConnectivityError as error:
        print(f"Error: {error}")
        sys.exit(2)
