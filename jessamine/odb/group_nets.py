"""Scratch copy of an edited database in which each added group is a signal net of its own.

OpenRCX grounds the coupling of a signal wire to supply metal, so the added shapes are moved from the supply nets'
special wiring into regular routing of new signal nets, one for each group, where the extraction keeps their
coupling to every neighbour. Runs inside `openroad -python`.
"""

import json
import os
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))

from jessamine import openroad  # noqa: E402

PREFIX = "jessamine_group_"


class GroupNetError(Exception):
    pass


def net_name(group):
    return f"{PREFIX}{group}"


def group_of(name):
    """The group id of a scratch net name, or None for any other net."""
    name = name.replace("\\", "")
    if not name.startswith(PREFIX):
        return None
    try:
        return int(name[len(PREFIX):])
    except ValueError:
        return None


def write(database, out, groups, log, timeout=1800, alone=False, keep=None):
    """Write out from the edited database: groups is [(id, rows)], the rows as written by the shape writer.

    With alone set, the groups stay supply metal and every group but keep (None for none) is taken out, which gives
    the start with that one group added.
    """
    database, out = Path(database).resolve(), Path(out).resolve()
    if database == out:
        raise GroupNetError("the scratch copy would overwrite the edited database")
    shapes = [{"group": int(group), "net": row.net, "kind": row.kind, "layer": row.layer,
               "box": [int(value) for value in row.box]} for group, rows in groups for row in rows]
    out.unlink(missing_ok=True)
    arguments = {"database": str(database), "out": str(out), "shapes": shapes, "alone": bool(alone),
                 "keep": None if keep is None else int(keep)}
    openroad.run_python(__file__, arguments, log, timeout=timeout)
    return out


# inside openroad

def _via_key(sbox):
    via = sbox.getBlockVia() or sbox.getTechVia()
    cut = next((box.getTechLayer().getName() for box in via.getBoxes()
                if box.getTechLayer().getType() == "CUT"), None)
    return ("via", cut, sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax())


def supply_shapes(block, names):
    """{key: [dbSBox]} of the supply nets' special wiring, keyed as rows are: wires by layer and box, vias by cut
    layer and the box of their metals."""
    found = {}
    for name in names:
        net = block.findNet(name)
        if net is None:
            raise GroupNetError(f"the database has no net {name}")
        for wire in net.getSWires():
            for sbox in wire.getWires():
                if sbox.isVia():
                    key = _via_key(sbox)
                else:
                    key = ("wire", sbox.getTechLayer().getName(), sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax())
                found.setdefault((name, *key), []).append(sbox)
    return found


def layer_rule(block, layer, width, rules):
    """A non-default rule that gives the layer this width, made once for each layer and width."""
    import odb

    if width == layer.getWidth():
        return None
    key = (layer.getName(), width)
    if key not in rules:
        name = f"{PREFIX}{layer.getName()}_{width}"
        rule = odb.dbTechNonDefaultRule_create(block, name)
        if rule is None:
            raise GroupNetError(f"cannot make the non-default rule {name}")
        layer_rule = odb.dbTechLayerRule_create(rule, layer)
        layer_rule.setWidth(width)
        layer_rule.setSpacing(layer.getSpacing())
        rules[key] = layer_rule
    return rules[key]


def encode_wire(encoder, block, layer, box, rules):
    x0, y0, x1, y1 = box
    horizontal = (x1 - x0) >= (y1 - y0)
    width = (y1 - y0) if horizontal else (x1 - x0)
    rule = layer_rule(block, layer, width, rules)
    if rule is None:
        encoder.newPath(layer, "ROUTED")
    else:
        encoder.newPath(layer, "ROUTED", rule)

    # explicit zero extensions keep the path's ends at the box's ends
    if horizontal:
        middle = (y0 + y1) // 2
        encoder.addPoint(x0, middle, 0)
        encoder.addPoint(x1, middle, 0)
    else:
        middle = (x0 + x1) // 2
        encoder.addPoint(middle, y0, 0)
        encoder.addPoint(middle, y1, 0)


def encode_via(encoder, sbox):
    via = sbox.getBlockVia()
    bottom = via.getBottomLayer() if via is not None else sbox.getTechVia().getBottomLayer()
    x, y = sbox.getViaXY()
    encoder.newPath(bottom, "ROUTED")
    encoder.addPoint(x, y)
    if via is not None:
        encoder.addVia(via)
    else:
        encoder.addTechVia(sbox.getTechVia())


def take_shape(supply, group, entry):
    key = (entry["net"], entry["kind"], entry["layer"], *entry["box"])
    sbox = supply[key].pop() if supply.get(key) else None
    if sbox is None:
        raise GroupNetError(f"group {group}: no {entry['kind']} on {entry['layer']} at {entry['box']} in "
                            f"{entry['net']}'s special wiring; the database is not the edited copy of these groups")
    return sbox


def grouped_shapes(shapes):
    grouped = {}
    for entry in shapes:
        grouped.setdefault(entry["group"], []).append(entry)
    return grouped


def remove_groups(block, shapes, keep):
    """Takes every group's shapes but keep's out of the supply nets' special wiring."""
    import odb

    supply = supply_shapes(block, sorted({entry["net"] for entry in shapes}))
    grouped = grouped_shapes(shapes)
    if keep is not None and keep not in grouped:
        raise GroupNetError(f"group {keep} has no shapes to keep")
    removed = 0
    for group, entries in sorted(grouped.items()):
        taken = [take_shape(supply, group, entry) for entry in entries]
        if group == keep:
            continue
        for sbox in taken:
            odb.dbSBox_destroy(sbox)
        removed += len(taken)
    return len(grouped) - (keep is not None), removed


def move_groups(block, shapes):
    import odb

    tech = block.getTech()
    supply = supply_shapes(block, sorted({entry["net"] for entry in shapes}))
    grouped = grouped_shapes(shapes)
    rules = {}
    moved = 0
    for group, entries in sorted(grouped.items()):
        net = odb.dbNet_create(block, net_name(group))
        if net is None:
            raise GroupNetError(f"the database already holds a net {net_name(group)}")
        net.setSigType("SIGNAL")
        wire = odb.dbWire_create(net)
        encoder = odb.dbWireEncoder()
        encoder.begin(wire)
        taken = []
        for entry in entries:
            kind, layer_name, box = entry["kind"], entry["layer"], entry["box"]
            if kind == "wire":
                layer = tech.findLayer(layer_name)
                if layer is None or layer.getType() != "ROUTING":
                    raise GroupNetError(f"group {group}: {layer_name} is not a routing layer")
            sbox = take_shape(supply, group, entry)
            if kind == "wire":
                encode_wire(encoder, block, layer, box, rules)
            else:
                encode_via(encoder, sbox)
            taken.append(sbox)
        encoder.end()
        for sbox in taken:
            odb.dbSBox_destroy(sbox)
        moved += len(taken)
    return len(grouped), moved, len(rules)


def main():
    import odb
    import openroad as tool

    arguments = json.loads(Path(os.environ["JESSAMINE_ARGS"]).read_text())
    database, out = Path(arguments["database"]), Path(arguments["out"])
    if database.resolve() == out.resolve():
        raise GroupNetError("the scratch copy would overwrite the edited database")
    db = tool.get_db()
    odb.read_db(db, str(database))
    block = db.getChip().getBlock()
    if arguments.get("alone"):
        keep = arguments.get("keep")
        groups, removed = remove_groups(block, arguments["shapes"], keep)
        kept = "no group kept" if keep is None else f"group {keep} kept as supply metal"
        summary = f"{groups} groups taken out ({removed} shapes), {kept}"
    else:
        groups, moved, rules = move_groups(block, arguments["shapes"])
        summary = f"{groups} groups made signal nets from {moved} shapes, {rules} width rules"
    out.parent.mkdir(parents=True, exist_ok=True)
    odb.write_db(db, str(out))
    print(f"{summary}, written to {out}")
    print(openroad.FINISHED)


if __name__ == "__main__":
    try:
        main()
    except GroupNetError as error:
        print(f"Error: {error}")
        sys.exit(2)
