"""Cells of a database whose pin access its supply wires block, by the rule of jessamine.pin_access.

Runs inside `openroad -python`; run() calls it from python3.
"""

import json
import os
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))

from jessamine import openroad  # noqa: E402
from jessamine.pin_access import blocked_cells  # noqa: E402

MARK = "BLOCKED"


def special_wires(block):
    """Routing level and box of every special wire that is neither a via nor a fill patch."""
    levels, boxes = [], []
    for net in block.getNets():
        if not net.isSpecial():
            continue
        for wire in net.getSWires():
            for box in wire.getWires():
                if box.isVia() or box.getWireShapeType() == "DRCFILL":
                    continue
                layer = box.getTechLayer()
                if layer.getType() == "ROUTING":
                    levels.append(layer.getRoutingLevel())
                    boxes.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return np.array(levels, dtype=np.int64), np.array(boxes, dtype=np.int64).reshape(-1, 4)


def blocked_names(block):
    from jessamine.odb.read_snapshot import pin_levels

    insts = [inst for inst in block.getInsts() if inst.isPlaced()]
    boxes = np.array([(b.xMin(), b.yMin(), b.xMax(), b.yMax()) for b in (inst.getBBox() for inst in insts)],
                     dtype=np.int64).reshape(-1, 4)
    failed = blocked_cells(boxes, pin_levels(insts), *special_wires(block))
    return sorted(inst.getName() for inst, bad in zip(insts, failed) if bad)


def run(database, log, timeout=1800):
    """Names of the cells whose pin access the database's supply wires block."""
    text = openroad.run_python(__file__, {"database": str(Path(database).resolve())}, log, timeout=timeout)
    return [line.split(None, 1)[1] for line in text.splitlines() if line.startswith(MARK + " ")]


def main():
    import odb
    import openroad as tool

    arguments = json.loads(Path(os.environ["JESSAMINE_ARGS"]).read_text())
    db = tool.get_db()
    odb.read_db(db, arguments["database"])
    if db.getChip() is None or db.getChip().getBlock() is None:
        print(f"Error: {arguments['database']} holds no block")
        sys.exit(2)
    names = blocked_names(db.getChip().getBlock())
    for name in names:
        print(f"{MARK} {name}")
    print(f"{len(names)} cells blocked")
    print(openroad.FINISHED)


if __name__ == "__main__":
    main()
