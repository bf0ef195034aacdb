import argparse
import json
import sys
from pathlib import Path

import odb


def routes(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    block = db.getChip().getBlock()
    decoder = odb.dbWireDecoder()
    found = {}
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            found[net.getName()] = ((), 0)
            continue
        items = []
        decoder.begin(wire)
        while True:
            operation = decoder.next()
            if operation == odb.dbWireDecoder.END_DECODE:
                break
            if operation in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
                items.append(("point", decoder.getLayer().getName(), *decoder.getPoint()))
            elif operation == odb.dbWireDecoder.TECH_VIA:
                items.append(("via", decoder.getTechVia().getName()))
            elif operation == odb.dbWireDecoder.VIA:
                items.append(("via", decoder.getVia().getName()))
        found[net.getName()] = (tuple(sorted(items, key=str)), wire.getLength())
    return found, block.getDbUnitsPerMicron()


def main(argv=None):
    parser = argparse.ArgumentParser(description="How much of one routed database's signal routing differs from another's.")
    parser.add_argument("--before", required=True, type=Path)
    parser.add_argument("--after", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path, help="JSON summary")
    args = parser.parse_args(argv)

    before, units = routes(args.before)
    after, _ = routes(args.after)
    kept = [name for name in after if name in before and before[name][0] == after[name][0]]
    changed = [name for name in after if name in before and before[name][0] != after[name][0]]
    new = [name for name in after if name not in before]
    gone = [name for name in before if name not in after]
    length = lambda names: sum(after[name][1] for name in names) / units
    total = length(after)
    summary = {
        "before": str(args.before), "after": str(args.after),
        "nets_after": len(after), "nets_kept": len(kept), "nets_changed": len(changed), "nets_new": len(new),
        "nets_gone": len(gone),
        "wire_um_after": round(total, 1), "wire_um_kept": round(length(kept), 1),
        "wire_um_changed": round(length(changed), 1), "wire_um_new": round(length(new), 1),
        "share_of_wire_differing_pct": round(100.0 * (1.0 - length(kept) / total), 2) if total else None,
    }
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(json.dumps(summary, indent=1) + "\n")
    print(json.dumps(summary, indent=1))


if __name__ == "__main__":
    main(sys.argv[sys.argv.index("--") + 1:] if "--" in sys.argv else None)
