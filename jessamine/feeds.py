import argparse
import dataclasses
import json
import os
import subprocess
import sys
import tempfile
from pathlib import Path

BUMP_PITCH_UM = 50.0
PAD_UM = 16.0
LATTICE_ORIGIN_UM = {"power": 25.0, "ground": 50.0}
HEADER = ["net", "bump_x_um", "bump_y_um", "layer", "x_um", "y_um"]
PAD_CLASSES = ("PAD", "COVER")


class FeedError(Exception):
    pass


@dataclasses.dataclass(frozen=True)
class Strap:
    net: str
    layer: str
    box: tuple

    @property
    def horizontal(self):
        x0, y0, x1, y1 = self.box
        return x1 - x0 >= y1 - y0

    @property
    def width(self):
        x0, y0, x1, y1 = self.box
        return min(x1 - x0, y1 - y0)


@dataclasses.dataclass(frozen=True)
class Feed:
    net: str
    bump_x_um: float
    bump_y_um: float
    layer: str
    x_um: float
    y_um: float

    def point_dbu(self, dbu):
        return round(self.x_um * dbu), round(self.y_um * dbu)


@dataclasses.dataclass
class FeedFile:
    database: str
    fingerprint: str
    feeds: list

    def nets(self):
        return sorted({feed.net for feed in self.feeds})

    def of(self, net):
        return [feed for feed in self.feeds if feed.net == net]


def bumps(die, kind, dbu):
    """Bump centres (dbu) of one supply's lattice whose centre lies on the die."""
    pitch = round(BUMP_PITCH_UM * dbu)
    first = round(LATTICE_ORIGIN_UM[kind] * dbu)
    x0, y0, x1, y1 = die
    columns = [x0 + first + pitch * i for i in range(max(0, (x1 - x0 - first) // pitch + 1))]
    rows = [y0 + first + pitch * j for j in range(max(0, (y1 - y0 - first) // pitch + 1))]
    return [(x, y) for y in rows for x in columns if x <= x1 and y <= y1]


def merge_straps(straps):
    """Joins collinear pieces of one strap that touch or overlap, so a pad sees each strap once."""
    groups = {}
    for strap in straps:
        x0, y0, x1, y1 = strap.box
        if strap.horizontal:
            key = (strap.net, strap.layer, True, y0, y1)
            span = (x0, x1)
        else:
            key = (strap.net, strap.layer, False, x0, x1)
            span = (y0, y1)
        groups.setdefault(key, []).append(span)

    merged = []
    for (net, layer, horizontal, low, high), spans in groups.items():
        spans.sort()
        runs = [list(spans[0])]
        for start, end in spans[1:]:
            if start <= runs[-1][1]:
                runs[-1][1] = max(runs[-1][1], end)
            else:
                runs.append([start, end])
        for start, end in runs:
            box = (start, low, end, high) if horizontal else (low, start, high, end)
            merged.append(Strap(net, layer, box))
    merged.sort(key=lambda strap: (strap.net, strap.box))
    return merged


def _clamp(value, low, high):
    return min(max(value, low), high)


def feed_point(bump, strap, half_pad):
    """The point of the strap's centre line nearest the pad centre, or None when the strap misses the pad.

    The point keeps half a strap width from the strap's ends, because signoff grows each source into a
    square of the strap's width and a point on an end would leave half of that square off the wire.
    """
    cx, cy = bump
    x0, y0, x1, y1 = strap.box
    half_width = strap.width // 2
    if strap.horizontal:
        along, across = (cx, x0 + half_width, x1 - half_width), (y0 + y1) // 2
        pad_along, pad_across = (cx - half_pad, cx + half_pad), (cy - half_pad, cy + half_pad)
    else:
        along, across = (cy, y0 + half_width, y1 - half_width), (x0 + x1) // 2
        pad_along, pad_across = (cy - half_pad, cy + half_pad), (cx - half_pad, cx + half_pad)

    if not pad_across[0] <= across <= pad_across[1]:
        return None
    low, high = max(along[1], pad_along[0]), min(along[2], pad_along[1])
    if low > high:
        return None
    position = _clamp(along[0], low, high)
    return (position, across) if strap.horizontal else (across, position)


def find_feeds(straps, die, dbu, power="VDD", ground="VSS", layer="M6"):
    """Feed points of both supplies; raises FeedError for a net with none."""
    half_pad = round(PAD_UM * dbu) // 2
    merged = merge_straps(straps)
    feeds = []
    for kind, net in (("power", power), ("ground", ground)):
        own = [strap for strap in merged if strap.net == net and strap.layer == layer]
        found = []
        for bump in bumps(die, kind, dbu):
            for strap in own:
                point = feed_point(bump, strap, half_pad)
                if point is not None:
                    found.append(Feed(net, bump[0] / dbu, bump[1] / dbu, layer, point[0] / dbu, point[1] / dbu))
        if not found:
            raise FeedError(f"{net} has no feed point: no {layer} strap of {net} crosses any of its "
                            f"{len(bumps(die, kind, dbu))} pads ({PAD_UM:g} um square, "
                            f"lattice at {LATTICE_ORIGIN_UM[kind]:g} + {BUMP_PITCH_UM:g} i um)")
        feeds.extend(found)
    return feeds


def _um(value):
    return f"{value:.3f}"


def format_feeds(feeds, database, fingerprint):
    lines = [f"#generated by jessamine.feeds from {database} sha256 {fingerprint}", "\t".join(HEADER)]
    for feed in feeds:
        lines.append("\t".join([feed.net, _um(feed.bump_x_um), _um(feed.bump_y_um), feed.layer, _um(feed.x_um), _um(feed.y_um)]))
    return "\n".join(lines) + "\n"


def format_sources(feeds, database, fingerprint):
    lines = [f"# generated by jessamine.feeds from {database} sha256 {fingerprint}", "[power.sources]"]
    for net in dict.fromkeys(feed.net for feed in feeds):
        points = ", ".join(f'["{feed.layer}", {_um(feed.x_um)}, {_um(feed.y_um)}]' for feed in feeds if feed.net == net)
        lines.append(f"{net} = [{points}]")
    return "\n".join(lines) + "\n"


def read_feeds(path):
    """Reads a feed file; raises FeedError on anything it does not understand."""
    path = Path(path)
    try:
        text = path.read_text()
    except OSError as error:
        raise FeedError(f"{path}: cannot read the feed file ({error.strerror})") from None

    database = fingerprint = None
    header = None
    feeds = []
    for number, line in enumerate(text.splitlines(), 1):
        place = f"{path}:{number}"
        if not line.strip():
            continue
        if line.startswith("#"):
            words = line[1:].split()
            if words[:3] == ["generated", "by", "jessamine.feeds"] and "sha256" in words:
                database = " ".join(words[4:words.index("sha256")])
                fingerprint = words[words.index("sha256") + 1] if len(words) > words.index("sha256") + 1 else None
            continue
        fields = line.split("\t")
        if header is None:
            if fields != HEADER:
                raise FeedError(f"{place}: header must be {' '.join(HEADER)}, not {' '.join(fields)}")
            header = fields
            continue
        if len(fields) != len(HEADER):
            raise FeedError(f"{place}: {len(fields)} fields, expected {len(HEADER)}")
        try:
            numbers = [float(fields[i]) for i in (1, 2, 4, 5)]
        except ValueError:
            raise FeedError(f"{place}: coordinates must be numbers in um") from None
        feeds.append(Feed(fields[0], numbers[0], numbers[1], fields[3], numbers[2], numbers[3]))

    if header is None:
        raise FeedError(f"{path}: no header row")
    if not feeds:
        raise FeedError(f"{path}: no feed points")
    return FeedFile(database, fingerprint, feeds)


def _inside(inner, outer):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and inner[2] <= outer[2] and inner[3] <= outer[3]


def pin_sources(net, pins, levels, pads=()):
    """The pin shapes (layer, box) that hold a net at its supply: those on its highest pin layer.

    Where some pin shapes lie inside a pad cell, only those count, as in the sign-off analysis.
    """
    pins = [(layer, tuple(box)) for layer, box in pins if layer in levels]
    if not pins:
        raise FeedError(f"{net} has no block pin and no feed point: promote its top straps to pins "
                        f"(define_pdn_grid -pins), or give [feeds] source = \"points\" with a feed file")
    bonded = [pin for pin in pins if any(_inside(pin[1], pad) for pad in pads)]
    chosen = bonded or pins
    top = max((layer for layer, _ in chosen), key=lambda layer: levels[layer])
    return [pin for pin in chosen if pin[0] == top]


def check_supplies(feed_file, power, ground):
    """A net with no feed makes the grid matrix singular, so both supplies must be present."""
    missing = [net for net in (power, ground) if not feed_file.of(net)]
    if missing:
        raise FeedError(f"no feed point for {', '.join(missing)}")


def load_straps(path):
    try:
        data = json.loads(Path(path).read_text())
        straps = [Strap(item["net"], item["layer"], tuple(int(value) for value in item["box"])) for item in data["straps"]]
        return data, straps
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise FeedError(f"{path}: not a strap dump ({error})") from None


def dump_straps(database, out, layer):
    script = Path(__file__).with_name("odb") / "top_straps.py"
    command = ["openroad", "-no_init", "-no_splash", "-exit", "-python", str(script), str(database), str(out), "--layer", layer]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0 or not Path(out).exists():
        raise FeedError(f"top_straps.py failed on {database}:\n{result.stdout[-2000:]}{result.stderr[-2000:]}")


def write_atomic(path, text):
    path = Path(path)
    path.parent.mkdir(parents=True, exist_ok=True)
    temporary = path.with_name(path.name + ".tmp")
    temporary.write_text(text)
    os.replace(temporary, path)


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m jessamine.feeds",
                                     description="Writes the feed file and signoff's power.sources from a routed database.")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--database", help="routed .odb (read through openroad -python)")
    source.add_argument("--straps", help="strap dump from jessamine/odb/top_straps.py")
    parser.add_argument("--feeds", required=True, help="feed file to write")
    parser.add_argument("--sources", help="signoff power.sources include to write")
    parser.add_argument("--layer", default="M6")
    parser.add_argument("--power", default="VDD")
    parser.add_argument("--ground", default="VSS")
    args = parser.parse_args(argv)

    try:
        if args.database:
            if not Path(args.database).is_file():
                raise FeedError(f"{args.database}: no such database")
            with tempfile.TemporaryDirectory() as folder:
                dump = Path(folder) / "straps.json"
                dump_straps(args.database, dump, args.layer)
                data, straps = load_straps(dump)
        else:
            data, straps = load_straps(args.straps)
        feeds = find_feeds(straps, tuple(data["die"]), data["dbu"], args.power, args.ground, args.layer)
    except FeedError as error:
        print(f"error: {error}", file=sys.stderr)
        return 2

    write_atomic(args.feeds, format_feeds(feeds, data["database"], data["sha256"]))
    if args.sources:
        write_atomic(args.sources, format_sources(feeds, data["database"], data["sha256"]))
    for net in (args.power, args.ground):
        count = sum(feed.net == net for feed in feeds)
        pads = len({(feed.bump_x_um, feed.bump_y_um) for feed in feeds if feed.net == net})
        print(f"{net}: {count} feed points on {pads} of its pads")
    return 0


if __name__ == "__main__":
    sys.exit(main())
