import argparse
import json
import struct
import sys
import zlib
from pathlib import Path

import numpy

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
from jessamine.feeds import PAD_UM, read_feeds  # noqa: E402

WHITE = (255, 255, 255)
CORE = (120, 120, 120)
CELL = (214, 214, 214)
MACRO = (150, 150, 150)
SUPPLY = {"POWER": {"M5": (240, 150, 150), "M6": (200, 30, 30)}, "GROUND": {"M5": (150, 170, 240), "M6": (30, 60, 200)}}
PAD = {"POWER": (200, 30, 30), "GROUND": (30, 60, 200)}
FEED = (0, 0, 0)
REGION = (0, 150, 60)


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + row.tobytes() for row in image)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


class Canvas:
    def __init__(self, die, pixels):
        self.x0, self.y0, x1, y1 = die
        self.scale = pixels / max(x1 - self.x0, y1 - self.y0)
        self.width = max(1, round((x1 - self.x0) * self.scale))
        self.height = max(1, round((y1 - self.y0) * self.scale))
        self.image = numpy.full((self.height, self.width, 3), WHITE, dtype=numpy.uint8)

    def span(self, box):
        x0, y0, x1, y1 = box
        left = int((x0 - self.x0) * self.scale)
        right = max(left + 1, int(round((x1 - self.x0) * self.scale)))
        bottom = int((y0 - self.y0) * self.scale)
        top = max(bottom + 1, int(round((y1 - self.y0) * self.scale)))
        left, right = max(0, left), min(self.width, right)
        bottom, top = max(0, bottom), min(self.height, top)
        return left, right, self.height - top, self.height - bottom

    def fill(self, box, colour):
        left, right, row0, row1 = self.span(box)
        if left < right and row0 < row1:
            self.image[row0:row1, left:right] = colour

    def outline(self, box, colour, thickness=1):
        x0, y0, x1, y1 = box
        step = thickness / self.scale
        for edge in ((x0, y0, x1, y0 + step), (x0, y1 - step, x1, y1), (x0, y0, x0 + step, y1), (x1 - step, y0, x1, y1)):
            self.fill(edge, colour)

    def dot(self, x, y, colour, radius=2):
        column = int((x - self.x0) * self.scale)
        row = self.height - 1 - int((y - self.y0) * self.scale)
        self.image[max(0, row - radius):row + radius + 1, max(0, column - radius):column + radius + 1] = colour


def read_drops(path):
    drops = {}
    with open(path) as stream:
        header = None
        for line in stream:
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if header is None:
                header = fields
                continue
            row = dict(zip(header, fields))
            drops[row["cell"]] = float(row["combined_mv"])
    if not drops:
        raise SystemExit(f"{path}: no cell drops")
    return drops


def heat(share):
    """Light grey at no drop through yellow to dark red at the worst."""
    share = min(max(share, 0.0), 1.0)
    stops = [(0.0, (225, 225, 225)), (0.5, (250, 210, 90)), (0.8, (235, 110, 40)), (1.0, (150, 0, 0))]
    for (low, start), (high, end) in zip(stops, stops[1:]):
        if share <= high:
            part = (share - low) / (high - low)
            return tuple(round(a + (b - a) * part) for a, b in zip(start, end))
    return stops[-1][1]


def main():
    parser = argparse.ArgumentParser(prog="plot_grid.py", description="PNG of a block's placement, supply straps and feed points.")
    parser.add_argument("database")
    parser.add_argument("--feeds", help="feed file of a block fed at points; a block fed over its pins has none")
    parser.add_argument("--out", required=True)
    parser.add_argument("--pixels", type=int, default=900)
    parser.add_argument("--region-from", help="baseline summary whose region_um is outlined")
    parser.add_argument("--drop", help="combined drop of each cell (flow/combined_drop.py), drawn over the placement")
    args = parser.parse_args(sys.argv[1:])
    drops = read_drops(args.drop) if args.drop else {}
    worst = max(drops.values(), default=0.0)

    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, args.database)
    block = db.getChip().getBlock()
    units = block.getDbUnitsPerMicron()
    die, core = block.getDieArea(), block.getCoreArea()
    canvas = Canvas((die.xMin(), die.yMin(), die.xMax(), die.yMax()), args.pixels)

    # placement, without fill, taps and decaps
    for inst in block.getInsts():
        master = inst.getMaster()
        if not any(term.getSigType() not in ("POWER", "GROUND") for term in master.getMTerms()):
            continue
        box = inst.getBBox()
        colour = MACRO if master.isBlock() else CELL
        if drops and not master.isBlock():
            colour = heat(drops.get(inst.getName(), 0.0) / worst if worst > 0 else 0.0)
        canvas.fill((box.xMin(), box.yMin(), box.xMax(), box.yMax()), colour)
    canvas.outline((core.xMin(), core.yMin(), core.xMax(), core.yMax()), CORE)

    # straps, the lower layer first
    kinds = {}
    for layer in ("M5", "M6"):
        for net in block.getNets():
            kind = net.getSigType()
            if kind not in SUPPLY:
                continue
            kinds[net.getName()] = kind
            for wire in net.getSWires():
                for box in wire.getWires():
                    if not box.isVia() and box.getTechLayer().getName() == layer:
                        if drops:
                            # over a drop map only the outline of each strap, so the cells under it stay visible
                            canvas.outline((box.xMin(), box.yMin(), box.xMax(), box.yMax()), SUPPLY[kind][layer])
                        else:
                            canvas.fill((box.xMin(), box.yMin(), box.xMax(), box.yMax()), SUPPLY[kind][layer])

    # pads and feed points
    feeds = read_feeds(args.feeds).feeds if args.feeds else []
    half = PAD_UM / 2 * units
    for feed in feeds:
        x, y = feed.bump_x_um * units, feed.bump_y_um * units
        canvas.outline((x - half, y - half, x + half, y + half), PAD.get(kinds.get(feed.net), FEED), 2)
    for feed in feeds:
        canvas.dot(feed.x_um * units, feed.y_um * units, FEED)

    # the cells near the worst drop are a few um wide, so they get a mark that shows at this scale
    if drops:
        for inst in block.getInsts():
            share = drops.get(inst.getName(), 0.0) / worst if worst > 0 else 0.0
            if share >= 0.7:
                box = inst.getBBox()
                canvas.dot((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2, heat(share), radius=4)

    if args.region_from:
        region = json.loads(Path(args.region_from).read_text())["region_um"]
        canvas.outline(tuple(value * units for value in region), REGION, 2)

    write_png(args.out, canvas.image)
    print(f"{args.out}: {canvas.width} x {canvas.height} px, {len(feeds)} feed points")


if __name__ == "__main__":
    main()
