"""Copy of a database with change-list rows added as special wires and vias of the supply nets.

The python3 side (write, remove) turns rows into exact shapes with the legality rules and runs
this file inside `openroad -python`, which never writes the input database.
"""

import json
import os
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))

from jessamine import openroad  # noqa: E402

VIA_PREFIX = "jessamine_"


class WriteError(Exception):
    pass


def plan(rows, meta):
    """Each row as the shapes it adds: wires as boxes, vias as cut boxes and their two metal boxes."""
    from jessamine.legality import LegalityError, Rules, via_shapes

    rules = Rules.from_meta(meta)
    supply = meta["supply"]
    planned = []
    for row in rows:
        if row.net not in (supply["power"], supply["ground"]):
            raise WriteError(f"row {row.id}: {row.net} is not a supply net of the design")
        x0, y0, x1, y1 = (int(value) for value in row.box)
        if x0 >= x1 or y0 >= y1:
            raise WriteError(f"row {row.id}: the box {row.box} is empty")
        entry = {"id": row.id, "group": row.group, "net": row.net, "kind": row.kind, "layer": row.layer}
        if row.kind == "wire":
            entry["box"] = [x0, y0, x1, y1]
        elif row.kind == "via":
            rows_, cols = row.cuts or (1, 1)
            try:
                shapes = via_shapes(rules, row.layer, (x0, y0, x1, y1), rows_, cols)
            except LegalityError as error:
                raise WriteError(f"row {row.id}: {error}") from error
            entry["cuts"] = [list(box) for box in shapes.cuts]
            entry["below"] = [shapes.below_layer, list(shapes.below)]
            entry["above"] = [shapes.above_layer, list(shapes.above)]
        else:
            raise WriteError(f"row {row.id}: unknown kind {row.kind}")
        planned.append(entry)
    return planned


def write(database, out, rows, meta, log, timeout=1800):
    """Write out, a copy of database with the rows added. meta is the snapshot's meta.json content."""
    database, out = Path(database).resolve(), Path(out).resolve()
    if database == out:
        raise WriteError("the output would overwrite the input database")
    arguments = {"database": str(database), "out": str(out), "shapes": plan(rows, meta)}
    out.unlink(missing_ok=True)
    openroad.run_python(__file__, arguments, log, timeout=timeout)
    return out


def remove(database, out, rows, meta, groups, log, timeout=1800):
    """Back out whole groups: the copy is written again from the start without them."""
    groups = set(groups)
    return write(database, out, [row for row in rows if row.group not in groups], meta, log, timeout)


# inside openroad

def _relative(shapes, x, y):
    return sorted((layer, x0 - x, y0 - y, x1 - x, y1 - y) for layer, (x0, y0, x1, y1) in shapes)


def _via_shapes(via):
    return sorted((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()) for box in via.getBoxes())


def add_shapes(block, shapes):
    import odb

    tech = block.getTech()
    known = {}
    for via in block.getVias():
        known.setdefault(tuple(_via_shapes(via)), via)
    created = 0
    wires = {}
    for entry in shapes:
        net = block.findNet(entry["net"])
        if net is None or net.getSigType() not in ("POWER", "GROUND"):
            raise WriteError(f"row {entry['id']}: the database has no supply net {entry['net']}")
        if net.getName() not in wires:
            wires[net.getName()] = odb.dbSWire_create(net, "ROUTED")
        wire = wires[net.getName()]
        if entry["kind"] == "wire":
            layer = tech.findLayer(entry["layer"])
            if layer is None or layer.getType() != "ROUTING":
                raise WriteError(f"row {entry['id']}: {entry['layer']} is not a routing layer")
            odb.dbSBox_create(wire, layer, *entry["box"], "STRIPE")
            continue
        cut_layer = tech.findLayer(entry["layer"])
        if cut_layer is None or cut_layer.getType() != "CUT":
            raise WriteError(f"row {entry['id']}: {entry['layer']} is not a cut layer")
        cuts = entry["cuts"]
        x = (min(box[0] for box in cuts) + max(box[2] for box in cuts)) // 2
        y = (min(box[1] for box in cuts) + max(box[3] for box in cuts)) // 2
        metals = [(entry["below"][0], entry["below"][1]), (entry["above"][0], entry["above"][1])]
        layout = _relative([(entry["layer"], box) for box in cuts] + metals, x, y)
        via = known.get(tuple(layout))
        if via is None:
            # a via of its own only where the stock grid has none of this exact shape
            name = f"{VIA_PREFIX}{entry['layer']}_{len(cuts)}_{created}"
            while block.findVia(name) is not None:
                created += 1
                name = f"{VIA_PREFIX}{entry['layer']}_{len(cuts)}_{created}"
            via = odb.dbVia_create(block, name)
            for layer_name, *box in layout:
                layer = tech.findLayer(layer_name)
                if layer is None:
                    raise WriteError(f"row {entry['id']}: no layer {layer_name}")
                odb.dbBox_create(via, layer, *box)
            known[tuple(layout)] = via
            created += 1
        odb.dbSBox_create(wire, via, x, y, "STRIPE")
    return created


def main():
    import odb
    import openroad as tool

    arguments = json.loads(Path(os.environ["JESSAMINE_ARGS"]).read_text())
    database, out = Path(arguments["database"]), Path(arguments["out"])
    if database.resolve() == out.resolve():
        raise WriteError("the output would overwrite the input database")
    db = tool.get_db()
    odb.read_db(db, str(database))
    block = db.getChip().getBlock()
    created = add_shapes(block, arguments["shapes"])
    out.parent.mkdir(parents=True, exist_ok=True)
    odb.write_db(db, str(out))
    print(f"{len(arguments['shapes'])} shapes added, {created} new via definitions, written to {out}")
    print(openroad.FINISHED)


if __name__ == "__main__":
    try:
        main()
    except WriteError as error:
        print(f"Error: {error}")
        sys.exit(2)
