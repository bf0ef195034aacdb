import argparse
import hashlib
import json
import sys

import odb


def main():
    parser = argparse.ArgumentParser(prog="top_straps.py")
    parser.add_argument("database")
    parser.add_argument("out")
    parser.add_argument("--layer", default="M6")
    args = parser.parse_args(sys.argv[1:])

    digest = hashlib.sha256()
    with open(args.database, "rb") as stream:
        for chunk in iter(lambda: stream.read(1 << 20), b""):
            digest.update(chunk)

    db = odb.dbDatabase.create()
    odb.read_db(db, args.database)
    block = db.getChip().getBlock()
    if block.getTech().findLayer(args.layer) is None:
        sys.exit(f"error: no layer {args.layer} in {args.database}")

    # supply nets only; via boxes are skipped since a feed must sit on a strap
    straps = []
    supplies = {}
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        supplies[net.getName()] = net.getSigType()
        for wire in net.getSWires():
            for box in wire.getWires():
                if box.isVia() or box.getTechLayer().getName() != args.layer:
                    continue
                straps.append({"net": net.getName(), "layer": args.layer,
                               "box": [box.xMin(), box.yMin(), box.xMax(), box.yMax()]})

    die, core = block.getDieArea(), block.getCoreArea()
    result = {
        "database": args.database,
        "sha256": digest.hexdigest(),
        "design": block.getName(),
        "dbu": block.getDbUnitsPerMicron(),
        "die": [die.xMin(), die.yMin(), die.xMax(), die.yMax()],
        "core": [core.xMin(), core.yMin(), core.xMax(), core.yMax()],
        "supplies": supplies,
        "straps": straps,
    }
    with open(args.out, "w") as stream:
        json.dump(result, stream, indent=1)
    print(f"{len(straps)} {args.layer} strap boxes on {', '.join(sorted(supplies))}")


main()
