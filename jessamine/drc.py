"""Rule check of the changed region: the router's checker and the flow's KLayout deck, each run on the
start and on the edited copy, so that only markers that the added shapes bring count."""

import glob
import json
import os
import re
import subprocess
import time
import xml.etree.ElementTree as ElementTree
from concurrent.futures import ThreadPoolExecutor
from dataclasses import dataclass
from pathlib import Path

import numpy as np
from scipy import ndimage

from jessamine import openroad
from jessamine.odb import write_shapes

HERE = Path(__file__).resolve().parent
SCRIPT = openroad.TCL / "drc_region.tcl"
STREAMER = HERE / "klayout_region.py"
PLATFORM = "$FLOW_HOME/platforms/asap7"
DECK = f"{PLATFORM}/drc/asap7.lydrc"
TECHNOLOGY = f"{PLATFORM}/KLayout/asap7.lyt"
CELL_GDS = f"{PLATFORM}/gds/*.gds"
MARGIN_UM = 1.0
# how far a change on one layer is followed onto the layers above and below it (a deck rule reaches 0.05 um)
REACH_UM = 0.2
# A new marker belongs to the added shapes that it touches, or failing those to the added shapes within this
# distance. The deck draws some spacing markers on the neighbour's edge alone, and its widest reach on M2 to M7
# is a tip-to-tip rule at 0.088 um.
ATTRIBUTION_UM = 0.1
# the checker's tiles span 7 gcells; a tile is checked if it comes within DRCSAFEDIST of the box
TILE_GCELLS, CHECKER_REACH = 7, 500
# one more call of the checker costs about as much as this many tiles (its design setup)
CALL_TILES = 4
# The checker's memory grows with its box: 13 GB over the whole packet buffer, 2.4 GB over 30 um square.
# Boxes are cut to at most this many tiles a side, and the calls in one process free their memory.
MAX_BOX_TILES = 8
# tile size of the second look at the router's new markers, against the flow's 4 um tiles
CONFIRM_TILE_UM = 5.3
# A via narrower than the strap that it lands on breaks these, and the stock grid's own via arrays break them
# at every strap. signoff does not judge them either, so their new markers are listed and not flagged.
NOT_JUDGED = {f"V{level}.M{level + 1}.AUX.2" for level in range(1, 9)}
DECK_FINISHED = "JESSAMINE DECK FINISHED"
STREAM_FINISHED = "JESSAMINE STREAM FINISHED"
# metal and cut layers of the asap7 GDS (layer number, level name)
GDS_LAYERS = {19: "M1", 21: "V1", 20: "M2", 25: "V2", 30: "M3", 35: "V3", 40: "M4", 45: "V4", 50: "M5",
              55: "V5", 60: "M6", 65: "V6", 70: "M7", 75: "V7", 80: "M8", 85: "V8", 90: "M9", 95: "V9"}
_MARKER = re.compile(r"violation type: (.*)\s+srcs:(.*)\s+(?:comment:.*\s+)?"
                     r"bbox = \((.*?),(.*?)\) - \((.*?),(.*?)\) on Layer (\S+)")


@dataclass(frozen=True)
class Marker:
    checker: str
    rule: str
    layer: str
    box: tuple
    nets: str = ""
    # the deck's own coordinates, finer than the database's unit, so that no two markers compare equal by rounding
    exact: str = ""


@dataclass(frozen=True)
class Flag:
    checker: str
    rule: str
    layer: str
    box: tuple
    rows: tuple
    groups: tuple
    nets: str = ""

    def place(self, dbu=1000):
        x = (self.box[0] + self.box[2]) / 2 / dbu
        y = (self.box[1] + self.box[3]) / 2 / dbu
        return f"{self.layer or '-'} {x:.3f},{y:.3f}"


def added_shapes(rows, meta):
    """(layer, box, row id, group) of every shape that the rows add, vias as their cuts and both metals."""
    shapes = []
    for entry in write_shapes.plan(rows, meta):
        key = (entry["id"], entry["group"])
        if entry["kind"] == "wire":
            shapes.append((entry["layer"], tuple(entry["box"]), *key))
            continue
        shapes += [(entry["layer"], tuple(box), *key) for box in entry["cuts"]]
        shapes += [(layer, tuple(box), *key) for layer, box in (entry["below"], entry["above"])]
    return shapes


def grown(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def region(shapes, margin):
    """The changed region: for each row, its shapes' extent grown by the margin."""
    extent = {}
    for _, box, row, _ in shapes:
        old = extent.get(row, box)
        extent[row] = (min(old[0], box[0]), min(old[1], box[1]), max(old[2], box[2]), max(old[3], box[3]))
    return {row: grown(box, margin) for row, box in sorted(extent.items())}


def related(layer):
    """Layers whose deck rules can see a change on this one: a metal's cuts and their other metals, a cut's metals."""
    level = int(layer[1:])
    if layer[0] == "V":
        return {layer, f"M{level}", f"M{level + 1}"}
    return {f"M{level - 1}", f"V{level - 1}", layer, f"V{level}", f"M{level + 1}"}


def zones(shapes, margin, reach):
    """Boxes of the region for each GDS layer of the deck. A row's own layers take its grown extent. A layer
    that it only borders takes the bordering shapes grown by reach, so that the many cell shapes and rail
    cuts of the lower layers are read only where a change can reach them."""
    numbers = {name: number for number, name in GDS_LAYERS.items()}
    extent, own = region(shapes, margin), {}
    for layer, _, row, _ in shapes:
        own.setdefault(row, set()).add(layer)
    found = {}
    for row, box in extent.items():
        for layer in own[row]:
            found.setdefault(layer, []).append(list(box))
    for layer, box, row, _ in shapes:
        for other in related(layer) - own[row]:
            found.setdefault(other, []).append(list(grown(box, reach)))
    return {numbers[layer]: boxes for layer, boxes in found.items() if layer in numbers}


def checker_boxes(boxes, meta):
    """Boxes for the router's checker: one for each cluster of the tiles that the region reaches, and
    clusters merged while one call costs less than two."""
    gcell = meta.get("gcell") or {}
    tile = np.array([TILE_GCELLS * int(gcell.get("step_x", 570)), TILE_GCELLS * int(gcell.get("step_y", 570))])
    origin = np.array([int(gcell.get("x0", 0)), int(gcell.get("y0", 0))])
    boxes = np.array(sorted(set(boxes)), dtype=np.int64).reshape(-1, 4)
    if not len(boxes):
        return []

    def tiles(box):
        low = np.floor_divide(box[..., :2] - CHECKER_REACH - origin, tile)
        high = np.floor_divide(box[..., 2:] + CHECKER_REACH - origin, tile)
        return low, high

    def cost(box):
        low, high = tiles(box)
        return np.prod(high - low + 1, axis=-1) + CALL_TILES

    low, high = tiles(boxes)
    shift = low.min(axis=0)
    low, high = low - shift, high - shift
    reached = np.zeros(tuple(high.max(axis=0) + 1), dtype=bool)
    for (x0, y0), (x1, y1) in zip(low.tolist(), high.tolist()):
        reached[x0:x1 + 1, y0:y1 + 1] = True
    labels, _ = ndimage.label(reached, structure=np.ones((3, 3)))
    cluster = labels[low[:, 0], low[:, 1]]
    merged = np.array([[*boxes[cluster == label, :2].min(axis=0), *boxes[cluster == label, 2:].max(axis=0)]
                       for label in np.unique(cluster)])

    while len(merged) > 1:
        both = np.concatenate([np.minimum(merged[:, None, :2], merged[None, :, :2]),
                               np.maximum(merged[:, None, 2:], merged[None, :, 2:])], axis=-1)
        alone = cost(merged)
        gain = alone[:, None] + alone[None, :] - cost(both)
        np.fill_diagonal(gain, -1)
        first, second = np.unravel_index(np.argmax(gain), gain.shape)
        if gain[first, second] < 0:
            break
        keep = np.ones(len(merged), dtype=bool)
        keep[[first, second]] = False
        merged = np.vstack([merged[keep], both[first, second]])

    # cuts on tile edges, so that no tile is checked twice
    found = []
    span = tile * MAX_BOX_TILES
    for x0, y0, x1, y1 in merged.tolist():
        xs = [x0] + [int(origin[0] + k * span[0]) for k in range((x0 - origin[0]) // span[0] + 1, (x1 - origin[0]) // span[0] + 1)
                     if origin[0] + k * span[0] < x1] + [x1]
        ys = [y0] + [int(origin[1] + k * span[1]) for k in range((y0 - origin[1]) // span[1] + 1, (y1 - origin[1]) // span[1] + 1)
                     if origin[1] + k * span[1] < y1] + [y1]
        found += [(xs[i], ys[j], xs[i + 1], ys[j + 1]) for i in range(len(xs) - 1) for j in range(len(ys) - 1)]
    return [tuple(int(value) for value in box) for box in found]


# router's checker

def read_router_report(path, expected, dbu):
    text = Path(path).read_text() if Path(path).is_file() else ""
    found = _MARKER.findall(text)
    if len(found) != expected or text.count("violation type:") != expected:
        raise openroad.ToolError(f"{path}: the checker reported {expected} markers, {len(found)} were read")
    markers = []
    for rule, sources, x0, y0, x1, y1, layer in found:
        box = tuple(round(float(value) * dbu) for value in (x0, y0, x1, y1))
        nets = " ".join(sorted(sources.replace("net:", "").replace("\\", "").split()))
        markers.append(Marker("router", rule.strip(), layer, box, nets))
    return markers


def run_checker(database, boxes, folder, dbu, threads, stream=False, tile_um=0.0, timeout=3600):
    """Markers of the router's checker in each box; with stream, also the DEF and LEF that KLayout reads."""
    folder.mkdir(parents=True, exist_ok=True)
    for old in folder.glob("router*.rpt"):
        old.unlink()
    variables = {"odb": str(Path(database).resolve()), "boxes": [list(box) for box in boxes],
                 "report": str(folder / "router%d.rpt"), "tile_um": tile_um,
                 "def": str(folder / "design.def") if stream else "", "tech_lef": str(folder / "tech.lef"),
                 "cell_lef": str(folder / "cells%d.lef")}
    log = openroad.run_tcl(SCRIPT, variables, folder / "router.log", timeout=timeout, threads=threads)
    counts = {int(index): int(count) for index, count in re.findall(r"^BOX (\d+) MARKERS (\d+)$", log, re.M)}
    done = re.search(r"^BOXES (\d+)$", log, re.M)
    if not done or int(done[1]) != len(boxes) or sorted(counts) != list(range(1, len(boxes) + 1)):
        raise openroad.ToolError(f"the router's checker did not report on all {len(boxes)} boxes; "
                                 f"see {folder / 'router.log'}")
    markers = set()
    for index, count in counts.items():
        markers.update(read_router_report(folder / f"router{index}.rpt", count, dbu))
    lefs = []
    if stream:
        libraries = re.search(r"^LEFS (\d+)$", log, re.M)
        if not libraries:
            raise openroad.ToolError(f"the database's views were not written; see {folder / 'router.log'}")
        lefs = [folder / "tech.lef"] + [folder / f"cells{index}.lef" for index in range(1, int(libraries[1]) + 1)]
    return markers, lefs


# KLayout deck

def expand(path):
    text = os.path.expandvars(path)
    if "$" in text:
        raise openroad.ToolError(f"{path}: FLOW_HOME is not set", status=2)
    return Path(text)


def deck_text():
    """The flow's deck for a flat run, with its grid section on and the M6 and M7 grid rules under their own names."""
    path = expand(DECK)
    if not path.is_file():
        raise openroad.ToolError(f"the flow's KLayout deck {path} is missing", status=2)
    text = ElementTree.parse(path).findtext("text") or ""
    switched = re.subn(r"^OFFGRID = false$", "OFFGRID = true", text, flags=re.M)
    renamed = re.subn(r'^(m([67])\.ongrid\(.*\)\.output\()"M[45]\.AUX\.1", "M[45]\.AUX\.1 : M[45] ',
                      lambda found: f'{found[1]}"M{found[2]}.AUX.1", "M{found[2]}.AUX.1 : M{found[2]} ',
                      switched[0], flags=re.M)
    if switched[1] != 1 or renamed[1] != 2:
        raise openroad.ToolError(f"{path} is not the deck that this check knows (its grid section moved)")
    # flat and in one thread: the region is small, and signoff runs the deck the same way
    flat = re.sub(r"^(deep|threads\(.*|tiles\(.*|tile_borders\(.*|verbose\(.*)$", "", renamed[0], flags=re.M)
    return flat + f'\nputs "{DECK_FINISHED}"\n'


def klayout(script, variables, log, finished, timeout):
    argv = ["klayout", "-b", "-r", str(script)]
    for name, value in variables.items():
        argv += ["-rd", f"{name}={value}"]
    log.parent.mkdir(parents=True, exist_ok=True)
    try:
        with open(log, "w") as stream:
            done = subprocess.run(argv, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout,
                                  stdin=subprocess.DEVNULL)
    except subprocess.TimeoutExpired as error:
        raise openroad.ToolError(f"klayout timed out after {timeout} s; log {log}") from error
    except FileNotFoundError as error:
        raise openroad.ToolError("klayout is not installed or not on PATH") from error
    text = log.read_text(errors="replace")
    if done.returncode != 0 or finished not in text:
        raise openroad.ToolError(f"{Path(script).name} failed (exit status {done.returncode}); log {log}:\n"
                                 f"{openroad.tail(text)}")
    return text


def stream_region(def_file, lefs, layer_zones, top, folder, timeout=1800):
    """Flat GDS of the metal and cuts that touch each layer's zone, with the kit's cells and macros as LEF pins."""
    cells = sorted(glob.glob(str(expand(CELL_GDS))))
    if not cells:
        raise openroad.ToolError(f"no cell GDS matches {expand(CELL_GDS)}", status=2)
    arguments = {"def": str(def_file), "lefs": [str(Path(lef).resolve()) for lef in lefs], "gds": cells,
                 "technology": str(expand(TECHNOLOGY)), "top": top, "zones": layer_zones,
                 "dbu": 1000, "out": str(folder / "region.gds"),
                 "summary": str(folder / "stream.json"), "finished": STREAM_FINISHED}
    (folder / "stream_args.json").write_text(json.dumps(arguments, indent=1) + "\n")
    log = klayout(STREAMER, {"arguments": folder / "stream_args.json"}, folder / "stream.log", STREAM_FINISHED, timeout)
    # the reader only warns of a via or macro that it cannot find, and leaves its shapes out
    warnings = [line for line in log.splitlines()
                if line.startswith("Warning") and "DEF UNITS does not match" not in line]
    if warnings:
        raise openroad.ToolError(f"the stream of {def_file} is incomplete ({warnings[0]}); log {folder / 'stream.log'}")
    return folder / "region.gds", json.loads((folder / "stream.json").read_text())


def _rule(name):
    """The deck leaves one rule's name blank (M1.S.2), and runs a few names into their descriptions."""
    name = (name.strip() or "M1.S.2").split(" :")[0]
    half = len(name) // 2
    return name[:half] if name == name[:half] * 2 else name


def _layer_of(rule):
    found = re.match(r"(?:GRID: vertexes on layer |)([mv]\d)", rule, re.I)
    return found[1].upper() if found else ""


def read_deck_report(path, top, dbu):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise openroad.ToolError(f"the deck left no readable report {path}: {error}") from None
    if root.findtext("top-cell") != top or root.find("items") is None:
        raise openroad.ToolError(f"{path} is no report on {top}")
    rules = {_rule(entry.findtext("name") or "") for entry in root.iterfind(".//categories/category")}
    markers = []
    for item in root.iterfind("items/item"):
        rule = _rule(item.findtext("category", "").strip("'\""))
        values = " ".join(value.text or "" for value in item.iterfind("values/value"))
        points = re.findall(r"(?<=[(;/])(-?\d[\d.e+-]*),(-?\d[\d.e+-]*)", values)
        if not points:
            raise openroad.ToolError(f"{path}: a marker of {rule} has no shape that could be read")
        xs, ys = zip(*[(float(x), float(y)) for x, y in points])
        box = (int(np.floor(min(xs) * dbu + 1e-6)), int(np.floor(min(ys) * dbu + 1e-6)),
               int(np.ceil(max(xs) * dbu - 1e-6)), int(np.ceil(max(ys) * dbu - 1e-6)))
        markers.append(Marker("deck", rule, _layer_of(rule), box, exact=values.strip()))
    return rules, markers


def run_deck(gds, top, folder, dbu, timeout=1800):
    deck = folder.parent / "deck.drc"
    report = folder / "deck.lyrdb"
    report.unlink(missing_ok=True)
    klayout(deck, {"in_gds": gds, "report_file": report}, folder / "deck.log", DECK_FINISHED, timeout)
    rules, markers = read_deck_report(report, top, dbu)
    if not {"M5.S.1", "V4.S.1-2-3", "M5.AUX.1", "M6.AUX.1"} <= rules:
        raise openroad.ToolError(f"the deck did not run its metal and grid rules; see {folder / 'deck.log'}")
    return set(markers)


# comparison

def touching(marker, shapes, reach):
    """(row ids, groups) of the added shapes within reach of the marker's box, on any layer."""
    x0, y0, x1, y1 = grown(marker.box, reach)
    rows, groups = set(), set()
    for _, (a0, b0, a1, b1), row, group in shapes:
        if a0 <= x1 and x0 <= a1 and b0 <= y1 and y0 <= b1:
            rows.add(row)
            groups.add(group)
    return tuple(sorted(rows)), tuple(sorted(groups))


def _overlap(box, other):
    return box[0] <= other[2] and other[0] <= box[2] and box[1] <= other[3] and other[1] <= box[3]


def compare(before, after, shapes, dbu):
    """Flags of the markers of after that before lacks, and (marker, verdict) of every marker."""
    flags = []
    verdicts = [(marker, "start") for marker in before - after] + [(marker, "both") for marker in before & after]
    for marker in sorted(after - before, key=lambda m: (m.checker, m.rule, m.box)):
        if marker.rule in NOT_JUDGED:
            verdicts.append((marker, "not-judged"))
            continue
        rows, groups = touching(marker, shapes, 1)
        if not rows:
            rows, groups = touching(marker, shapes, round(ATTRIBUTION_UM * dbu))
        if not rows:
            verdicts.append((marker, "new-untouched"))
            continue
        flags.append(Flag(marker.checker, marker.rule, marker.layer, marker.box, rows, groups, marker.nets))
    return flags, verdicts


def check_region(config, start_database, edited_database, rows, meta, folder, margin_um=MARGIN_UM):
    """Flags of the markers that are new in the edited copy and touch an added shape.

    Both checks run on the start and on the edited copy over the same region, the union of the rows'
    extents grown by margin_um. A new marker that touches no added shape is taken by those within
    ATTRIBUTION_UM, and one that reaches none is listed, not flagged. Every marker and its verdict are
    written to folder/markers.tsv, and the counts and run times to folder/summary.json.
    """
    begun = time.monotonic()
    folder = Path(folder).resolve()
    folder.mkdir(parents=True, exist_ok=True)
    dbu = int(meta["dbu"])
    top = meta["design"]
    shapes = added_shapes(rows, meta)
    if not shapes:
        (folder / "markers.tsv").write_text(MARKER_HEADER)
        return []
    boxes = list(region(shapes, round(margin_um * dbu)).values())
    router_boxes = checker_boxes(boxes, meta)
    layer_zones = zones(shapes, round(margin_um * dbu), round(REACH_UM * dbu))
    jobs = int(getattr(config, "jobs", 2) or 2)
    threads = max(1, jobs // 2)
    (folder / "deck.drc").write_text(deck_text())
    (folder / "region.tsv").write_text("x0\ty0\tx1\ty1\n" + "".join("\t".join(map(str, box)) + "\n" for box in boxes))

    def side(name, database):
        where = folder / name
        clock = [time.monotonic()]
        router, lefs = run_checker(database, router_boxes, where, dbu, threads, stream=True)
        clock.append(time.monotonic())
        gds, streamed = stream_region(where / "design.def", lefs, layer_zones, top, where)
        clock.append(time.monotonic())
        deck = run_deck(gds, top, where, dbu)
        clock.append(time.monotonic())
        streamed["seconds"] = dict(zip(("router", "stream", "deck"), np.diff(clock).round(1).tolist()))
        return router, deck, streamed

    with ThreadPoolExecutor(max_workers=2) as pool:
        start, edited = pool.map(lambda pair: side(*pair), [("start", start_database), ("edited", edited_database)])

    flags, verdicts = compare(start[0] | start[1], edited[0] | edited[1], shapes, dbu)

    # a new router marker counts only if it shows at a second tile size too
    router_flags = [flag for flag in flags if flag.checker == "router"]
    confirmed = time.monotonic()
    if router_flags:
        confirm_boxes = checker_boxes([grown(flag.box, round(margin_um * dbu)) for flag in router_flags], meta)
        again, _ = run_checker(edited_database, confirm_boxes, folder / "confirm", dbu, jobs, tile_um=CONFIRM_TILE_UM)
        for flag in router_flags:
            if not any(m.rule == flag.rule and m.layer == flag.layer and _overlap(m.box, flag.box) for m in again):
                flags.remove(flag)
                verdicts.append((Marker("router", flag.rule, flag.layer, flag.box, flag.nets), "tile-edge"))
    confirmed = time.monotonic() - confirmed

    verdicts += [(Marker(flag.checker, flag.rule, flag.layer, flag.box, flag.nets), "flagged") for flag in flags]
    write_markers(folder / "markers.tsv", verdicts, {(flag.checker, flag.rule, flag.box): flag for flag in flags}, dbu)
    summary = {"boxes": len(boxes), "router_boxes": len(router_boxes), "rows": len({s[2] for s in shapes}),
               "start": {"router": len(start[0]), "deck": len(start[1])},
               "edited": {"router": len(edited[0]), "deck": len(edited[1])},
               "flags": len(flags), "groups": sorted({group for flag in flags for group in flag.groups}),
               "new_untouched": sum(verdict == "new-untouched" for _, verdict in verdicts),
               "tile_edge": sum(verdict == "tile-edge" for _, verdict in verdicts),
               "not_judged": sum(verdict == "not-judged" for _, verdict in verdicts),
               "abstract_cells": edited[2].get("abstract", []),
               "seconds": {"start": start[2]["seconds"], "edited": edited[2]["seconds"],
                           "confirm": round(confirmed, 1), "total": round(time.monotonic() - begun, 1)}}
    (folder / "summary.json").write_text(json.dumps(summary, indent=1) + "\n")
    return flags


MARKER_HEADER = "checker\tverdict\trule\tlayer\tx0_um\ty0_um\tx1_um\ty1_um\trows\tnets\n"


def write_markers(path, verdicts, flagged, dbu):
    lines = [MARKER_HEADER]
    for marker, verdict in sorted(verdicts, key=lambda pair: (pair[1], pair[0].checker, pair[0].rule, pair[0].box)):
        flag = flagged.get((marker.checker, marker.rule, marker.box)) if verdict == "flagged" else None
        rows = ",".join(map(str, flag.rows)) if flag else "-"
        corners = "\t".join(f"{value / dbu:.4f}" for value in marker.box)
        lines.append(f"{marker.checker}\t{verdict}\t{marker.rule}\t{marker.layer or '-'}\t{corners}\t{rows}\t"
                     f"{marker.nets or '-'}\n")
    Path(path).write_text("".join(lines))


def remove_flagged(rows, flags, dbu=1000):
    """Rows left once every group that a flag touches is taken out whole, and (group, rule, place) of each removal."""
    removed = sorted({(group, flag.rule, flag.place(dbu)) for flag in flags for group in flag.groups})
    dropped = {group for group, _, _ in removed}
    return [row for row in rows if row.group not in dropped], removed
